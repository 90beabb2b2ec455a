# Testbench runs in Poppy, one thread each

.PHONY: bench-sim
bench-sim: $(BENCH_DIR)/all.f
	@failed=0; for run in $(BENCH_RUNS); do \
	  $(call bench_run,$(SIM_EXE) sim -f $(BENCH_DIR)/all.f --top $(BENCH_TOP) --timescale 1ns/1ps --threads 1 --build-threads 4,$$run,$(BENCH_DIR)/poppy_$$run.log,^poppy: ); \
	done; exit $$failed
