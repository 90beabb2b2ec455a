# Directed model runs in Poppy, one thread each

.PHONY: model-bench-sim
model-bench-sim: $(MODEL_BENCH_DIR)/all.f
	@failed=0; for run in $(MODEL_BENCH_RUNS); do \
	  $(call bench_run,$(SIM_EXE) sim -f $(MODEL_BENCH_DIR)/all.f --top $(MODEL_BENCH_TOP) --timescale 1ns/1ps --threads 1 --build-threads 4,$$run,$(MODEL_BENCH_DIR)/poppy_$$run.log,^poppy: ); \
	done; exit $$failed
