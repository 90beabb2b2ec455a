# Checks run by CI: lint, unit benches, sign-off of the sources, the
# partition through placement, equivalence, early sign-off of both levels and
# the floorplan check.

UNIT_DIR := $(BUILD)/unit
UNIT_MODELS := $(shell cat sim/models.f 2>/dev/null)
VERILATOR ?= verilator
UNIT_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 --build-jobs 4

.PHONY: test lint unit unit-port unit-datapath unit-sched signoff-sources signoff-sources-port \
  signoff-sources-top early-top

test: lint unit model-bench signoff-sources tsch_port-place tsch_port-equivalence tsch_port-check-floorplan \
  tsch_port-check-floorplan-bad tsch_port-early early-top
	@echo "all checks passed"

lint:
	$(VERILATOR) --lint-only -Wall --top-module cresset_tsch $(RTL_FILES) $(UNIT_MODELS)

# Each unit bench prints its verdict as the last line; a missing line fails
define unit-run
	mkdir -p $(UNIT_DIR)/$1
	$(VERILATOR) $(UNIT_FLAGS) --top-module $2 -Mdir $(UNIT_DIR)/$1 $3 > $(UNIT_DIR)/$1/build.log 2>&1 \
	  || { tail -n 30 $(UNIT_DIR)/$1/build.log; exit 1; }
	$(UNIT_DIR)/$1/V$2 $4 > $(UNIT_DIR)/$1/run.log 2>&1 || { tail -n 30 $(UNIT_DIR)/$1/run.log; exit 1; }
	grep -v '^- ' $(UNIT_DIR)/$1/run.log | grep -v '^ *$$' | tail -n 1 | grep -q '$5' \
	  || { tail -n 30 $(UNIT_DIR)/$1/run.log; exit 1; }
	@echo "$1: pass"
endef

unit: unit-port unit-datapath unit-sched

unit-port:
	$(call unit-run,port,tsch_port_smoke_tb,$(RTL_FILES) $(UNIT_MODELS) tests/unit/tsch_port_smoke_tb.sv,,^PASS tsch_port_smoke_tb)

unit-datapath:
	$(call unit-run,datapath,top_datapath_smoke_tb,$(RTL_FILES) $(UNIT_MODELS) tests/unit/top_datapath_smoke_tb.sv,+seed=1,^PASS top_datapath_smoke_tb)

unit-sched:
	$(call unit-run,sched,sched_smoke_tb,rtl/tsch_pkg.sv rtl/sched.sv tests/unit/sched_smoke_tb.sv,,^sched smoke test PASSED)

# Sign-off of the sources: lock, design description, bench, mutants and,
# since RTL freeze, coverage, per level, each in its own output folder
# because a run empties its folder
SIGNOFF_SOURCE_CHECKS ?= lock,design,bench,mutants,coverage

signoff-sources: signoff-sources-top signoff-sources-port

signoff-sources-top:
	signoff run signoff/cresset_tsch.toml --only $(SIGNOFF_SOURCE_CHECKS) --out $(BUILD)/signoff/sources_top

signoff-sources-port:
	signoff run signoff/tsch_port.toml --only $(SIGNOFF_SOURCE_CHECKS) --out $(BUILD)/signoff/sources_port

# The top is held early on its synthesized netlist, with the partition read
# from its RTL ports
early-top: cresset_tsch-synth
	signoff run signoff/cresset_tsch.toml --early $(TOP_NETLIST)
