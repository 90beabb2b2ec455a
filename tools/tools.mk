# Tool layer shared by both levels
#
# Every call of the synthesis, layout, simulation and equivalence tools goes
# through the variables and canned recipes below, so that a change of tools
# stays inside tools/.

SYNTH_EXE  ?= gatesyn
LAYOUT_EXE ?= laypnr
SIM_EXE    ?= poppy
EQUIV_EXE  ?= eqcheck
PYTHON     ?= python3

export THREADS

# Kit
ASAP7_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
ASAP7_LEF_DIR := $(PLATFORM_DIR)/lef
TECH_LEF      := $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef

# Vt flavors allowed in the netlists (LVT, RVT, SLVT by tag)
ASAP7_VTS ?= L R

asap7-vt-name = $(if $(filter SL,$1),SLVT,$(1)VT)
asap7-libs = $(foreach vt,$2, \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(call asap7-vt-name,$(vt))_$1_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(call asap7-vt-name,$(vt))_$1_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(call asap7-vt-name,$(vt))_$1_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(call asap7-vt-name,$(vt))_$1_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(call asap7-vt-name,$(vt))_$1_nldm_220123.lib)
asap7-lefs = $(foreach vt,$1,$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

LIBS_SS := $(call asap7-libs,SS,$(ASAP7_VTS))
LIBS_TT := $(call asap7-libs,TT,$(ASAP7_VTS))
LIBS_FF := $(call asap7-libs,FF,$(ASAP7_VTS))
CELL_LEFS := $(call asap7-lefs,$(ASAP7_VTS))

# Cells kept out of synthesis and repair. DFFHQx4 has no scan twin, the scan
# flops come in later by swap, and the fractional drives crowd the pins.
DONT_USE_CELLS ?= DFFHQx4_* DFFLQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7*
CLOCK_GATE_CELL ?= ICGx1_ASAP7_75t_R
CLOCK_GATE_MIN_BITS ?= 8
# 0 leaves the count behind one gate to synthesis
CLOCK_GATE_MAX_BITS ?= 0

# Stage keys
#
# A stage reruns when the content of its inputs or settings changes, not
# their dates: the key file is rewritten only when its text differs.
# $(call stage-key,KEYFILE,INPUT FILES,SETTINGS TEXT)
define stage-key
	@mkdir -p $(dir $1)
	@{ sha256sum $2; echo '$3'; } > $1.next
	@if cmp -s $1.next $1; then rm -f $1.next; else mv $1.next $1; echo "stage key changed: $1"; fi
endef

.PHONY: FORCE
FORCE:

# Synthesis
#
# $(call run-synth,TOP,FILE LIST,BLACK BOXES,SDC,OUT FOLDER)
# The sources are copied to OUT/source first and synthesized from there, so
# the equivalence check can prove the netlist against exactly the RTL that
# made it, even when the RTL is edited during a run. The script reads its
# settings from the environment (tools/synth.tcl).
define run-synth
	@rm -rf $5/source; mkdir -p $5/source
	cp --parents $2 $5/source/
	SYNTH_TOP=$1 SYNTH_FILES="$(addprefix $5/source/,$2)" SYNTH_BLACKBOXES="$3" SYNTH_SDC=$4 SYNTH_OUT=$5 \
	SYNTH_LIBS="$(LIBS_SS) $(SYNTH_MACRO_LIBS)" SYNTH_DONT_USE="$(DONT_USE_CELLS)" \
	SYNTH_CLOCK_GATE=$(CLOCK_GATE_CELL) SYNTH_GATE_MIN_BITS=$(CLOCK_GATE_MIN_BITS) \
	SYNTH_GATE_MAX_BITS=$(CLOCK_GATE_MAX_BITS) TECH_LEF=$(TECH_LEF) \
	$(SYNTH_EXE) --run-record $5/run_record.json tools/synth.tcl > $5/synth.log 2>&1 \
	  || { tail -30 $5/synth.log; exit 1; }
	@grep -E "FLOW-040|FLOW-041|FLOW-042" $5/synth.log || true
endef

# Layout
#
# $(call run-layout,SETTINGS,SCRIPT,LOG)
# SETTINGS are NAME=VALUE words that the script reads from its environment.
# The run stops at the first Tcl error, so a failed check in a script fails
# the make target.
define run-layout
	@mkdir -p $(dir $3)
	env $1 $(LAYOUT_EXE) -threads $(THREADS) -no_splash -exit $2 > $3 2>&1 \
	  || { tail -40 $3; exit 1; }
	@if grep -q "STA-0201" $3; then grep -m 4 "STA-0201" $3; echo "$3: a view lacks pins that the netlist connects"; exit 1; fi
endef

# $(call run-synth-root,TOP,FILE LIST,SDC,OUT FOLDER)
# As run-synth, for a partition whose core clock enters on two pins. The
# synthesis takes each clock port for a clock of its own and then gates no
# enable that crosses between them, so the partition is synthesized inside a
# wrapper that makes both pins from one port, as the top does, and the
# wrapper comes off the netlist and the register record.
define run-synth-root
	@mkdir -p $4/root
	$(PYTHON) tools/clock_root.py wrap --rtl $(filter %/$1.sv,$2) --top $1 --sdc $3 \
	  --out-rtl $4/root/$1_root.sv --out-sdc $4/root/$1_root.sdc
	$(call run-synth,$1_root,$2 $4/root/$1_root.sv,,$4/root/$1_root.sdc,$4)
	$(PYTHON) tools/clock_root.py split --top $1 --netlists $4/$1_root.v --tables $4/registers.tsv
	mv $4/$1_root.v $4/$1.v
endef

# $(call run-equiv-root,TOP,RTL FILES,NETLIST,FOLDER,CONSTANTS,REMOVED PORTS,SYNTH FOLDER)
# The equivalence of a partition synthesized by run-synth-root. Its hints
# follow the wrapper, so the netlist goes back into the wrapper and is proved
# against the RTL inside the same wrapper: both clock pins then come from one
# port through the two gates, as in the block, and the regional gate's enable
# is a free input.
define run-equiv-root
	$(PYTHON) tools/clock_root.py join --top $1 -o $4.root.v $3
	$(call run-equiv,$1_root,$2 $7/root/$1_root.sv,$4.root.v,$4,core_root port_clk ring_clk,$5,$6,$7/hints)
endef

# $(call run-counts,TOP,NETLIST,OUT FILE)
# The counts by Vt take the cell name's suffix (_L, _R, _SL).
define run-counts
	$(SYNTH_EXE) counts --top $1 $(foreach lib,$(LIBS_SS),--lib $(lib)) -o $3 $2 > /dev/null
	awk '$$3 ~ /_ASAP7_75t_/ { split($$3, part, "_"); vt[part[4]] += $$1; total += $$1 } \
	  END { for (name in vt) printf "%-3s %7d %5.1f%%\n", name, vt[name], 100 * vt[name] / total }' $3 | sort > $3.vt
	@head -4 $3; cat $3.vt
endef

# $(call run-layout-strict,SETTINGS,SCRIPT,LOG)
# As run-layout, but the run stops at the first object that the constraints
# name and the design lacks, at an exception that matches no path, and at
# whatever else the tool would drop or guess. tools/strict.tcl runs the
# script and names the checks by which the run ends.
define run-layout-strict
	@mkdir -p $(dir $3)
	env $1 STRICT_SCRIPT=$2 $(LAYOUT_EXE) -threads $(THREADS) -no_splash --no-guess -exit tools/strict.tcl > $3 2>&1 \
	  || { tail -20 $3; exit 1; }
endef

# Equivalence
#
# $(call run-equiv,TOP,RTL FILES,NETLIST,FOLDER,CLOCKS,CONSTANTS,REMOVED PORTS,HINTS)
# The reference is the RTL as read, without the removed ports, and the
# candidate is a copy of the netlist without them. The hints of synthesis
# guide the search through its stages and its inferred clock gates. The
# checker refuses inputs in its working folder and behind symbolic links, so
# it runs in the real folder with its inputs one folder below. Only exit 0
# passes.
define run-equiv
	@rm -rf $4; mkdir -p $4/inputs
	$(SYNTH_EXE) ref --top $1 $(foreach lib,$(LIBS_SS),--lib $(lib)) \
	  $(foreach port,$7,--remove-port $(port)) --findings $4/inputs/ref.findings -o $4/inputs/ref.v $2 \
	  > $4/ref.log 2>&1 || { tail -20 $4/ref.log; exit 1; }
	$(PYTHON) tools/remove_ports.py --top $1 $(foreach port,$7,--port $(port)) -o $4/inputs/netlist.v $3
	cp -r $8 $4/inputs/hints
	{ echo "input_paths:"; \
	  echo "  - ['inputs/ref.v', 'inputs/ref.v.boxes']"; \
	  echo "  - ['inputs/netlist.v', 'inputs/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$1'"; \
	  echo "verilog_design2_top: '$1'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(LIBS_SS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(foreach clock,$5,'$(clock)'))]"; \
	  echo "constants: {$(subst =,: ,$(subst $(space),$(comma) ,$(strip $6)))}"; \
	  echo "control_rule: off"; \
	  echo "clock_gates: as_enables"; \
	  echo "hints: ['inputs/hints']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $4/job.yaml
	folder=$$(realpath $4); cd $$folder && $(EQUIV_EXE) --config job.yaml > run.log 2>&1; status=$$?; \
	  tail -15 $$folder/run.log; test $$status -eq 0
endef

empty :=
space := $(empty) $(empty)
comma := ,

# Simulation
#
# $(call run-sim,FILE LIST,TOP,SEED)
define run-sim
	$(SIM_EXE) sim -f $1 --top $2 --seed $3
endef
