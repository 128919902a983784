# ============================================================================
# tb.mk  Vectors, reference model tests and testbench runs
# ============================================================================

.PHONY: vectors model-test bench bench-depths

vectors:
	python3 model/gen_vectors.py

model-test:
	python3 -m pytest -q model/test_model.py

bench:
	tb/run_bench.sh build/tb/default

bench-depths:
	tests/test_depths.sh
