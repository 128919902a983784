# ============================================================================
# tb.mk  Vectors, reference model tests and testbench runs
# ============================================================================

.PHONY: vectors model-test bench bench-depths bench-bad coverage fourstate

vectors:
	python3 model/gen_vectors.py

model-test:
	python3 -m pytest -q model/test_model.py

bench:
	tb/run_bench.sh build/tb/default

bench-depths:
	tests/test_depths.sh

# The regs run on RTL whose APB side returns to idle while the acknowledge is
# still high: a back-to-back access then takes 4 wait states, and the bench's
# wait-state check must fail on it
BENCH_BAD_OUT ?= build/tb/drain_on_ack

bench-bad:
	mkdir -p $(BENCH_BAD_OUT)
	! BENCH_PATCH=tests/cases/bench_drain_on_ack.patch BENCH_ONLY=+test=regs \
	    tb/run_bench.sh $(BENCH_BAD_OUT) > $(BENCH_BAD_OUT)/runs.txt 2>&1
	grep -q '^BENCH FAIL apb: read at 01c took 4 wait states, expected 5 (setup phase directly after' \
	    $(BENCH_BAD_OUT)/test=regs.log
	@echo "bench-bad: planted drain fault caught by the wait-state check"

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
