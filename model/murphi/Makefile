# ============================================================================
# Makefile  Build and check the cache protocol models
# ============================================================================

RUMUR      ?= rumur
CC         ?= cc
THREADS    ?= 4
LIMIT      ?= 300
BUILD      ?= ../../build/cache/murphi
MODELS     := cad_messages cad_pipeline

.PHONY: all model clean
all: model

model: $(MODELS:%=$(BUILD)/%.log)

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits non-zero on an error, and timeout fails a run that does
# not finish, so make stops on either.
$(BUILD)/%.log: $(BUILD)/%
	timeout $(LIMIT) $< > $@.part 2>&1 || { tail -40 $@.part; exit 1; }
	grep -q "No error found" $@.part || { tail -40 $@.part; exit 1; }
	mv $@.part $@
	grep -A2 "State Space Explored" $@

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
