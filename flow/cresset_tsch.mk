# cresset_tsch top: synthesis through placement and placed timing

TOP_BUILD := $(BUILD)/cresset_tsch
TOP_SDC_FUNC := sdc/cresset_tsch.func.sdc
TOP_SDC_SHIFT := sdc/cresset_tsch.shift.sdc
TOP_NETLIST := $(TOP_BUILD)/synth/cresset_tsch.v
TOP_IMAGE := doc/images/cresset_tsch_placed.png

# Partition views, as the partition's flow writes them. The stages below
# need them only to exist; their content is part of each stage's key.
TOP_PORT_LEF ?= $(BUILD)/tsch_port/views/tsch_port.lef
TOP_PORT_LIB ?= $(BUILD)/tsch_port/views/tsch_port_SS.lib

TOP_MACRO_LEFS := $(ASAP7_LEF_DIR)/fakeram_256x64.lef $(ASAP7_LEF_DIR)/fakeram7_256x32.lef
TOP_MACRO_LIBS := $(ASAP7_LIB_DIR)/fakeram_256x64.lib $(ASAP7_LIB_DIR)/fakeram7_256x32.lib

# Floorplan rules that the placed top is held to
TOP_PIN_SIDES := top=p0_,p1_,p2_,p3_ bottom=p4_,p5_,p6_,p7_ left=core_,ring_,status_,scan_
TOP_MAX_CHANNEL := 12

# Layout settings, by stage
TOP_FLOORPLAN_SETTINGS := \
  CORE_MARGIN=1.08 \
  PORT_CHANNEL=10 \
  MAX_CHANNEL=$(TOP_MAX_CHANNEL) \
  EDGE_STRIP=5.4 \
  SIDE_MARGIN=4 \
  LOGIC_ROWS=20 \
  PIN_CHANNEL=10 \
  END_LOGIC=30 \
  TAP_CELL_NAME=TAPCELL_ASAP7_75t_R \
  TAP_DISTANCE=25

TOP_PDN_SETTINGS :=

TOP_SCAN_SETTINGS := \
  SCAN_ENABLE=scan_en \
  SCAN_KEEP_PLAIN=u_*_reset_sync.*

TOP_MIN_LAYER := M2
TOP_MAX_LAYER := M7
TOP_SCAN_CHAINS := core_clk:0,1,2,3,4 ring_clk:5
TOP_PLACE_SETTINGS := \
  MIN_ROUTING_LAYER=$(TOP_MIN_LAYER) \
  MAX_ROUTING_LAYER=$(TOP_MAX_LAYER) \
  PLACE_DENSITY=0.65 \
  SCAN_CHAINS="$(TOP_SCAN_CHAINS)" \
  SCAN_SYNC_FIRST_STAGE=*.meta*


TOP_ENV = \
  PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
  MACRO_LEFS="$(TOP_MACRO_LEFS) $(TOP_PORT_LEF)" MACRO_LIBS="$(TOP_MACRO_LIBS) $(TOP_PORT_LIB)" \
  LIB_FILES="$(LIBS_SS)" DONT_USE_CELLS="$(DONT_USE_CELLS)" \
  FLOW_COMMON=flow/common OUT=$(TOP_BUILD) SDC_FILE=$(TOP_SDC_FUNC) \
  $(TOP_FLOORPLAN_SETTINGS) $(TOP_PDN_SETTINGS) $(TOP_SCAN_SETTINGS) $(TOP_PLACE_SETTINGS)

.PHONY: place-top cresset_tsch-synth cresset_tsch-floorplan cresset_tsch-pdn cresset_tsch-scan \
  cresset_tsch-place cresset_tsch-early cresset_tsch-check cresset_tsch-image cresset_tsch-clean

place-top: cresset_tsch-early cresset_tsch-check cresset_tsch-image

# Synthesis, with the partition as a black box
cresset_tsch-synth: $(TOP_NETLIST)

$(TOP_BUILD)/keys/synth: FORCE
	$(call stage-key,$@,$(RTL_FILES) $(TOP_SDC_FUNC) tools/synth.tcl,$(LIBS_SS) $(TOP_MACRO_LIBS) $(DONT_USE_CELLS) $(CLOCK_GATE_CELL))

$(TOP_NETLIST): SYNTH_MACRO_LIBS = $(TOP_MACRO_LIBS)
$(TOP_NETLIST): $(TOP_BUILD)/keys/synth
	$(call run-synth,cresset_tsch,$(RTL_FILES),tsch_port,$(TOP_SDC_FUNC),$(TOP_BUILD)/synth)

# Floorplan: outline, partitions, macros, pins and taps
cresset_tsch-floorplan: $(TOP_BUILD)/1_floorplan.odb

$(TOP_BUILD)/keys/floorplan: $(TOP_NETLIST) FORCE | $(TOP_PORT_LEF) $(TOP_PORT_LIB)
	$(call stage-key,$@,$(TOP_NETLIST) $(TOP_SDC_FUNC) $(TOP_PORT_LEF) flow/cresset_tsch/floorplan.tcl flow/cresset_tsch/read.tcl,$(TOP_FLOORPLAN_SETTINGS) $(CELL_LEFS) $(LIBS_SS))

$(TOP_BUILD)/1_floorplan.odb: $(TOP_BUILD)/keys/floorplan
	$(call run-layout,$(TOP_ENV) NETLIST=$(TOP_NETLIST),flow/cresset_tsch/floorplan.tcl,$(TOP_BUILD)/logs/1_floorplan.log)

# Power grid
cresset_tsch-pdn: $(TOP_BUILD)/2_pdn.odb

$(TOP_BUILD)/keys/pdn: $(TOP_BUILD)/1_floorplan.odb FORCE
	$(call stage-key,$@,$(TOP_BUILD)/1_floorplan.odb flow/cresset_tsch/pdn.tcl $(wildcard flow/common/checks.tcl),$(TOP_PDN_SETTINGS))

$(TOP_BUILD)/2_pdn.odb: $(TOP_BUILD)/keys/pdn
	$(call run-layout,$(TOP_ENV),flow/cresset_tsch/pdn.tcl,$(TOP_BUILD)/logs/2_pdn.log)

# Scan flop swap
cresset_tsch-scan: $(TOP_BUILD)/3_scan.odb

$(TOP_BUILD)/keys/scan: $(TOP_BUILD)/2_pdn.odb FORCE
	$(call stage-key,$@,$(TOP_BUILD)/2_pdn.odb flow/cresset_tsch/scan.tcl $(wildcard flow/common/scan.tcl),$(TOP_SCAN_SETTINGS))

$(TOP_BUILD)/3_scan.odb: $(TOP_BUILD)/keys/scan
	$(call run-layout,$(TOP_ENV),flow/cresset_tsch/scan.tcl,$(TOP_BUILD)/logs/3_scan.log)

# Placement and chain stitching
cresset_tsch-place: $(TOP_BUILD)/4_place.odb

$(TOP_BUILD)/keys/place: $(TOP_BUILD)/3_scan.odb FORCE
	$(call stage-key,$@,$(TOP_BUILD)/3_scan.odb $(TOP_SDC_FUNC) $(TOP_PORT_LIB) flow/cresset_tsch/place.tcl flow/cresset_tsch/read.tcl $(wildcard flow/common/scan.tcl),$(TOP_PLACE_SETTINGS))

$(TOP_BUILD)/4_place.odb: $(TOP_BUILD)/keys/place
	$(call run-layout,$(TOP_ENV),flow/cresset_tsch/place.tcl,$(TOP_BUILD)/logs/4_place.log)

# Placed timing at SS, partitions by their placed Liberty view
cresset_tsch-early: $(TOP_BUILD)/reports/place_func.summary.txt

$(TOP_BUILD)/reports/place_func.summary.txt: $(TOP_BUILD)/4_place.odb $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT) \
  flow/cresset_tsch/early.tcl flow/cresset_tsch/read.tcl
	$(call run-layout,$(TOP_ENV) MODE=shift SHIFT_SDC_FILE=$(TOP_SDC_SHIFT),flow/cresset_tsch/early.tcl,$(TOP_BUILD)/logs/5_early_shift.log)
	$(call run-layout,$(TOP_ENV) MODE=func,flow/cresset_tsch/early.tcl,$(TOP_BUILD)/logs/5_early_func.log)
	@cat $(TOP_BUILD)/reports/place_func.summary.txt $(TOP_BUILD)/reports/place_shift.summary.txt $(TOP_BUILD)/reports/place_design.txt

# Partition rows, channels, macro orientations, pin sides, layers and chains
cresset_tsch-check: $(TOP_BUILD)/4_place.odb
	$(PYTHON) scripts/check_floorplan.py $(TOP_BUILD)/4_place.def \
	  $(foreach lef,$(CELL_LEFS) $(TOP_MACRO_LEFS) $(TOP_PORT_LEF),--lef $(lef)) \
	  --sides "$(TOP_PIN_SIDES)" --min-layer $(TOP_MIN_LAYER) --max-layer $(TOP_MAX_LAYER) \
	  --limits signoff/cresset_tsch.limits.toml --chains "$(TOP_SCAN_CHAINS)" \
	  --macro-orient "fakeram*=N,FN" --partition tsch_port --max-channel $(TOP_MAX_CHANNEL)

# Picture of the placed top
cresset_tsch-image: $(TOP_IMAGE)

$(TOP_IMAGE): $(TOP_BUILD)/4_place.odb flow/cresset_tsch/image.tcl
	@mkdir -p $(dir $@)
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(TOP_MACRO_LEFS) $(TOP_PORT_LEF)" \
	  DEF_FILE=$(TOP_BUILD)/4_place.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(THREADS) -no_splash -exit flow/cresset_tsch/image.tcl \
	  > $(TOP_BUILD)/logs/image.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/image.log; exit 1; }

cresset_tsch-clean:
	rm -rf $(TOP_BUILD)/synth $(TOP_BUILD)/keys $(TOP_BUILD)/logs $(TOP_BUILD)/reports $(TOP_BUILD)/*.odb $(TOP_BUILD)/*.def
