# Hand-off views of both levels for chip integration, their read-back and
# manifest. The routed layouts are read from the level folders below, which
# can name another build; nothing is written there.

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_PORT_BUILD ?= $(BUILD)/tsch_port
HANDOFF_TOP_BUILD ?= $(BUILD)/cresset_tsch
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

HANDOFF_PORT := $(HANDOFF_DIR)/tsch_port
HANDOFF_TOP := $(HANDOFF_DIR)/cresset_tsch
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_MACRO_LEFS := $(ASAP7_LEF_DIR)/fakeram_256x64.lef $(ASAP7_LEF_DIR)/fakeram7_256x32.lef
HANDOFF_MACRO_LIBS := $(ASAP7_LIB_DIR)/fakeram_256x64.lib $(ASAP7_LIB_DIR)/fakeram7_256x32.lib

# $(call handoff-files,LEVEL FOLDER,LEVEL)
handoff-files = $1/$2.gds $1/$2.lef $1/$2.v $1/$2.pg.v \
  $(foreach corner,$(HANDOFF_CORNERS),$1/$2_$(corner).lib $1/$2_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$1/$2.$(mode).sdc)
HANDOFF_FILES := $(call handoff-files,$(HANDOFF_PORT),tsch_port) $(call handoff-files,$(HANDOFF_TOP),cresset_tsch)

# Open tools, each run with its log
# $(call handoff-openroad,SETTINGS,SCRIPT,LOG)
define handoff-openroad
	@mkdir -p $(dir $3)
	env $1 openroad -threads $(THREADS) -no_splash -no_init -exit $2 > $3 2>&1 || { tail -20 $3; exit 1; }
endef

.PHONY: handoff handoff-views handoff-readback handoff-manifest handoff-bad handoff-clean

handoff: handoff-manifest
	@cat $(HANDOFF_DIR)/MANIFEST.txt | head -4
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF_DIR), read back"

handoff-views: $(HANDOFF_FILES)

# Partition: GDS, abstract and Liberty as its flow wrote them
$(HANDOFF_PORT)/tsch_port.gds: $(HANDOFF_PORT_BUILD)/6_final.gds
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_PORT)/tsch_port.lef: $(HANDOFF_PORT_BUILD)/views/tsch_port.lef
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_PORT)/tsch_port_%.lib: $(HANDOFF_PORT_BUILD)/views/tsch_port_%.lib
	@mkdir -p $(dir $@)
	cp $< $@

# Top: the GDS holds the partitions merged in, and the SRAMs as empty cells
# since the kit has no layout of them
$(HANDOFF_TOP)/cresset_tsch.gds: $(HANDOFF_TOP_BUILD)/6_final.gds
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_TOP)/cresset_tsch.lef: $(HANDOFF_TOP_BUILD)/6_final.odb flow/cresset_tsch/views.tcl
	$(call run-layout,OUT=$(HANDOFF_TOP_BUILD) VIEW_DIR=$(HANDOFF_TOP) VIEW=lef,flow/cresset_tsch/views.tcl,$(HANDOFF_WORK)/logs/cresset_tsch_lef.log)

# The top's timing view, one corner per session, from its SDC without the
# driving cells, which would be counted into every arc
$(HANDOFF_WORK)/cresset_tsch.views.sdc: $(TOP_SDC_FUNC)
	@mkdir -p $(dir $@)
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF_TOP)/cresset_tsch_%.lib: $(HANDOFF_TOP_BUILD)/6_final.odb $(HANDOFF_TOP)/cresset_tsch_%.spef \
  $(HANDOFF_PORT)/tsch_port_%.lib $(HANDOFF_WORK)/cresset_tsch.views.sdc flow/cresset_tsch/views.tcl
	$(call run-layout,OUT=$(HANDOFF_TOP_BUILD) VIEW_DIR=$(HANDOFF_TOP) VIEW=lib CORNER=$* LIB_FILES="$(LIBS_$*)" \
	  MACRO_LIBS="$(HANDOFF_MACRO_LIBS) $(HANDOFF_PORT)/tsch_port_$*.lib" SDC_FILE=$(HANDOFF_WORK)/cresset_tsch.views.sdc \
	  SPEF_FILE=$(HANDOFF_TOP)/cresset_tsch_$*.spef,flow/cresset_tsch/views.tcl,$(HANDOFF_WORK)/logs/cresset_tsch_$*_lib.log)

# Netlists of both levels, without and with power pins
$(HANDOFF_PORT)/tsch_port.v $(HANDOFF_PORT)/tsch_port.pg.v &: $(HANDOFF_PORT_BUILD)/6_final.odb flow/common/netlists.tcl
	$(call run-layout,OUT=$(HANDOFF_PORT_BUILD) NETLIST=$(HANDOFF_PORT)/tsch_port.v POWER_NETLIST=$(HANDOFF_PORT)/tsch_port.pg.v,flow/common/netlists.tcl,$(HANDOFF_WORK)/logs/tsch_port_netlists.log)

$(HANDOFF_TOP)/cresset_tsch.v $(HANDOFF_TOP)/cresset_tsch.pg.v &: $(HANDOFF_TOP_BUILD)/6_final.odb flow/common/netlists.tcl
	$(call run-layout,OUT=$(HANDOFF_TOP_BUILD) NETLIST=$(HANDOFF_TOP)/cresset_tsch.v POWER_NETLIST=$(HANDOFF_TOP)/cresset_tsch.pg.v,flow/common/netlists.tcl,$(HANDOFF_WORK)/logs/cresset_tsch_netlists.log)

# Each level's final DEF is written with its database
$(HANDOFF_PORT_BUILD)/6_final.def: $(HANDOFF_PORT_BUILD)/6_final.odb ;
$(HANDOFF_TOP_BUILD)/6_final.def: $(HANDOFF_TOP_BUILD)/6_final.odb ;

# Parasitics by the open extractor with the kit's rules, as sign-off runs it.
# The kit has one set of rules, so one extraction serves every corner.
HANDOFF_PORT_LEFS = $(TECH_LEF) $(CELL_LEFS)
HANDOFF_TOP_LEFS = $(TECH_LEF) $(CELL_LEFS) $(HANDOFF_MACRO_LEFS) $(HANDOFF_PORT)/tsch_port.lef

$(HANDOFF_WORK)/tsch_port.spef: $(HANDOFF_PORT_BUILD)/6_final.def flow/common/extract_spef.tcl
	$(call handoff-openroad,EXTRACT_LEFS="$(HANDOFF_PORT_LEFS)" EXTRACT_DEF=$< EXTRACT_SPEF=$@ \
	  EXTRACT_RULES=$(PLATFORM_DIR)/rcx_patterns.rules,flow/common/extract_spef.tcl,$(HANDOFF_WORK)/logs/tsch_port_spef.log)

$(HANDOFF_WORK)/cresset_tsch.spef: $(HANDOFF_TOP_BUILD)/6_final.def $(HANDOFF_PORT)/tsch_port.lef flow/common/extract_spef.tcl
	$(call handoff-openroad,EXTRACT_LEFS="$(HANDOFF_TOP_LEFS)" EXTRACT_DEF=$< EXTRACT_SPEF=$@ \
	  EXTRACT_RULES=$(PLATFORM_DIR)/rcx_patterns.rules,flow/common/extract_spef.tcl,$(HANDOFF_WORK)/logs/cresset_tsch_spef.log)

$(HANDOFF_PORT)/tsch_port_%.spef: $(HANDOFF_WORK)/tsch_port.spef
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_TOP)/cresset_tsch_%.spef: $(HANDOFF_WORK)/cresset_tsch.spef
	@mkdir -p $(dir $@)
	cp $< $@

# Constraints of each mode, resolved on the routed layout at SS and FF
# (flow/common/handoff_sdc.tcl)
$(HANDOFF_PORT)/tsch_port.%.sdc: sdc/tsch_port.%.sdc $(HANDOFF_PORT_BUILD)/6_final.def \
  $(HANDOFF_PORT)/tsch_port_SS.spef $(HANDOFF_PORT)/tsch_port_FF.spef flow/common/handoff_sdc.tcl
	$(call handoff-openroad,HANDOFF_LEFS="$(HANDOFF_PORT_LEFS)" HANDOFF_DEF=$(HANDOFF_PORT_BUILD)/6_final.def \
	  SLOW_LIBS="$(LIBS_SS)" FAST_LIBS="$(LIBS_FF)" \
	  SLOW_SPEF=$(HANDOFF_PORT)/tsch_port_SS.spef FAST_SPEF=$(HANDOFF_PORT)/tsch_port_FF.spef \
	  SDC_FILE=$< MODE=$* HANDOFF_SDC=$@,flow/common/handoff_sdc.tcl,$(HANDOFF_WORK)/logs/tsch_port_$*_sdc.log)

$(HANDOFF_TOP)/cresset_tsch.%.sdc: sdc/cresset_tsch.%.sdc $(HANDOFF_TOP_BUILD)/6_final.def $(HANDOFF_PORT)/tsch_port.lef \
  $(HANDOFF_PORT)/tsch_port_SS.lib $(HANDOFF_PORT)/tsch_port_FF.lib \
  $(HANDOFF_TOP)/cresset_tsch_SS.spef $(HANDOFF_TOP)/cresset_tsch_FF.spef flow/common/handoff_sdc.tcl
	$(call handoff-openroad,HANDOFF_LEFS="$(HANDOFF_TOP_LEFS)" HANDOFF_DEF=$(HANDOFF_TOP_BUILD)/6_final.def \
	  SLOW_LIBS="$(LIBS_SS) $(HANDOFF_MACRO_LIBS) $(HANDOFF_PORT)/tsch_port_SS.lib" \
	  FAST_LIBS="$(LIBS_FF) $(HANDOFF_MACRO_LIBS) $(HANDOFF_PORT)/tsch_port_FF.lib" \
	  SLOW_SPEF=$(HANDOFF_TOP)/cresset_tsch_SS.spef FAST_SPEF=$(HANDOFF_TOP)/cresset_tsch_FF.spef \
	  SDC_FILE=$< MODE=$* HANDOFF_SDC=$@,flow/common/handoff_sdc.tcl,$(HANDOFF_WORK)/logs/cresset_tsch_$*_sdc.log)

# Read-back
#
# Each level's views at each corner in a fresh session
# (scripts/handoff_readback.tcl), its power netlist linked against the
# cells' abstracts, and its GDS. Every warning fails a session
# (scripts/handoff_judge.py) except these:
#   STA-1212  the kit's Liberty has timing groups on output pins of a few
#             cells, which the timer skips
#   ORD-2011  (power netlist only) its session reads no Liberty, since
#             the macros' and the partition's views have no supply pins
HANDOFF_HARMLESS := STA-1212
HANDOFF_POWER_HARMLESS := ORD-2011
HANDOFF_UNANNOTATED := 0
HANDOFF_READBACK := $(HANDOFF_WORK)/readback

# $(call handoff-readback,SETTINGS,SCRIPT,LOG,MORE HARMLESS IDS)
handoff-readback = rm -f $(HANDOFF_DIR)/MANIFEST.txt && mkdir -p $(dir $3) && { env $1 openroad -threads $(THREADS) -no_splash -no_init -exit $2 > $3 2>&1; \
  $(PYTHON) scripts/handoff_judge.py $3 --status $$? $(foreach id,$(HANDOFF_HARMLESS) $4,--harmless $(id)); }

# $(call handoff-level,LEVEL,FOLDER,CORNER,LEFS,LIBS)
handoff-level = RB_TOP=$1 RB_CORNER=$3 RB_LEFS="$4" RB_LIBS="$5" RB_NETLIST=$2/$1.v RB_LEF=$2/$1.lef \
  RB_LIB=$2/$1_$3.lib RB_SPEF=$2/$1_$3.spef RB_UNANNOTATED=$(HANDOFF_UNANNOTATED) \
  RB_SDCS="$(foreach mode,$(HANDOFF_MODES),$(mode)=$2/$1.$(mode).sdc)"

# Each step leaves its log, and a stamp once it has passed. The manifest
# goes first, and is written again only when every step has passed.
$(HANDOFF_READBACK)/tsch_port_%.pass: $(call handoff-files,$(HANDOFF_PORT),tsch_port) scripts/handoff_readback.tcl scripts/handoff_judge.py
	$(call handoff-readback,$(call handoff-level,tsch_port,$(HANDOFF_PORT),$*,$(HANDOFF_PORT_LEFS),$(LIBS_$*)),scripts/handoff_readback.tcl,$(@:.pass=.log))
	@touch $@

$(HANDOFF_READBACK)/cresset_tsch_%.pass: $(HANDOFF_FILES) scripts/handoff_readback.tcl scripts/handoff_judge.py
	$(call handoff-readback,$(call handoff-level,cresset_tsch,$(HANDOFF_TOP),$*,$(HANDOFF_TOP_LEFS),$(LIBS_$*) $(HANDOFF_MACRO_LIBS) $(HANDOFF_PORT)/tsch_port_$*.lib),scripts/handoff_readback.tcl,$(@:.pass=.log))
	@touch $@

$(HANDOFF_READBACK)/tsch_port_power.pass: $(HANDOFF_PORT)/tsch_port.pg.v scripts/handoff_power.tcl scripts/handoff_judge.py
	$(call handoff-readback,RB_TOP=tsch_port RB_LEFS="$(HANDOFF_PORT_LEFS)" RB_NETLIST=$<,scripts/handoff_power.tcl,$(@:.pass=.log),$(HANDOFF_POWER_HARMLESS))
	@touch $@

$(HANDOFF_READBACK)/cresset_tsch_power.pass: $(HANDOFF_TOP)/cresset_tsch.pg.v $(HANDOFF_PORT)/tsch_port.lef scripts/handoff_power.tcl scripts/handoff_judge.py
	$(call handoff-readback,RB_TOP=cresset_tsch RB_LEFS="$(HANDOFF_TOP_LEFS)" RB_NETLIST=$<,scripts/handoff_power.tcl,$(@:.pass=.log),$(HANDOFF_POWER_HARMLESS))
	@touch $@

# $(call handoff-gds,LEVEL,FOLDER,MORE OPTIONS,LOG)
handoff-gds = rm -f $(HANDOFF_DIR)/MANIFEST.txt && mkdir -p $(dir $4) && { $(PYTHON_EXE) scripts/handoff_gds.py --gds $2/$1.gds --lef $2/$1.lef --netlist $2/$1.v \
  --top $1 $3 > $4 2>&1 || { cat $4; exit 1; }; } && tail -1 $4

$(HANDOFF_READBACK)/tsch_port_gds.pass: $(addprefix $(HANDOFF_PORT)/tsch_port,.gds .lef .v) scripts/handoff_gds.py
	$(call handoff-gds,tsch_port,$(HANDOFF_PORT),,$(@:.pass=.log))
	@touch $@

$(HANDOFF_READBACK)/cresset_tsch_gds.pass: $(addprefix $(HANDOFF_TOP)/cresset_tsch,.gds .lef .v) scripts/handoff_gds.py
	$(call handoff-gds,cresset_tsch,$(HANDOFF_TOP),--block tsch_port --black-box 'fakeram*',$(@:.pass=.log))
	@touch $@

HANDOFF_READBACK_STAMPS := $(foreach level,tsch_port cresset_tsch, \
  $(foreach step,$(HANDOFF_CORNERS) power gds,$(HANDOFF_READBACK)/$(level)_$(step).pass))

handoff-readback: $(HANDOFF_READBACK_STAMPS)

# Manifest: every file with its size and checksum, the commit and whether
# the checkout had changes, and the layouts it was taken from
handoff-manifest: handoff-readback
	$(PYTHON) scripts/handoff_manifest.py --out $(HANDOFF_DIR)/MANIFEST.txt \
	  --source tsch_port=$(HANDOFF_PORT_BUILD)/6_final.def --source cresset_tsch=$(HANDOFF_TOP_BUILD)/6_final.def \
	  $(HANDOFF_FILES)

# The read-back must fail on a level whose SDC names a port that it lacks
HANDOFF_BAD := $(OWN_CASES)/handoff_bad

handoff-bad:
	$(call own-expect-failure,handoff,$(call handoff-readback,RB_TOP=handoff_bad RB_CORNER=SS RB_LEFS="$(TECH_LEF) $(CELL_LEFS)" \
	  RB_LIBS="$(LIBS_SS)" RB_NETLIST=$(HANDOFF_BAD).v RB_LEF=$(HANDOFF_BAD).lef RB_LIB=$(HANDOFF_BAD)_SS.lib \
	  RB_SPEF=$(HANDOFF_BAD).spef RB_UNANNOTATED=0 RB_SDCS=func=$(HANDOFF_BAD).sdc,scripts/handoff_readback.tcl,$(OWN_DIR)/bad/handoff/readback.log),status_busy)

handoff-clean:
	rm -rf $(HANDOFF_DIR)

# Trunk report of the released layouts
#
# Clock arrivals at SS and FF on the hand-off netlists and SPEF, in two
# sessions a corner: the top with the partitions' Liberty views, which gives
# the arrival at each partition pin as the chip sees it, and both levels flat
# for the registers inside the partitions. Only arrivals are read, so the
# sessions skip the slack search.
TRUNK_DIR := $(OWN_DIR)/trunk
TRUNK_CORNERS := SS FF
TRUNK_REPORTS := $(foreach corner,$(TRUNK_CORNERS),$(TRUNK_DIR)/flat_$(corner).rpt $(TRUNK_DIR)/views_$(corner).rpt)

.PHONY: trunk-report

$(TRUNK_DIR)/flat_%.rpt: $(HANDOFF_TOP)/cresset_tsch.v $(HANDOFF_PORT)/tsch_port.v $(HANDOFF_TOP)/cresset_tsch_%.spef \
  $(HANDOFF_PORT)/tsch_port_%.spef $(TOP_SDC_FUNC) scripts/own_sta.tcl $(call own-seq-libs,SS) $(call own-seq-libs,FF)
	$(call own-sta,$@,$(call own-libs,$*),$(HANDOFF_TOP)/cresset_tsch.v $(HANDOFF_PORT)/tsch_port.v,cresset_tsch,top=$(HANDOFF_TOP)/cresset_tsch_$*.spef @tsch_port=$(HANDOFF_PORT)/tsch_port_$*.spef,$(TOP_SDC_FUNC),func,$*,1,,OWN_SLACKS=0)

$(TRUNK_DIR)/views_%.rpt: $(HANDOFF_TOP)/cresset_tsch.v $(HANDOFF_PORT)/tsch_port_%.lib $(HANDOFF_TOP)/cresset_tsch_%.spef \
  $(TOP_SDC_FUNC) scripts/own_sta.tcl $(call own-seq-libs,SS) $(call own-seq-libs,FF)
	$(call own-sta,$@,$(call own-libs,$*) $(HANDOFF_PORT)/tsch_port_$*.lib,$(HANDOFF_TOP)/cresset_tsch.v,cresset_tsch,top=$(HANDOFF_TOP)/cresset_tsch_$*.spef,$(TOP_SDC_FUNC),func,$*,1,,OWN_SLACKS=0 OWN_BLOCKS=tsch_port)

trunk-report: $(TRUNK_REPORTS)
	$(OWN_PY)/trunk_report.py --netlist $(HANDOFF_TOP)/cresset_tsch.v --netlist $(HANDOFF_PORT)/tsch_port.v --top cresset_tsch \
	  $(foreach corner,$(TRUNK_CORNERS),--flat $(corner)=$(TRUNK_DIR)/flat_$(corner).rpt --views $(corner)=$(TRUNK_DIR)/views_$(corner).rpt) \
	  --clock core_clk --port-clock port_clk $(OWN_TRUNK_LIMITS) \
	  --note "Layouts: $(HANDOFF_TOP_BUILD)/6_final.def and $(HANDOFF_PORT_BUILD)/6_final.def" \
	  --figures $(OWN_DIR)/trunk_report.txt
