# Own sign-off checks: the targets that the sign-off command does not
# measure. Each writes FIGURE lines to $(OWN_DIR)/NAME.txt and fails when a
# target is missed or an input is missing. NAME-bad runs the check on a
# broken input from tests/cases and passes only if the check fails there
# with the expected message.

OWN_DIR := $(BUILD)/own_checks
OWN_CASES := tests/cases
OWN_PY := $(PYTHON) scripts

-include tools/own_checks_sim.mk

# Inputs: the layouts and sign-off runs of this build, or of the build
# that OWN_INPUTS names. The checks only read there.
OWN_INPUTS ?= $(BUILD)
PORT_SIGNOFF ?= $(OWN_INPUTS)/signoff/port_full
TOP_SIGNOFF ?= $(OWN_INPUTS)/signoff/top_full
PORT_FINAL_NETLIST ?= $(OWN_INPUTS)/tsch_port/6_final.v
PORT_FINAL_DEF ?= $(OWN_INPUTS)/tsch_port/6_final.def
TOP_FINAL_NETLIST ?= $(OWN_INPUTS)/cresset_tsch/6_final.v
TOP_FINAL_DEF ?= $(OWN_INPUTS)/cresset_tsch/6_final.def
OWN_PORT_LEF ?= $(OWN_INPUTS)/tsch_port/views/tsch_port.lef

# The flat run takes the top's newest layout, so it also runs before the
# top is routed. It then fails on the missing parasitics, and its figure
# file names the layout that it read.
OWN_TOP_STAGES := 5_4_close 5_3_eco 5_2_route 5_1_grt 5_cts 4_place
OWN_TOP_LAYOUT ?= $(firstword $(wildcard $(TOP_SIGNOFF)/layout/final.def $(TOP_FINAL_DEF) \
  $(foreach stage,$(OWN_TOP_STAGES),$(OWN_INPUTS)/cresset_tsch/$(stage).def)))

# Limits from the requirements. Utilization is measured on the final
# layout, trees, repair and hold cells included. Up to 5 points under the
# target pass, since an emptier outline only wastes area.
OWN_UTILIZATION := 58
OWN_UTILIZATION_BELOW := 5
OWN_MAX_CHANNEL := 12
OWN_SLVT_LIMIT := 28
OWN_IDLE_LIMIT := 15
OWN_TRUNK_LEVELS := 2
OWN_CLOCK_LIMITS_PORT := core_clk:595:80:80 port_clk:350:80:80
OWN_CLOCK_LIMITS_TOP := core_clk:595:100:80 port_clk:350:80:80
OWN_MODES := func shift
OWN_CORNERS := SS FF
OWN_PORTS := 0 1 2 3 4 5 6 7

# Libraries: every Vt flavor, clock gates without their enable condition.
# The kit puts a 'when' on the clock gates' CLK to GCLK arcs, and the timer
# then passes no edge through a gate whose enable is tied high, which leaves
# the registers behind the always-on gates untimed. The run-time copies
# drop that condition.
OWN_VTS := L R SL
own-kit-libs = $(call asap7-libs,$1,$(OWN_VTS))
own-is-seq = $(findstring _SEQ_,$(notdir $1))
own-seq-libs = $(foreach lib,$(call own-kit-libs,$1),$(if $(call own-is-seq,$(lib)),$(OWN_DIR)/liberty/$(notdir $(lib))))
own-libs = $(foreach lib,$(call own-kit-libs,$1),$(if $(call own-is-seq,$(lib)),,$(lib))) $(call own-seq-libs,$1) \
  $(ASAP7_LIB_DIR)/fakeram_256x64.lib $(ASAP7_LIB_DIR)/fakeram7_256x32.lib

$(OWN_DIR)/liberty/%.lib: $(ASAP7_LIB_DIR)/%.lib
	@mkdir -p $(dir $@)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@

OWN_LEFS := $(CELL_LEFS) $(ASAP7_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(ASAP7_LEF_DIR)/fakeram_256x64.lef $(ASAP7_LEF_DIR)/fakeram7_256x32.lef

# A failure that a bad input must give
# $(call own-expect-failure,NAME,COMMAND,MESSAGE)
define own-expect-failure
	@rm -rf $(OWN_DIR)/bad/$1; mkdir -p $(OWN_DIR)/bad/$1
	@if ( $2 ) > $(OWN_DIR)/bad/$1.log 2>&1; then echo "$1: the check passed a bad input"; exit 1; fi
	@grep -qF -- '$3' $(OWN_DIR)/bad/$1.log || { tail -5 $(OWN_DIR)/bad/$1.log; echo "$1: no '$3' in its failure"; exit 1; }
	@echo "$1: fails as expected: $3"
endef

.PHONY: own-checks own-checks-bad scan_shift scan_shift-port scan_shift-top scan_shift-bad reset_x reset_x-bad \
  flat_timing flat_timing-bad clock_tree clock_tree-port clock_tree-top clock_tree-bad trunk_report trunk_report-bad \
  floorplan_targets floorplan_targets-bad slvt_share slvt_share-bad idle_power idle_power-port idle_power-top \
  idle_power-bad idle_power-bad-window idle_power-bad-levels cell_counts cell_counts-bad \
  pin_map pin_map-bad

# Every check runs even when one before it fails; the target fails if any did
own-checks:
	@failed=""; for check in scan_shift reset_x flat_timing clock_tree trunk_report floorplan_targets slvt_share idle_power \
	  cell_counts; do \
	  $(MAKE) -k -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check || failed="$$failed $$check"; done; \
	  if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks passed"

own-checks-bad: scan_shift-bad reset_x-bad flat_timing-bad clock_tree-bad trunk_report-bad floorplan_targets-bad \
  slvt_share-bad idle_power-bad cell_counts-bad pin_map-bad handoff-bad

# Scan shift through every chain
# $(call own-scan-shift,FOLDER,FIGURES,TOP,NETLISTS,MODELS,PORTS OF ONE CLOCK)
own-scan-shift = rm -rf $1 && mkdir -p $1 \
  && $(OWN_PY)/scan_shift.py bench --top $3 $(foreach netlist,$4,--netlist $(netlist)) \
     $(foreach model,$5,--model $(model)) $(foreach ports,$6,--same-clock $(ports)) --platform $(PLATFORM_DIR) --out $1 \
  && { $(call own-sim,$1,scan_shift_tb,$1/sim.log) || { tail -20 $1/sim.log; exit 1; }; } \
  && $(OWN_PY)/scan_shift.py judge --out $1 --log $1/sim.log --figures $2

scan_shift: scan_shift-port scan_shift-top

scan_shift-port:
	$(call own-scan-shift,$(OWN_DIR)/scan_shift_port,$(OWN_DIR)/scan_shift_port.txt,tsch_port,$(PORT_FINAL_NETLIST),,core_clk+core_free_clk)

scan_shift-top:
	$(call own-scan-shift,$(OWN_DIR)/scan_shift_top,$(OWN_DIR)/scan_shift_top.txt,cresset_tsch,$(TOP_FINAL_NETLIST) $(PORT_FINAL_NETLIST),sim/fakeram_256x64.sv sim/fakeram7_256x32.sv)

scan_shift-bad:
	$(call own-expect-failure,scan_shift,$(call own-scan-shift,$(OWN_DIR)/bad/scan_shift,$(OWN_DIR)/bad/scan_shift.txt,scan_shift_bad,$(OWN_CASES)/scan_shift_bad.v),chain scan_in[1]: the pattern came out after no delay)

# Four-state reset of the RTL
OWN_RESET_ARGS := --design designs/cresset_tsch.json --package tsch_pkg \
  $(foreach port,$(OWN_PORTS),--instance u_port$(port):tsch_port) $(foreach model,$(BENCH_MODELS),--model $(model))

# $(call own-reset-x,FOLDER,FIGURES,ARGUMENTS)
own-reset-x = rm -rf $1 && mkdir -p $1 && $(OWN_PY)/reset_x.py bench $3 --out $1 \
  && { $(call own-sim,$1,reset_x_tb,$1/sim.log) || { tail -20 $1/sim.log; exit 1; }; } \
  && $(OWN_PY)/reset_x.py judge --out $1 --log $1/sim.log --figures $2

reset_x:
	$(call own-reset-x,$(OWN_DIR)/reset_x,$(OWN_DIR)/reset_x.txt,$(OWN_RESET_ARGS))

reset_x-bad:
	$(call own-expect-failure,reset_x,$(call own-reset-x,$(OWN_DIR)/bad/reset_x,$(OWN_DIR)/bad/reset_x.txt,--design $(OWN_CASES)/reset_x_bad.json),out_valid is unknown at)

# Timing sessions
# $(call own-sta,REPORT,LIBS,NETLISTS,TOP,SPEFS,SDC,MODE,CORNER,ARRIVALS,MORE CONSTRAINTS,MORE SETTINGS)
own-sta = mkdir -p $(dir $1) && { $(call own-layout,OWN_LIBS="$2" OWN_NETLISTS="$3" OWN_TOP=$4 OWN_SPEFS="$5" \
  OWN_SDC=$6 OWN_SDC_EXTRA="$(10)" OWN_MODE=$7 OWN_CORNER=$8 OWN_ARRIVALS=$9 OWN_REPORT=$1 $(11),scripts/own_sta.tcl,$(basename $1).log) \
  || { tail -20 $(basename $1).log; exit 1; }; }

# The top's netlist, written from its newest layout
$(OWN_DIR)/flat/top.v: $(OWN_TOP_LAYOUT) $(OWN_PORT_LEF) scripts/own_def_netlist.tcl
	@test -n "$(OWN_TOP_LAYOUT)" || { echo "FAIL the top has no placed or routed layout"; exit 1; }
	@mkdir -p $(dir $@)
	$(call own-layout,OWN_LEFS="$(TECH_LEF) $(OWN_LEFS) $(OWN_PORT_LEF)" OWN_DEF=$(OWN_TOP_LAYOUT) OWN_NETLIST=$@,scripts/own_def_netlist.tcl,$(OWN_DIR)/flat/top.log) \
	  || { tail -20 $(OWN_DIR)/flat/top.log; exit 1; }

# Flat timing: the top's netlist linked with the partition's, each level's
# parasitics, the top's constraints of each mode, the partition's bound on
# its own crossings (scripts/own_flat_crossings.tcl) and, in shift mode, the
# scan flops' D pins held by scan_en (scripts/own_flat_shift.tcl)
OWN_FLAT_NETLISTS = $(OWN_DIR)/flat/top.v $(PORT_SIGNOFF)/layout/final.v
own-flat-spefs = top=$(TOP_SIGNOFF)/parasitics/$1.spef $(foreach port,$(OWN_PORTS),u_port$(port)=$(PORT_SIGNOFF)/parasitics/$1.spef)
OWN_FLAT_FRESH = --fresh $(PORT_FINAL_DEF)=$(PORT_SIGNOFF)/layout/final.def \
  $(if $(wildcard $(TOP_SIGNOFF)/layout/final.def),--fresh $(TOP_FINAL_DEF)=$(TOP_SIGNOFF)/layout/final.def)
OWN_FLAT_REPORTS := $(foreach mode,$(OWN_MODES),$(foreach corner,$(OWN_CORNERS),$(OWN_DIR)/flat/$(mode)_$(corner).rpt))
own-mode = $(firstword $(subst _, ,$1))
own-corner = $(lastword $(subst _, ,$1))

# A session reruns when a netlist, a constraint or a parasitics file changes
$(OWN_DIR)/flat/%.rpt: $(OWN_DIR)/flat/top.v $(PORT_SIGNOFF)/layout/final.v sdc/cresset_tsch.func.sdc sdc/cresset_tsch.shift.sdc \
  $(wildcard $(TOP_SIGNOFF)/parasitics/*.spef $(PORT_SIGNOFF)/parasitics/*.spef) scripts/own_sta.tcl \
  scripts/own_flat_crossings.tcl scripts/own_flat_shift.tcl $(call own-seq-libs,SS) $(call own-seq-libs,FF)
	$(call own-sta,$@,$(call own-libs,$(call own-corner,$*)),$(OWN_FLAT_NETLISTS),cresset_tsch,$(call own-flat-spefs,$(call own-corner,$*)),sdc/cresset_tsch.$(call own-mode,$*).sdc,$(call own-mode,$*),$(call own-corner,$*),$(if $(filter func_SS,$*),1,0),scripts/own_flat_crossings.tcl scripts/own_flat_shift.tcl)

flat_timing: $(OWN_FLAT_REPORTS)
	$(OWN_PY)/flat_timing.py $(OWN_FLAT_REPORTS) $(OWN_FLAT_FRESH) \
	  --note "top layout: $(OWN_TOP_LAYOUT)" --note "partition parasitics: $(PORT_SIGNOFF)/parasitics" \
	  --figures $(OWN_DIR)/flat_timing.txt

OWN_BAD_LIBS = $(filter-out %fakeram%,$(call own-libs,SS))

flat_timing-bad: $(call own-seq-libs,SS)
	$(call own-expect-failure,flat_timing,$(call own-sta,$(OWN_DIR)/bad/flat_timing/func_SS.rpt,$(OWN_BAD_LIBS),$(OWN_CASES)/flat_timing_bad.v,flat_timing_bad,top=$(OWN_CASES)/flat_timing_bad_top.spef u_level=$(OWN_CASES)/flat_timing_bad_level.spef,$(OWN_CASES)/flat_timing_bad.sdc,func,SS,0) && $(OWN_PY)/flat_timing.py $(OWN_DIR)/bad/flat_timing/func_SS.rpt --figures $(OWN_DIR)/bad/flat_timing.txt,func_SS: no parasitics for top=$(OWN_CASES)/flat_timing_bad_top.spef)

# Clock insertion and skew: the partition from its own database, the block
# from the flat run
clock_tree: clock_tree-port clock_tree-top

$(OWN_DIR)/clock_tree/port.rpt: $(PORT_SIGNOFF)/layout/final.v $(PORT_SIGNOFF)/parasitics/SS.spef sdc/tsch_port.func.sdc \
  scripts/own_sta.tcl $(call own-seq-libs,SS)
	$(call own-sta,$@,$(call own-libs,SS),$(PORT_SIGNOFF)/layout/final.v,tsch_port,top=$(PORT_SIGNOFF)/parasitics/SS.spef,sdc/tsch_port.func.sdc,func,SS,1)

clock_tree-port: $(OWN_DIR)/clock_tree/port.rpt
	$(OWN_PY)/clock_tree.py $< $(foreach limit,$(OWN_CLOCK_LIMITS_PORT),--limit $(limit)) \
	  --fresh $(PORT_FINAL_DEF)=$(PORT_SIGNOFF)/layout/final.def --figures $(OWN_DIR)/clock_tree_port.txt

clock_tree-top: $(OWN_DIR)/flat/func_SS.rpt
	$(OWN_PY)/clock_tree.py $< $(foreach limit,$(OWN_CLOCK_LIMITS_TOP),--limit $(limit)) \
	  $(foreach port,$(OWN_PORTS),--level u_port$(port)) $(OWN_FLAT_FRESH) --figures $(OWN_DIR)/clock_tree_top.txt

clock_tree-bad:
	$(call own-expect-failure,clock_tree,$(OWN_PY)/clock_tree.py $(OWN_CASES)/clock_tree_bad.rpt $(foreach limit,$(OWN_CLOCK_LIMITS_TOP),--limit $(limit)) --level u_port0 --figures $(OWN_DIR)/bad/clock_tree.txt,core_clk insertion 641.3 ps)

# Trunk report of the regional core_clk gates, on the hand-off views
# (make trunk-report, scripts/handoff.mk)
trunk_report: trunk-report

# $(call own-clock-limit,CLOCK,FIELD): a figure of OWN_CLOCK_LIMITS_TOP
own-clock-limit = $(word $2,$(subst :, ,$(filter $1:%,$(OWN_CLOCK_LIMITS_TOP))))
OWN_TRUNK_LIMITS = --max-level $(OWN_TRUNK_LEVELS) --insertion $(call own-clock-limit,core_clk,2) \
  --block-skew $(call own-clock-limit,core_clk,3) --level-skew $(call own-clock-limit,core_clk,4) \
  --port-insertion $(call own-clock-limit,port_clk,2) --port-skew $(call own-clock-limit,port_clk,3)

trunk_report-bad:
	$(call own-expect-failure,trunk_report,$(OWN_PY)/trunk_report.py --netlist $(OWN_CASES)/trunk_bad.v --top trunk_bad --flat SS=$(OWN_CASES)/trunk_bad.rpt $(OWN_TRUNK_LIMITS) --figures $(OWN_DIR)/bad/trunk_report.txt,u_bank0.u_gate.u_icg is 3 buffer levels below core_clk)

# Partition utilization and channels between partitions. The channels are
# set by the top's floorplan, so its newest layout serves.
floorplan_targets:
	$(OWN_PY)/floorplan_targets.py --partition-def $(PORT_FINAL_DEF) --top-def $(or $(OWN_TOP_LAYOUT),$(TOP_FINAL_DEF)) \
	  $(foreach lef,$(OWN_LEFS) $(OWN_PORT_LEF),--lef $(lef)) --utilization $(OWN_UTILIZATION) \
	  --below $(OWN_UTILIZATION_BELOW) --max-channel $(OWN_MAX_CHANNEL) --figures $(OWN_DIR)/floorplan_targets.txt

# $(call own-floorplan-bad,CASE)
own-floorplan-bad = $(OWN_PY)/floorplan_targets.py --partition-def $(OWN_CASES)/floorplan_targets_$1_port.def \
  --top-def $(OWN_CASES)/floorplan_targets_bad_top.def $(foreach lef,$(OWN_LEFS) $(OWN_CASES)/floorplan_targets_bad.lef,--lef $(lef)) \
  --utilization $(OWN_UTILIZATION) --below $(OWN_UTILIZATION_BELOW) --max-channel $(OWN_MAX_CHANNEL) \
  --figures $(OWN_DIR)/bad/floorplan_targets_$1.txt

floorplan_targets-bad:
	$(call own-expect-failure,floorplan_targets,$(call own-floorplan-bad,bad),channel of 20.000 um between u_port1 and u_port2)
	$(call own-expect-failure,floorplan_targets_full,$(call own-floorplan-bad,bad),partition utilization 82.00% is above the 58.0% target)
	$(call own-expect-failure,floorplan_targets_empty,$(call own-floorplan-bad,low),partition utilization 52.00% is under 53.0%)

# Placed and final cells of each level and of the block, by class: bus
# repeaters between the partitions and the band, hold buffers, clock tree
# and gates, and logic. The clock arrivals at both ends of each bus bit
# come from the flat run's register arrivals (OWN_ARRIVALS_REPORT, which
# can name another build's flat run).
PORT_PLACED_DEF ?= $(OWN_INPUTS)/tsch_port/4_place.def
TOP_PLACED_DEF ?= $(OWN_INPUTS)/cresset_tsch/4_place.def
OWN_CLOCK_PORTS := top=*_clk partition=*_clk
OWN_BUSES := ing_ egr_
OWN_HOLD_NAMES := ^hold[0-9]+$$ _hold[0-9]+$$
OWN_ARRIVALS_REPORT ?= $(OWN_DIR)/flat/func_SS.rpt

# $(call own-cell-counts,FIGURES,TABLE,LAYOUTS,LEFS,ARRIVALS)
own-cell-counts = $(OWN_PY)/cell_counts.py $(foreach layout,$3,--layout $(layout)) $(foreach lef,$4,--lef $(lef)) \
  --partition-module tsch_port --partitions $(words $(OWN_PORTS)) $(foreach port,$(OWN_CLOCK_PORTS),--clock-port '$(port)') \
  $(foreach bus,$(OWN_BUSES),--bus $(bus)) $(foreach name,$(OWN_HOLD_NAMES),--hold-name '$(name)') \
  $(if $5,--arrivals $5) --table $2 --figures $1

cell_counts: $(OWN_ARRIVALS_REPORT)
	$(call own-cell-counts,$(OWN_DIR)/cell_counts.txt,$(OWN_DIR)/cell_counts.rst,placed:partition=$(PORT_PLACED_DEF) \
	  placed:top=$(TOP_PLACED_DEF) final:partition=$(PORT_FINAL_DEF) final:top=$(TOP_FINAL_DEF),$(OWN_LEFS) $(OWN_PORT_LEF),$<)

cell_counts-bad:
	$(call own-expect-failure,cell_counts,$(call own-cell-counts,$(OWN_DIR)/bad/cell_counts.txt,$(OWN_DIR)/bad/cell_counts.rst,placed:partition=$(OWN_CASES)/cell_counts_bad.def,$(OWN_LEFS)),cell_counts_bad.def is cut short)

# Signal pins of the block and of the partition's abstract by edge and
# layer, the tables of the integration notes
pin_map:
	$(OWN_PY)/pin_map.py --def $(TOP_FINAL_DEF) --lef $(OWN_PORT_LEF) --macro tsch_port --out $(OWN_DIR)/pin_map.rst \
	  --figures $(OWN_DIR)/pin_map.txt

pin_map-bad:
	$(call own-expect-failure,pin_map,$(OWN_PY)/pin_map.py --def $(OWN_CASES)/cell_counts_bad.def --out $(OWN_DIR)/bad/pin_map.rst --figures $(OWN_DIR)/bad/pin_map.txt,has no die area or no PINS section)

# SLVT share of each level and of the block
slvt_share:
	$(OWN_PY)/slvt_share.py --netlist $(TOP_FINAL_NETLIST) --netlist $(PORT_FINAL_NETLIST) --top cresset_tsch \
	  --level tsch_port --limit $(OWN_SLVT_LIMIT) --figures $(OWN_DIR)/slvt_share.txt

slvt_share-bad:
	$(call own-expect-failure,slvt_share,$(OWN_PY)/slvt_share.py --netlist $(OWN_CASES)/slvt_share_bad.v --top slvt_share_bad --limit $(OWN_SLVT_LIMIT) --figures $(OWN_DIR)/bad/slvt_share.txt,block has 60.00% SLVT cells)

# Idle and full-load power of the workload's windows, by level and by
# group (clock network, registers, logic, macros). The bench runs with the
# level's final netlist in place of its RTL, once for each window, and
# stops at the window's end: the run after the idle window is far longer
# than the windows and gives them nothing.
idle_power: idle_power-port idle_power-top
	$(OWN_PY)/idle_power.py table --figures $(OWN_DIR)/idle_power_port.txt --figures $(OWN_DIR)/idle_power_top.txt \
	  $(foreach label,$(OWN_POWER_LABELS),--label "$(subst _, ,$(label))") --out $(OWN_DIR)/idle_power.rst

OWN_POWER_DIR := $(OWN_DIR)/idle_power
OWN_WINDOWS := $(OWN_POWER_DIR)/windows.json
OWN_WORKLOAD_ARGS := +test=workload +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS)
own-window = $$($(PYTHON) -c "import json; print(round(json.load(open('$(abspath $(OWN_WINDOWS))'))['$1'] * 1000))")
OWN_POWER_LEVELS := --level partitions=tsch_port:$(words $(OWN_PORTS))
OWN_POWER_LABELS := partition=Partition,_alone top=Top,_own_cells partitions=Partitions,_all_eight block=Block

# An earlier run's workload log (OWN_BENCH_LOG) and activity (OWN_ACTIVITY,
# a folder laid out as $(OWN_POWER_DIR) with each level's netlist copies and
# SAIF files) can stand in for the bench and the simulator, so that the
# power of a layout built elsewhere is taken again without simulating it.
OWN_BENCH_LOG ?=
OWN_ACTIVITY ?=
OWN_ACTIVITY_DIR := $(or $(OWN_ACTIVITY),$(OWN_POWER_DIR))

ifeq ($(OWN_BENCH_LOG),)
$(OWN_WINDOWS): $(BENCH_EXE)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory bench-one TEST=workload
	@mkdir -p $(dir $@)
	$(OWN_PY)/idle_power.py windows --bench-log $(BENCH_DIR)/workload.log --out $@
else
$(OWN_WINDOWS): $(OWN_BENCH_LOG)
	@mkdir -p $(dir $@)
	$(OWN_PY)/idle_power.py windows --bench-log $< --out $@
endif

# $(call own-power,REPORT,SAIF,NETLISTS,TOP,SPEFS,SDC,SCOPE,LEVEL MODULES)
own-power = { $(call own-layout,OWN_LIBS="$(call own-libs,TT)" OWN_NETLISTS="$3" OWN_TOP=$4 OWN_SPEFS="$5" OWN_SDC=$6 \
  OWN_SAIF=$2 OWN_SCOPE=$7 OWN_LEVELS="$8" OWN_GATED_PORTS="$9" OWN_REPORT=$1,scripts/own_power.tcl,$(basename $1).power.log) \
  || { tail -20 $(basename $1).power.log; exit 1; }; }

# Partition: u_port0's activity on its netlist, which all eight copies run.
# Later steps read the copy that was simulated, so that a layout rewritten
# meanwhile cannot mix into the figures.
OWN_PORT_POWER := $(OWN_POWER_DIR)/port
OWN_PORT_ACTIVITY := $(OWN_ACTIVITY_DIR)/port
OWN_PORT_POWER_NETLIST := $(OWN_PORT_ACTIVITY)/netlist0_$(notdir $(PORT_FINAL_NETLIST))
OWN_PORT_SOURCES := $(filter-out rtl/tsch_port.sv,$(RTL_FILES)) $(filter-out %ICGx1_ASAP7_75t_R.sv,$(BENCH_MODELS)) $(BENCH_FILES)

ifeq ($(OWN_ACTIVITY),)
$(OWN_PORT_POWER)/files.f: $(PORT_FINAL_NETLIST)
	$(OWN_PY)/idle_power.py prepare --netlist $(PORT_FINAL_NETLIST) $(foreach file,$(OWN_PORT_SOURCES),--source $(file)) \
	  --platform $(PLATFORM_DIR) --out $(dir $@)

$(OWN_PORT_POWER)/full.saif: $(OWN_PORT_POWER)/files.f $(OWN_WINDOWS)
	$(call own-sim-activity,$(dir $@),full,$(BENCH_TOP).dut.u_port0,$(call own-window,full_start_ns),$(call own-window,full_end_ns),$(OWN_WORKLOAD_ARGS))

$(OWN_PORT_POWER)/idle.saif: $(OWN_PORT_POWER)/files.f $(OWN_WINDOWS)
	$(call own-sim-activity,$(dir $@),idle,$(BENCH_TOP).dut.u_port0,$(call own-window,idle_start_ns),$(call own-window,idle_end_ns),$(OWN_WORKLOAD_ARGS))
endif

# The simulator records nets and the power tool reads pins, so each net's
# activity is first given to the cell pins on it.
$(foreach window,full idle,$(OWN_PORT_POWER)/$(window).pins.saif): $(OWN_PORT_POWER)/%.pins.saif: $(OWN_PORT_ACTIVITY)/%.saif
	@mkdir -p $(dir $@)
	$(OWN_PY)/idle_power.py annotate --saif $< --netlist $(OWN_PORT_POWER_NETLIST) --top tsch_port \
	  --scope $(BENCH_TOP)/dut/u_port0 --out $@

$(foreach window,full idle,$(OWN_PORT_POWER)/$(window).rpt): %.rpt: %.pins.saif scripts/own_power.tcl $(call own-seq-libs,TT)
	$(call own-power,$@,$<,$(OWN_PORT_POWER_NETLIST),tsch_port,top=$(PORT_SIGNOFF)/parasitics/TT.spef,sdc/tsch_port.func.sdc,$(BENCH_TOP)/dut/u_port0,,core_clk)

idle_power-port: $(OWN_PORT_POWER)/full.rpt $(OWN_PORT_POWER)/idle.rpt $(OWN_WINDOWS)
	$(OWN_PY)/idle_power.py judge --windows $(OWN_WINDOWS) --full $(OWN_PORT_POWER)/full.rpt --idle $(OWN_PORT_POWER)/idle.rpt \
	  --full-saif $(OWN_PORT_ACTIVITY)/full.saif --idle-saif $(OWN_PORT_ACTIVITY)/idle.saif --traffic $(OWN_PORT_ACTIVITY)/full.saif:$(BENCH_TOP)/dut/u_port0:ing_valid,tx_valid \
	  --fresh $(PORT_FINAL_DEF)=$(PORT_SIGNOFF)/layout/final.def \
	  --own partition --limit $(OWN_IDLE_LIMIT) --figures $(OWN_DIR)/idle_power_port.txt

# Block: the top's final netlist with the partition's, activity of the
# whole design, split into the top's own cells and the eight partitions
OWN_TOP_POWER := $(OWN_POWER_DIR)/top
OWN_TOP_ACTIVITY := $(OWN_ACTIVITY_DIR)/top
OWN_TOP_POWER_NETLISTS := $(OWN_TOP_ACTIVITY)/netlist0_$(notdir $(TOP_FINAL_NETLIST)) \
  $(OWN_TOP_ACTIVITY)/netlist1_$(notdir $(PORT_FINAL_NETLIST))
OWN_TOP_SOURCES := $(filter-out rtl/tsch_port.sv rtl/cresset_tsch.sv,$(RTL_FILES)) \
  $(filter-out %ICGx1_ASAP7_75t_R.sv,$(BENCH_MODELS)) $(BENCH_FILES)

ifeq ($(OWN_ACTIVITY),)
$(OWN_TOP_POWER)/files.f: $(wildcard $(TOP_FINAL_NETLIST))
	@test -f $(TOP_FINAL_NETLIST) || { echo "FAIL cannot read $(TOP_FINAL_NETLIST): the top is not routed"; exit 1; }
	$(OWN_PY)/idle_power.py prepare --netlist $(TOP_FINAL_NETLIST) --netlist $(PORT_FINAL_NETLIST) \
	  $(foreach file,$(OWN_TOP_SOURCES),--source $(file)) --platform $(PLATFORM_DIR) --out $(dir $@)

$(OWN_TOP_POWER)/full.saif: $(OWN_TOP_POWER)/files.f $(OWN_WINDOWS)
	$(call own-sim-activity,$(dir $@),full,$(BENCH_TOP).dut,$(call own-window,full_start_ns),$(call own-window,full_end_ns),$(OWN_WORKLOAD_ARGS))

$(OWN_TOP_POWER)/idle.saif: $(OWN_TOP_POWER)/files.f $(OWN_WINDOWS)
	$(call own-sim-activity,$(dir $@),idle,$(BENCH_TOP).dut,$(call own-window,idle_start_ns),$(call own-window,idle_end_ns),$(OWN_WORKLOAD_ARGS))
endif

$(foreach window,full idle,$(OWN_TOP_POWER)/$(window).pins.saif): $(OWN_TOP_POWER)/%.pins.saif: $(OWN_TOP_ACTIVITY)/%.saif
	@mkdir -p $(dir $@)
	$(OWN_PY)/idle_power.py annotate --saif $< $(foreach netlist,$(OWN_TOP_POWER_NETLISTS),--netlist $(netlist)) \
	  --top cresset_tsch --scope $(BENCH_TOP)/dut --out $@

$(foreach window,full idle,$(OWN_TOP_POWER)/$(window).rpt): %.rpt: %.pins.saif scripts/own_power.tcl $(call own-seq-libs,TT)
	$(call own-power,$@,$<,$(OWN_TOP_POWER_NETLISTS),cresset_tsch,$(call own-flat-spefs,TT),sdc/cresset_tsch.func.sdc,$(BENCH_TOP)/dut,tsch_port)

idle_power-top: $(OWN_TOP_POWER)/full.rpt $(OWN_TOP_POWER)/idle.rpt $(OWN_WINDOWS)
	$(OWN_PY)/idle_power.py judge --windows $(OWN_WINDOWS) --full $(OWN_TOP_POWER)/full.rpt --idle $(OWN_TOP_POWER)/idle.rpt \
	  --full-saif $(OWN_TOP_ACTIVITY)/full.saif --idle-saif $(OWN_TOP_ACTIVITY)/idle.saif --traffic $(OWN_TOP_ACTIVITY)/full.saif:$(BENCH_TOP)/dut:p0_tx_valid,p7_tx_valid \
	  --fresh $(PORT_FINAL_DEF)=$(PORT_SIGNOFF)/layout/final.def --fresh $(TOP_FINAL_DEF)=$(TOP_SIGNOFF)/layout/final.def \
	  --own top $(OWN_POWER_LEVELS) --limit $(OWN_IDLE_LIMIT) --figures $(OWN_DIR)/idle_power_top.txt

# A small design whose clock runs on in its idle window and whose data
# toggles three quarters as often. Its activity files are written by hand
# and name few pins, so the share of annotated pins is not held here.
OWN_BAD_POWER := $(OWN_DIR)/bad/idle_power
own-bad-power = $(call own-power,$(OWN_BAD_POWER)/$1.rpt,$(OWN_CASES)/idle_power_bad_$1.saif,$(OWN_CASES)/flat_timing_bad.v,flat_timing_bad,u_level=$(OWN_CASES)/flat_timing_bad_level.spef,$(OWN_CASES)/flat_timing_bad.sdc,bench/dut,flat_timing_bad_level)

idle_power-bad: idle_power-bad-window idle_power-bad-levels

idle_power-bad-window: $(call own-seq-libs,TT)
	$(call own-expect-failure,idle_power,$(call own-bad-power,full) && $(call own-bad-power,idle) && $(OWN_PY)/idle_power.py judge --windows $(OWN_CASES)/idle_power_bad_windows.json --full $(OWN_BAD_POWER)/full.rpt --idle $(OWN_BAD_POWER)/idle.rpt --full-saif $(OWN_CASES)/idle_power_bad_full.saif --idle-saif $(OWN_CASES)/idle_power_bad_idle.saif --min-annotated 0 --level level=flat_timing_bad_level:1 --limit $(OWN_IDLE_LIMIT) --figures $(OWN_DIR)/bad/idle_power.txt,idle power is 87.7% of full load)

# Reports written by hand for a top and eight partitions: one level over
# the limit while the block is under it, levels that fall short of the
# design's rows, and a partition missing
# $(call own-bad-levels,CASE)
own-bad-levels = $(OWN_PY)/idle_power.py judge --windows $(OWN_CASES)/idle_power_bad_windows.json \
  --full $(OWN_CASES)/idle_power_bad_levels_full.rpt --idle $(OWN_CASES)/idle_power_bad_$1_idle.rpt --min-annotated 0 \
  --own top $(OWN_POWER_LEVELS) --limit $(OWN_IDLE_LIMIT) --figures $(OWN_DIR)/bad/idle_power_$1.txt

idle_power-bad-levels:
	$(call own-expect-failure,idle_power_ratio,$(call own-bad-levels,ratio),idle power of top is 20.0% of full load)
	$(call own-expect-failure,idle_power_split,$(call own-bad-levels,split),idle: the levels add up to 0.0008 W of Clock power)
	$(call own-expect-failure,idle_power_count,$(call own-bad-levels,count),idle: 7 instances of tsch_port$(comma) 8 expected)
