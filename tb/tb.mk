# ============================================================================
# tb.mk  Vectors, reference model tests and testbench runs
# ============================================================================

.PHONY: vectors model-test bench bench-depths coverage fourstate

vectors:
	python3 model/gen_vectors.py

model-test:
	python3 -m pytest -q model/test_model.py

bench:
	tb/run_bench.sh build/tb/default

bench-depths:
	tests/test_depths.sh

# ---------------------------------------------------------------------------
# Coverage of both levels
# ---------------------------------------------------------------------------
COVERAGE_OUT ?= build/coverage

coverage:
	signoff run signoff/cad_port.toml --only coverage --out $(COVERAGE_OUT)/cad_port
	signoff run signoff/cad_top.toml --only coverage --out $(COVERAGE_OUT)/cad_top

# ---------------------------------------------------------------------------
# Four-state reset simulation
# ---------------------------------------------------------------------------
# The second run plants a missing reset on apb_pready and must fail on it
FOURSTATE_OUT ?= build/fourstate

fourstate:
	tb/fourstate/run_fourstate.sh $(FOURSTATE_OUT)/clean
	! FOURSTATE_PATCH=tests/cases/fourstate_no_pready_reset.patch \
	    tb/fourstate/run_fourstate.sh $(FOURSTATE_OUT)/no_pready_reset > /dev/null
	grep -q '^FOURSTATE FAIL apb_pready is x' $(FOURSTATE_OUT)/no_pready_reset/run.log
	@echo "fourstate: clean RTL passes, planted fault caught"
