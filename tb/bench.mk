# Top-level testbench: every run in Verilator, one run, or every run in the simulator

BENCH_DIR := $(BUILD)/bench
BENCH_TOP := tsch_tb
BENCH_FILES := $(shell cat tb/bench.f 2>/dev/null)
BENCH_MODELS := $(shell cat sim/models.f 2>/dev/null)
BENCH_RUNS := smoke random iso credits errors truncated overload nearfull port_reset core_reset ring_reset workload
BENCH_PERIOD_NS := 1.176
BENCH_SEED := 1
BENCH_JOBS := 4
VERILATOR ?= verilator

BENCH_EXE := $(BENCH_DIR)/obj/V$(BENCH_TOP)

$(BENCH_EXE): $(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES) tb/bench.f
	mkdir -p $(BENCH_DIR)
	$(VERILATOR) --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --no-sched-zero-delay \
	  --timescale 1ns/1ps --top-module $(BENCH_TOP) -j $(BENCH_JOBS) --build-jobs $(BENCH_JOBS) \
	  -Mdir $(BENCH_DIR)/obj $(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -n 30 $(BENCH_DIR)/build.log; exit 1)

$(BENCH_DIR)/all.f: $(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES) tb/bench.f
	mkdir -p $(BENCH_DIR)
	cat rtl/files.f sim/models.f tb/bench.f > $@

# A run passes when its last line of output, the simulator's own report
# aside, is BENCH PASS
BENCH_REPORT_LINES := ^- 

define bench_run
	start=$$(date +%s%N); \
	$(1) +test=$(2) +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) > $(3) 2>&1; \
	status=$$?; \
	ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	last=$$(grep -v '$(or $(4),$(BENCH_REPORT_LINES))' $(3) | grep -v '^ *$$' | tail -n 1); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $(3); then \
	  printf '%-12s pass %3d.%03d s\n' $(2) $$((ms / 1000)) $$((ms % 1000)); \
	else \
	  printf '%-12s FAIL %3d.%03d s  (%s)\n' $(2) $$((ms / 1000)) $$((ms % 1000)) $(3); failed=1; \
	fi
endef

.PHONY: bench bench-one
bench: $(BENCH_EXE)
	@failed=0; for run in $(BENCH_RUNS); do \
	  $(call bench_run,$(BENCH_EXE),$$run,$(BENCH_DIR)/$$run.log); \
	done; exit $$failed

bench-one: $(BENCH_EXE)
	@failed=0; $(call bench_run,$(BENCH_EXE),$(TEST),$(BENCH_DIR)/$(TEST).log); exit $$failed

-include tools/bench_sim.mk
