# cresset_tsch top: synthesis to GDS

TOP_BUILD := $(BUILD)/cresset_tsch
TOP_SDC_FUNC := sdc/cresset_tsch.func.sdc
TOP_SDC_SHIFT := sdc/cresset_tsch.shift.sdc
TOP_NETLIST := $(TOP_BUILD)/synth/cresset_tsch.v
TOP_IMAGE := doc/images/cresset_tsch_placed.png

# Partition views, as the partition's flow writes them. The stages below
# need them only to exist; their content is part of each stage's key.
TOP_PORT_LEF ?= $(BUILD)/tsch_port/views/tsch_port.lef
TOP_PORT_LIB ?= $(BUILD)/tsch_port/views/tsch_port_SS.lib
TOP_PORT_LIB_FF ?= $(BUILD)/tsch_port/views/tsch_port_FF.lib
TOP_PORT_GDS ?= $(BUILD)/tsch_port/6_final.gds

TOP_MACRO_LEFS := $(ASAP7_LEF_DIR)/fakeram_256x64.lef $(ASAP7_LEF_DIR)/fakeram7_256x32.lef
TOP_MACRO_LIBS := $(ASAP7_LIB_DIR)/fakeram_256x64.lib $(ASAP7_LIB_DIR)/fakeram7_256x32.lib

# Floorplan rules that the placed top is held to
TOP_PIN_SIDES := top=p0_,p1_,p2_,p3_ bottom=p4_,p5_,p6_,p7_ left=core_,ring_,status_,scan_
TOP_MAX_CHANNEL := 12

# Layout settings, by stage
TOP_FLOORPLAN_SETTINGS := \
  CORE_MARGIN=1.08 \
  ROUTER_RULES=$(ROUTER_RULES) \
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

# Clock trees: the core_clk trunk of a root buffer and one level-2 buffer
# per branch, LVT buffers below the taps, wires estimated on M5. The skew
# bound of 20 ps keeps the builder from spending skew on data paths, and the
# larger buffers keep the scheduler's tree, which sets the target, shallow.
# The leaves aim at 48 ps (CTS_MAX_SINK_SLEW less a fifth) at SS. With
# CTS_MAX_SLEW alone, a leaf of 29 registers spread over 46 um reached 77 ps
# at SS before routing and 68.9 ps at TT routed, against sign-off's 60 ps.
TOP_CTS_SETTINGS := \
  CTS_WIRE_LAYER=M5 \
  TRUNK_ROOT_BUFFER=BUFx24_ASAP7_75t_L \
  TRUNK_ROOT_OFFSET=3 \
  TRUNK_ROOTS=3 \
  TRUNK_MIN_LAYER=M6 \
  TRUNK_WIDTH=0.16 \
  TRUNK_SPACING=0.064 \
  TRUNK_BRANCH_BUFFER=BUFx12f_ASAP7_75t_L \
  PARTITION_BRANCH_BUFFER=BUFx16f_ASAP7_75t_L \
  CTS_BUFFERS="BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L" \
  CTS_ROOT_BUFFER=BUFx24_ASAP7_75t_L \
  CTS_MAX_SKEW=20 \
  CTS_MAX_SLEW=60 \
  CTS_MAX_SINK_SLEW=60 \
  MEMORY_CLOCK_BUFFER=BUFx4_ASAP7_75t_L \
  PARTITION_LATENCY=$(PORT_CORE_LATENCY) \
  PAD_BUFFER=BUFx4_ASAP7_75t_L \
  PAD_TOLERANCE=10 \
  PARTITION_GATE_CELL=ICGx2_ASAP7_75t_L \
  SETUP_MARGIN=0 \
  HOLD_MARGIN=6

# ECO: up to six rounds of repair and rerouting on the extracted wires,
# setup aimed 25 ps past zero, since rerouting the repaired nets took back
# up to 28 ps, and the resets 280 ps in the first four, the scan inputs padded
# to 100 ps of hold and the ring_clk crossings into core_clk to 20 ps. The
# scan inputs count from the mean arrival of scan_clk, which the flat run
# takes over the partitions' registers too: 85 ps earlier at FF than the top
# sees through the views, so pads to 80 ps here still missed by 9.6 ps flat.
# Those pads are the kit's delay cells, each given with its delay in ps at
# FF, the corner where hold binds. Partition pins are delayed to the
# scheduler tree's registers less the partition's latency, in steps of one
# PAD_BUFFER behind the gates, 24.5 ps at SS as routed in cause-4.
TOP_ECO_SETTINGS := \
  ECO_ROUNDS=6 \
  ECO_SETUP_MARGIN=25 \
  RESET_MARGIN=280 \
  SCAN_INPUT_HOLD=100 \
  CROSSING_HOLD=20 \
  PARTITION_PAD_STEP=24 \
  HOLD_PAD_CELLS="HB1xp67_ASAP7_75t_R:12 HB2xp67_ASAP7_75t_R:18 HB3xp67_ASAP7_75t_R:25 HB4xp67_ASAP7_75t_R:32"

# Closing: up to three steps, setup aimed 10 ps past zero at SS, since
# threshold swaps move no wire; sign-off read mend-1's setup 5 ps better
# than the flow.
TOP_CLOSE_SETTINGS := \
  CLOSE_STEPS=3 \
  CLOSE_SETUP_MARGIN=10

# Routing: clock trees from M4 up, trunk and branches on M6 and M7, the
# partition branches matched to 5 um. Hold repair on the routes and in the
# ECO alone may use the kit's delay cells, as in the partition: at FF an
# HB4xp67 gives 35 ps for the area of a BUFx4, which gives 15 ps in place.
TOP_ROUTE_SETTINGS := \
  MIN_CLOCK_LAYER=M4 \
  ROUTING_ADJUSTMENT=0 \
  BRANCH_MATCH=5 \
  HOLD_CELLS="HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R"

TOP_FILL_CELLS := $(foreach vt,$(ASAP7_VTS),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
TOP_GDS_CELLS := $(foreach vt,$(ASAP7_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

TOP_ENV = \
  PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
  MACRO_LEFS="$(TOP_MACRO_LEFS) $(TOP_PORT_LEF)" MACRO_LIBS="$(TOP_MACRO_LIBS) $(TOP_PORT_LIB)" \
  LIB_FILES="$(LIBS_SS)" DONT_USE_CELLS="$(DONT_USE_CELLS)" \
  FAST_LIB_FILES="$(LIBS_FF)" FAST_MACRO_LIBS="$(TOP_MACRO_LIBS) $(TOP_PORT_LIB_FF)" \
  FLOW_COMMON=flow/common OUT=$(TOP_BUILD) SDC_FILE=$(TOP_SDC_FUNC) SHIFT_SDC_FILE=$(TOP_SDC_SHIFT) THREADS=$(THREADS) \
  $(TOP_FLOORPLAN_SETTINGS) $(TOP_PDN_SETTINGS) $(TOP_SCAN_SETTINGS) $(TOP_PLACE_SETTINGS) \
  $(TOP_CTS_SETTINGS) $(TOP_ROUTE_SETTINGS) $(TOP_ECO_SETTINGS)

.PHONY: place-top cresset_tsch-synth cresset_tsch-floorplan cresset_tsch-pdn cresset_tsch-scan \
  cresset_tsch-place cresset_tsch-early cresset_tsch-check cresset_tsch-image cresset_tsch-clean \
  gds-top cresset_tsch-cts cresset_tsch-grt cresset_tsch-detail-route cresset_tsch-eco cresset_tsch-close cresset_tsch-final \
  cresset_tsch-route cresset_tsch-gds cresset_tsch-routed-image cresset_tsch-area cresset_tsch-hold-ends cresset_tsch-hold-ends-bad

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

$(TOP_BUILD)/keys/floorplan: $(TOP_NETLIST) FORCE
	$(call stage-key,$@,$(TOP_NETLIST) $(TOP_SDC_FUNC) $(TOP_PORT_LEF) flow/cresset_tsch/floorplan.tcl flow/cresset_tsch/read.tcl tools/layout_hooks.tcl $(ROUTER_RULES),$(TOP_FLOORPLAN_SETTINGS) $(CELL_LEFS) $(LIBS_SS))

$(TOP_BUILD)/1_floorplan.odb: $(TOP_BUILD)/keys/floorplan
	$(call run-layout,$(TOP_ENV) NETLIST=$(TOP_NETLIST),flow/cresset_tsch/floorplan.tcl,$(TOP_BUILD)/logs/1_floorplan.log)

# Power grid
cresset_tsch-pdn: $(TOP_BUILD)/2_pdn.odb

$(TOP_BUILD)/keys/pdn: $(TOP_BUILD)/1_floorplan.odb FORCE
	$(call stage-key,$@,$(TOP_BUILD)/1_floorplan.odb flow/cresset_tsch/pdn.tcl flow/common/checks.tcl,$(TOP_PDN_SETTINGS))

$(TOP_BUILD)/2_pdn.odb: $(TOP_BUILD)/keys/pdn
	$(call run-layout,$(TOP_ENV),flow/cresset_tsch/pdn.tcl,$(TOP_BUILD)/logs/2_pdn.log)

# Scan flop swap
cresset_tsch-scan: $(TOP_BUILD)/3_scan.odb

$(TOP_BUILD)/keys/scan: $(TOP_BUILD)/2_pdn.odb FORCE
	$(call stage-key,$@,$(TOP_BUILD)/2_pdn.odb flow/cresset_tsch/scan.tcl flow/common/scan.tcl flow/common/checks.tcl,$(TOP_SCAN_SETTINGS))

$(TOP_BUILD)/3_scan.odb: $(TOP_BUILD)/keys/scan
	$(call run-layout,$(TOP_ENV),flow/cresset_tsch/scan.tcl,$(TOP_BUILD)/logs/3_scan.log)

# Placement and chain stitching
cresset_tsch-place: $(TOP_BUILD)/4_place.odb

$(TOP_BUILD)/keys/place: $(TOP_BUILD)/3_scan.odb FORCE
	$(call stage-key,$@,$(TOP_BUILD)/3_scan.odb $(TOP_SDC_FUNC) $(TOP_PORT_LIB) flow/cresset_tsch/place.tcl flow/cresset_tsch/read.tcl flow/common/scan.tcl flow/common/checks.tcl,$(TOP_PLACE_SETTINGS))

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

# Clock trees, then setup and hold repair in both modes at SS and FF
cresset_tsch-cts: $(TOP_BUILD)/5_cts.odb

# The partition's views are read, never made, from here on: they enter the
# keys by content only, so that make leaves the partition's own stages alone.
$(TOP_BUILD)/keys/cts: $(TOP_BUILD)/4_place.odb $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT) \
  flow/cresset_tsch/cts.tcl flow/cresset_tsch/cts_pad.tcl flow/cresset_tsch/repair.tcl flow/cresset_tsch/session.tcl \
  flow/common/checks.tcl tools/layout_hooks.tcl FORCE
	$(call stage-key,$@,$(filter-out FORCE,$^) $(TOP_PORT_LIB) $(TOP_PORT_LIB_FF),$(TOP_CTS_SETTINGS) $(LIBS_FF))

$(TOP_BUILD)/5_cts.odb: $(TOP_BUILD)/keys/cts
	$(call run-layout,$(TOP_ENV),flow/cresset_tsch/cts.tcl,$(TOP_BUILD)/logs/5_cts_tree.log)
	$(call run-layout,$(TOP_ENV),flow/cresset_tsch/cts_pad.tcl,$(TOP_BUILD)/logs/5_cts_pad.log)
	@grep "^padding:" $(TOP_BUILD)/logs/5_cts_pad.log
	$(call run-layout,$(TOP_ENV),flow/cresset_tsch/repair.tcl,$(TOP_BUILD)/logs/5_cts_repair.log)

# Global route and repair on the routes
cresset_tsch-grt: $(TOP_BUILD)/5_1_grt.odb

$(TOP_BUILD)/keys/grt: $(TOP_BUILD)/5_cts.odb flow/cresset_tsch/grt.tcl flow/cresset_tsch/session.tcl flow/common/checks.tcl tools/layout_hooks.tcl FORCE
	$(call stage-key,$@,$(filter-out FORCE,$^),$(TOP_CTS_SETTINGS) $(TOP_ROUTE_SETTINGS))

$(TOP_BUILD)/5_1_grt.odb: $(TOP_BUILD)/keys/grt
	$(call run-layout,$(TOP_ENV),flow/cresset_tsch/grt.tcl,$(TOP_BUILD)/logs/5_1_grt.log)

# Detailed route
cresset_tsch-detail-route: $(TOP_BUILD)/5_2_route.odb

$(TOP_BUILD)/keys/route: $(TOP_BUILD)/5_1_grt.odb flow/cresset_tsch/route.tcl flow/cresset_tsch/session.tcl flow/common/checks.tcl tools/layout_hooks.tcl FORCE
	$(call stage-key,$@,$(filter-out FORCE,$^),$(TOP_ROUTE_SETTINGS))

$(TOP_BUILD)/5_2_route.odb: $(TOP_BUILD)/keys/route
	$(call run-layout,$(TOP_ENV),flow/cresset_tsch/route.tcl,$(TOP_BUILD)/logs/5_2_route.log)
	@grep -E "violations" $(TOP_BUILD)/logs/5_2_route.log | tail -3 || true

# ECO on extracted wires: hold at SS and FF, router markers
cresset_tsch-eco: $(TOP_BUILD)/5_3_eco.odb

$(TOP_BUILD)/keys/eco: $(TOP_BUILD)/5_2_route.odb flow/cresset_tsch/eco.tcl flow/cresset_tsch/session.tcl flow/common/extract_spef.tcl flow/common/checks.tcl tools/layout_hooks.tcl FORCE
	$(call stage-key,$@,$(filter-out FORCE,$^),$(TOP_CTS_SETTINGS) $(TOP_ROUTE_SETTINGS) $(TOP_ECO_SETTINGS) $(LIBS_FF))

$(TOP_BUILD)/5_3_eco.odb: $(TOP_BUILD)/keys/eco
	$(call run-layout,$(TOP_ENV),flow/cresset_tsch/eco.tcl,$(TOP_BUILD)/logs/5_3_eco.log)
	@grep "^eco:" $(TOP_BUILD)/logs/5_3_eco.log

# Closing on the ECO's routes: setup by threshold swaps, hold at the ends
# that miss, limits
cresset_tsch-close: $(TOP_BUILD)/5_4_close.odb

$(TOP_BUILD)/keys/close: $(TOP_BUILD)/5_3_eco.odb flow/cresset_tsch/close.tcl flow/cresset_tsch/session.tcl flow/common/extract_spef.tcl flow/common/checks.tcl tools/layout_hooks.tcl FORCE
	$(call stage-key,$@,$(filter-out FORCE,$^),$(TOP_CTS_SETTINGS) $(TOP_ROUTE_SETTINGS) $(TOP_CLOSE_SETTINGS) $(LIBS_FF))

$(TOP_BUILD)/5_4_close.odb: $(TOP_BUILD)/keys/close
	$(call run-layout,$(TOP_ENV) $(TOP_CLOSE_SETTINGS),flow/cresset_tsch/close.tcl,$(TOP_BUILD)/logs/5_4_close.log)
	@grep "^close:" $(TOP_BUILD)/logs/5_4_close.log

# Fill and the final database
cresset_tsch-final: $(TOP_BUILD)/6_final.odb

$(TOP_BUILD)/keys/final: $(TOP_BUILD)/5_4_close.odb flow/cresset_tsch/final.tcl flow/common/checks.tcl FORCE
	$(call stage-key,$@,$(filter-out FORCE,$^),$(TOP_FILL_CELLS))

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/keys/final
	$(call run-layout,$(TOP_ENV) FILL_CELLS="$(TOP_FILL_CELLS)",flow/cresset_tsch/final.tcl,$(TOP_BUILD)/logs/6_final.log)
	@grep "^final:" $(TOP_BUILD)/logs/6_final.log

cresset_tsch-route: cresset_tsch-grt cresset_tsch-detail-route cresset_tsch-eco cresset_tsch-close cresset_tsch-final

# GDS: the final DEF streamed by KLayout, the kit's cells and the partition's
# GDS as instances, each copy in the orientation that the DEF gives it
cresset_tsch-gds: $(TOP_BUILD)/6_final.gds

$(TOP_BUILD)/keys/gds: $(TOP_BUILD)/6_final.odb flow/common/stream_gds_blocks.py FORCE
	$(call stage-key,$@,$(TOP_BUILD)/6_final.def flow/common/stream_gds_blocks.py $(TOP_PORT_GDS),$(TOP_GDS_CELLS) $(CELL_LEFS))

# The SRAMs have no layout in the kit and stay black boxes, as in sign-off.
$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/keys/gds
	$(PYTHON_EXE) flow/common/stream_gds_blocks.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS) $(TOP_PORT_LEF),--lef $(lef)) \
	  $(foreach gds,$(TOP_GDS_CELLS) $(TOP_PORT_GDS),--cells $(gds)) --black-box 'fakeram*' \
	  --top cresset_tsch --output $@ $(TOP_BUILD)/6_final.def > $(TOP_BUILD)/logs/6_gds.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/6_gds.log; exit 1; }
	@tail -2 $(TOP_BUILD)/logs/6_gds.log

gds-top: cresset_tsch-route cresset_tsch-gds cresset_tsch-routed-image

# Picture of the routed top, cut to 32 colors to stay small and stripped of
# its time stamps, so that a layout gives the same file in every run
TOP_ROUTED_IMAGE := doc/images/cresset_tsch_routed.png

cresset_tsch-routed-image: $(TOP_ROUTED_IMAGE)

$(TOP_ROUTED_IMAGE): $(TOP_BUILD)/6_final.odb flow/cresset_tsch/image_routed.tcl
	@mkdir -p $(dir $@) $(TOP_BUILD)/reports
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(TOP_MACRO_LEFS) $(TOP_PORT_LEF)" \
	  DEF_FILE=$(TOP_BUILD)/6_final.def LAYERS="M2 M3" IMAGE=$(abspath $(TOP_BUILD)/reports/routed_full.png) \
	  QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit flow/cresset_tsch/image_routed.tcl \
	  > $(TOP_BUILD)/logs/image_routed.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/image_routed.log; exit 1; }
	magick $(TOP_BUILD)/reports/routed_full.png -strip -colors 32 PNG8:$@

# Cell area by class, partitions and macros in rows of their own
cresset_tsch-area: $(TOP_BUILD)/6_final.odb
	$(PYTHON) scripts/area_classes.py $(foreach lef,$(CELL_LEFS) $(TOP_MACRO_LEFS) $(TOP_PORT_LEF),--lef $(lef)) \
	  --layout final=$(TOP_BUILD)/6_final.def --masters 4 | tee $(TOP_BUILD)/reports/area_classes.txt

# Hold cells by the pin that each one ends at
TOP_HOLD_ENDS = $(PYTHON) scripts/hold_ends.py $(foreach lef,$(CELL_LEFS),--lef $(lef))

cresset_tsch-hold-ends: $(TOP_BUILD)/6_final.odb
	$(TOP_HOLD_ENDS) --layout final=$(TOP_BUILD)/6_final.def | tee $(TOP_BUILD)/reports/hold_ends.txt

# The table must fail on a hold cell whose output goes nowhere
cresset_tsch-hold-ends-bad:
	@mkdir -p $(TOP_BUILD)/reports
	! $(TOP_HOLD_ENDS) --layout bad=tests/cases/hold_ends_bad.def 2> $(TOP_BUILD)/reports/hold_ends_bad.txt
	grep -q "FAIL .*hold7 (HB1xp67_ASAP7_75t_R) drives no net" $(TOP_BUILD)/reports/hold_ends_bad.txt
	@echo "hold_ends refused the unconnected hold cell of tests/cases/hold_ends_bad.def"
