# Directed runs from the buffer models: every run in Verilator, or one run.
# The run rule (bench_run) comes from tb/bench.mk.

MODEL_BENCH_DIR := $(BUILD)/model_bench
MODEL_BENCH_TOP := tsch_model_tb
MODEL_BENCH_FILES := $(shell cat tb/model_bench.f 2>/dev/null)
MODEL_BENCH_RUNS := reset_locked reset_in_flight reset_credits iso_continue iso_after_idle link_last_read \
  reservation two_partitions cut_packets link_queue

MODEL_BENCH_EXE := $(MODEL_BENCH_DIR)/obj/V$(MODEL_BENCH_TOP)

$(MODEL_BENCH_EXE): $(RTL_FILES) $(BENCH_MODELS) $(MODEL_BENCH_FILES) tb/model_bench.f
	mkdir -p $(MODEL_BENCH_DIR)
	$(VERILATOR) --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --no-sched-zero-delay \
	  --timescale 1ns/1ps --top-module $(MODEL_BENCH_TOP) -j $(BENCH_JOBS) --build-jobs $(BENCH_JOBS) \
	  -Mdir $(MODEL_BENCH_DIR)/obj $(RTL_FILES) $(BENCH_MODELS) $(MODEL_BENCH_FILES) \
	  > $(MODEL_BENCH_DIR)/build.log 2>&1 \
	  || (tail -n 30 $(MODEL_BENCH_DIR)/build.log; exit 1)

$(MODEL_BENCH_DIR)/all.f: $(RTL_FILES) $(BENCH_MODELS) $(MODEL_BENCH_FILES) tb/model_bench.f
	mkdir -p $(MODEL_BENCH_DIR)
	cat rtl/files.f sim/models.f tb/model_bench.f > $@

.PHONY: model-bench model-bench-one
model-bench: $(MODEL_BENCH_EXE)
	@failed=0; for run in $(MODEL_BENCH_RUNS); do \
	  $(call bench_run,$(MODEL_BENCH_EXE),$$run,$(MODEL_BENCH_DIR)/$$run.log); \
	done; exit $$failed

model-bench-one: $(MODEL_BENCH_EXE)
	@failed=0; $(call bench_run,$(MODEL_BENCH_EXE),$(TEST),$(MODEL_BENCH_DIR)/$(TEST).log); exit $$failed

-include tools/model_bench_sim.mk
