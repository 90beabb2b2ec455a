# tsch_port partition: synthesis to GDS, views and equivalence

PORT_BUILD := $(BUILD)/tsch_port
PORT_SDC_FUNC := sdc/tsch_port.func.sdc
PORT_SDC_SHIFT := sdc/tsch_port.shift.sdc
PORT_NETLIST := $(PORT_BUILD)/synth/tsch_port.v
PORT_PLACED := $(PORT_BUILD)/4_place
PORT_VIEWS := $(PORT_BUILD)/views

# Layout settings, by stage
PORT_UTILIZATION := 58
PORT_TOP_LAYER := M6
PORT_SCAN_CHAINS := port_clk:0,1,2 core_clk+core_free_clk:3,4 ring_clk:5
PORT_SYNC_FIRST_STAGE := *.meta*
PORT_PIN_SIDES := top=rx_,tx_,port_clk,port_rst_n,scan_in,scan_out \
  bottom=ing_,egr_,crd_,core_clk,core_free_clk,core_rst_n,core_wake,scan_en \
  left=ring_in_,ring_clk,ring_rst_n \
  right=ring_out_

PORT_FLOORPLAN_SETTINGS := \
  DESIGN_NAME=tsch_port \
  CORE_WIDTH=134.946 \
  CORE_HEIGHT=68.040 \
  CORE_MARGIN=0.54 \
  ROUTER_RULES=$(ROUTER_RULES) \
  TAP_CELL_NAME=TAPCELL_ASAP7_75t_R \
  TAP_DISTANCE=25 \
  PIN_LAYER_HORIZONTAL=M4 \
  PIN_LAYER_VERTICAL=M5

PORT_PDN_SETTINGS := \
  PDN_PIN_LAYER=$(PORT_TOP_LAYER)

PORT_SCAN_SETTINGS := \
  SCAN_ENABLE=scan_en \
  SCAN_KEEP_PLAIN=u_*_reset_sync.*

# Port buffers are the smallest buffer. scan_en is buffered in groups of
# loads by location, each group's cell about 200 ps of slew at SS with its
# 96 pins and wire, against the library's limit of 320 ps.
PORT_PLACE_SETTINGS := \
  MIN_ROUTING_LAYER=M2 \
  MAX_ROUTING_LAYER=$(PORT_TOP_LAYER) \
  PLACE_DENSITY=0.66 \
  SCAN_CHAINS="$(PORT_SCAN_CHAINS)" \
  SCAN_SYNC_FIRST_STAGE=$(PORT_SYNC_FIRST_STAGE) \
  PORT_BUFFER=BUFx2_ASAP7_75t_R \
  SCAN_ENABLE_CELL=BUFx8_ASAP7_75t_R \
  SCAN_ENABLE_LOADS=96

# Clock trees: LVT buffers, wires estimated on M5. The skew bound leaves
# room under the 80 ps target for routing. The registers behind each core
# clock pin get delay buffers up to a mean arrival of PORT_CORE_LATENCY after
# the pins, which centres them in the block's window. port_clk and ring_clk
# keep the tree's own latency. Hold repair alone may use the kit's delay
# cells, which the fractional-drive pattern of DONT_USE_CELLS bars: at SS an
# HB4xp67 gives about twice the delay of a BUFx2 for its area.
#
# The DC clock gates (0.70 um2 against 0.29 for an ICGx3) are kept from every
# stage after placement. The tree builder took them for 290 of the 16-bit
# gates, where x3 to x5 meet the same slew.
PORT_CORE_LATENCY ?= 170
PORT_CTS_SETTINGS := \
  CTS_WIRE_LAYER=M5 \
  CTS_BUFFERS="BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L" \
  CTS_ROOT_BUFFER=BUFx16f_ASAP7_75t_L \
  CTS_GATE_DONT_USE="ICGx*DC_ASAP7*" \
  CTS_MAX_SKEW=50 \
  CTS_MAX_SLEW=60 \
  CTS_ROOT_DELAY=BUFx4f_ASAP7_75t_L \
  CTS_ROOT_TOLERANCE=4 \
  CORE_LATENCY=$(PORT_CORE_LATENCY) \
  SETUP_MARGIN=0 \
  HOLD_CELLS="HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R" \
  HOLD_MARGIN=6

# Routing: clock trunks from M4 up, the platform's global-route derating
PORT_ROUTE_SETTINGS := \
  MIN_CLOCK_LAYER=M4 \
  ROUTING_ADJUSTMENT=0.25

# ECO: hold is repaired again, up to this target, once the routed wires take
# it under. Sign-off read hold 2 ps below the ECO's extraction in
# port-route-15 (4.0 against 6.2 ps), and the flat run at the top reads a
# few ps less again.
PORT_ECO_SETTINGS := \
  ECO_HOLD_TARGET=8 \
  CORE_PIN_WINDOW=20 \
  WINDOW_PAD_CELL=HB1xp67_ASAP7_75t_R \
  WINDOW_PAD_STEP=10

PORT_FILL_CELLS := $(foreach vt,$(ASAP7_VTS),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
PORT_GDS_CELLS := $(foreach vt,$(ASAP7_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PYTHON_EXE ?= python3

PORT_ENV = \
  PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
  LIB_FILES="$(LIBS_SS)" FAST_LIB_FILES="$(LIBS_FF)" DONT_USE_CELLS="$(DONT_USE_CELLS)" \
  FLOW_COMMON=flow/common FLOW_DIR=flow/tsch_port OUT=$(PORT_BUILD) \
  $(PORT_FLOORPLAN_SETTINGS) $(PORT_PDN_SETTINGS) $(PORT_SCAN_SETTINGS) $(PORT_PLACE_SETTINGS) \
  $(PORT_CTS_SETTINGS) $(PORT_ROUTE_SETTINGS) $(PORT_ECO_SETTINGS) \
  SDC_FILE=$(PORT_SDC_FUNC) SHIFT_SDC_FILE=$(PORT_SDC_SHIFT)

PORT_RTL := $(RTL_FILES)

.PHONY: place-port gds-port tsch_port-synth tsch_port-floorplan tsch_port-pdn tsch_port-scan \
  tsch_port-place tsch_port-cts tsch_port-grt tsch_port-detail-route tsch_port-eco tsch_port-downsize tsch_port-route \
  tsch_port-gds tsch_port-views tsch_port-final-views tsch_port-image tsch_port-routed-image \
  tsch_port-hold-report tsch_port-area tsch_port-area-bad tsch_port-early tsch_port-equivalence tsch_port-check-floorplan tsch_port-check-floorplan-bad tsch_port-clean

place-port: tsch_port-place tsch_port-views tsch_port-image

# Synthesis
#
# A clock gate takes at most 16 registers. Left to itself, synthesis split
# the enables into about 1,250 gates of 8 bits, which the tree stage then
# sized up. At 16 bits half as many gates of x3 and x4 drive their registers
# alone, and at 24 bits the tree builder put buffers behind them.
PORT_GATE_MAX_BITS := 16

tsch_port-synth: $(PORT_NETLIST)

$(PORT_BUILD)/keys/synth: $(PORT_RTL) $(PORT_SDC_FUNC) tools/synth.tcl tools/tools.mk FORCE
	$(call stage-key,$@,$(PORT_RTL) $(PORT_SDC_FUNC) tools/synth.tcl tools/clock_root.py,$(LIBS_SS) $(DONT_USE_CELLS) $(CLOCK_GATE_CELL) $(CLOCK_GATE_MIN_BITS) $(PORT_GATE_MAX_BITS))

$(PORT_NETLIST): CLOCK_GATE_MAX_BITS = $(PORT_GATE_MAX_BITS)
$(PORT_NETLIST): $(PORT_BUILD)/keys/synth
	$(call run-synth-root,tsch_port,$(PORT_RTL),$(PORT_SDC_FUNC),$(PORT_BUILD)/synth)
	$(call run-counts,tsch_port,$(PORT_NETLIST),$(PORT_BUILD)/synth/cell_counts.txt)

# Floorplan
tsch_port-floorplan: $(PORT_BUILD)/1_floorplan.odb

$(PORT_BUILD)/keys/floorplan: $(PORT_NETLIST) $(PORT_SDC_FUNC) $(PORT_SDC_SHIFT) flow/tsch_port/floorplan.tcl \
  flow/common/checks.tcl flow/common/check_sdc.tcl flow/common/scan.tcl tools/strict.tcl \
  tools/layout_hooks.tcl $(ROUTER_RULES) FORCE
	$(call stage-key,$@,$(filter-out FORCE,$^),$(PORT_FLOORPLAN_SETTINGS) $(CELL_LEFS) $(LIBS_SS))

# Both modes' constraints are checked against the netlist first.
$(PORT_BUILD)/1_floorplan.odb: $(PORT_BUILD)/keys/floorplan
	$(call run-layout-strict,$(PORT_ENV) NETLIST=$(PORT_NETLIST) SDC_FILE=$(PORT_SDC_FUNC),flow/common/check_sdc.tcl,$(PORT_BUILD)/logs/0_check_func.log)
	$(call run-layout-strict,$(PORT_ENV) NETLIST=$(PORT_NETLIST) SDC_FILE=$(PORT_SDC_SHIFT),flow/common/check_sdc.tcl,$(PORT_BUILD)/logs/0_check_shift.log)
	$(call run-layout,$(PORT_ENV) NETLIST=$(PORT_NETLIST) SDC_FILE=$(PORT_SDC_FUNC),flow/tsch_port/floorplan.tcl,$(PORT_BUILD)/logs/1_floorplan.log)

# Power grid
tsch_port-pdn: $(PORT_BUILD)/2_pdn.odb

$(PORT_BUILD)/keys/pdn: $(PORT_BUILD)/1_floorplan.odb flow/tsch_port/pdn.tcl flow/common/checks.tcl FORCE
	$(call stage-key,$@,$(filter-out FORCE,$^),$(PORT_PDN_SETTINGS))

$(PORT_BUILD)/2_pdn.odb: $(PORT_BUILD)/keys/pdn
	$(call run-layout,$(PORT_ENV),flow/tsch_port/pdn.tcl,$(PORT_BUILD)/logs/2_pdn.log)

# Scan flop swap
tsch_port-scan: $(PORT_BUILD)/3_scan.odb

$(PORT_BUILD)/keys/scan: $(PORT_BUILD)/2_pdn.odb flow/tsch_port/scan.tcl flow/common/scan.tcl flow/common/checks.tcl FORCE
	$(call stage-key,$@,$(filter-out FORCE,$^),$(PORT_SCAN_SETTINGS))

$(PORT_BUILD)/3_scan.odb: $(PORT_BUILD)/keys/scan
	$(call run-layout,$(PORT_ENV),flow/tsch_port/scan.tcl,$(PORT_BUILD)/logs/3_scan.log)

# Placement, chain stitching and the placed timing report
tsch_port-place: $(PORT_PLACED).odb

$(PORT_BUILD)/keys/place: $(PORT_BUILD)/3_scan.odb $(PORT_SDC_FUNC) $(PORT_SDC_SHIFT) flow/tsch_port/place.tcl flow/tsch_port/report.tcl \
  flow/common/scan.tcl flow/common/checks.tcl flow/common/report.tcl FORCE
	$(call stage-key,$@,$(filter-out FORCE,$^),$(PORT_PLACE_SETTINGS))

$(PORT_PLACED).odb: $(PORT_BUILD)/keys/place
	$(call run-layout,$(PORT_ENV) SDC_FILE=$(PORT_SDC_FUNC),flow/tsch_port/place.tcl,$(PORT_BUILD)/logs/4_place.log)
	$(call run-layout,$(PORT_ENV) SDC_FILE=$(PORT_SDC_FUNC) MODE=func,flow/tsch_port/report.tcl,$(PORT_BUILD)/logs/4_report_func.log)
	$(call run-layout,$(PORT_ENV) SDC_FILE=$(PORT_SDC_SHIFT) MODE=shift,flow/tsch_port/report.tcl,$(PORT_BUILD)/logs/4_report_shift.log)
	@cat $(PORT_BUILD)/reports/place_design.txt $(PORT_BUILD)/reports/place_func.summary.txt

# Timing of a stage after the trees, in both modes at SS and FF
# $(call port-stage-reports,STAGE,PARASITICS)
define port-stage-reports
	$(call run-layout,$(PORT_ENV) STAGE=$1 PARASITICS=$2 SDC_FILE=$(PORT_SDC_FUNC) MODE=func,flow/tsch_port/report_stage.tcl,$(PORT_BUILD)/logs/$1_report_func.log)
	$(call run-layout,$(PORT_ENV) STAGE=$1 PARASITICS=$2 SDC_FILE=$(PORT_SDC_SHIFT) MODE=shift,flow/tsch_port/report_stage.tcl,$(PORT_BUILD)/logs/$1_report_shift.log)
	@cat $(PORT_BUILD)/reports/$1_func.summary.txt
endef

# Clock trees and repair at SS and FF
tsch_port-cts: $(PORT_BUILD)/5_cts.odb

$(PORT_BUILD)/keys/cts: $(PORT_PLACED).odb $(PORT_SDC_FUNC) $(PORT_SDC_SHIFT) flow/tsch_port/cts.tcl flow/tsch_port/cts_shift.tcl \
  flow/tsch_port/session.tcl flow/tsch_port/report_stage.tcl flow/common/checks.tcl flow/common/report.tcl \
  flow/common/scan.tcl tools/layout_hooks.tcl FORCE
	$(call stage-key,$@,$(filter-out FORCE,$^),$(PORT_CTS_SETTINGS) $(LIBS_FF))

$(PORT_BUILD)/5_cts.odb: $(PORT_BUILD)/keys/cts
	$(call run-layout,$(PORT_ENV) SDC_FILE=$(PORT_SDC_FUNC),flow/tsch_port/cts.tcl,$(PORT_BUILD)/logs/5_cts.log)
	$(call run-layout,$(PORT_ENV) SHIFT_SDC_FILE=$(PORT_SDC_SHIFT),flow/tsch_port/cts_shift.tcl,$(PORT_BUILD)/logs/5_cts_shift.log)
	$(call port-stage-reports,5_cts,placement)

# Global route, repair on the routes in both modes, antenna check
tsch_port-grt: $(PORT_BUILD)/5_1_grt.odb

$(PORT_BUILD)/keys/grt: $(PORT_BUILD)/5_cts.odb $(PORT_SDC_FUNC) $(PORT_SDC_SHIFT) flow/tsch_port/grt.tcl \
  flow/tsch_port/session.tcl flow/tsch_port/report_stage.tcl flow/common/checks.tcl flow/common/report.tcl FORCE
	$(call stage-key,$@,$(filter-out FORCE,$^),$(PORT_CTS_SETTINGS) $(PORT_ROUTE_SETTINGS) $(LIBS_FF))

$(PORT_BUILD)/5_1_grt.odb: $(PORT_BUILD)/keys/grt
	$(call run-layout,$(PORT_ENV),flow/tsch_port/grt.tcl,$(PORT_BUILD)/logs/5_1_grt.log)
	$(call port-stage-reports,5_1_grt,global_routing)

# Detailed route
tsch_port-detail-route: $(PORT_BUILD)/5_2_route.odb

$(PORT_BUILD)/keys/route: $(PORT_BUILD)/5_1_grt.odb $(PORT_SDC_FUNC) $(PORT_SDC_SHIFT) flow/tsch_port/route.tcl \
  flow/tsch_port/session.tcl flow/common/checks.tcl FORCE
	$(call stage-key,$@,$(filter-out FORCE,$^),$(PORT_ROUTE_SETTINGS) $(LIBS_FF))

$(PORT_BUILD)/5_2_route.odb: $(PORT_BUILD)/keys/route
	$(call run-layout,$(PORT_ENV),flow/tsch_port/route.tcl,$(PORT_BUILD)/logs/5_2_route.log)
	@grep -E "DRT-9|violations" $(PORT_BUILD)/logs/5_2_route.log | tail -5 || true

# ECO on the routed database: timing from extracted wires, router markers
tsch_port-eco: $(PORT_BUILD)/5_3_eco.odb

$(PORT_BUILD)/keys/eco: $(PORT_BUILD)/5_2_route.odb $(PORT_SDC_FUNC) $(PORT_SDC_SHIFT) flow/tsch_port/eco.tcl \
  flow/tsch_port/session.tcl flow/common/checks.tcl FORCE
	$(call stage-key,$@,$(filter-out FORCE,$^),$(PORT_CTS_SETTINGS) $(PORT_ROUTE_SETTINGS) $(PORT_ECO_SETTINGS) $(LIBS_FF))

$(PORT_BUILD)/5_3_eco.odb: $(PORT_BUILD)/keys/eco
	$(call run-layout,$(PORT_ENV),flow/tsch_port/eco.tcl,$(PORT_BUILD)/logs/5_3_eco.log)
	@grep "^eco:" $(PORT_BUILD)/logs/5_3_eco.log

# Downsizing on the routed database: smaller cells of the same function and
# Vt where every scene keeps DOWNSIZE_SETUP_MARGIN of setup, then an
# incremental route. The margin is 10 ps over the 25 ps that must stay at
# SS, for the wires that the router lays again. The limits are read in
# flow/tsch_port/downsize.tcl.
PORT_DOWNSIZE_SETTINGS := \
  DOWNSIZE_SETUP_MARGIN=35 \
  DOWNSIZE_SLEW_SHARE=0.9 \
  DOWNSIZE_GATE_SLEW=75

tsch_port-downsize: $(PORT_BUILD)/5_4_downsize.odb

$(PORT_BUILD)/keys/downsize: $(PORT_BUILD)/5_3_eco.odb $(PORT_SDC_FUNC) $(PORT_SDC_SHIFT) flow/tsch_port/downsize.tcl \
  flow/tsch_port/session.tcl flow/common/checks.tcl FORCE
	$(call stage-key,$@,$(filter-out FORCE,$^),$(PORT_CTS_SETTINGS) $(PORT_ROUTE_SETTINGS) $(PORT_ECO_SETTINGS) $(PORT_DOWNSIZE_SETTINGS) $(LIBS_FF))

$(PORT_BUILD)/5_4_downsize.odb: $(PORT_BUILD)/keys/downsize
	$(call run-layout,$(PORT_ENV) $(PORT_DOWNSIZE_SETTINGS),flow/tsch_port/downsize.tcl,$(PORT_BUILD)/logs/5_4_downsize.log)
	@grep "^downsize:" $(PORT_BUILD)/logs/5_4_downsize.log

# Fill, final database and its timing from extracted wires
tsch_port-route: $(PORT_BUILD)/6_final.odb

$(PORT_BUILD)/keys/final: $(PORT_BUILD)/5_4_downsize.odb $(PORT_SDC_FUNC) $(PORT_SDC_SHIFT) flow/tsch_port/final.tcl \
  flow/tsch_port/report_stage.tcl flow/tsch_port/session.tcl flow/common/checks.tcl flow/common/report.tcl FORCE
	$(call stage-key,$@,$(filter-out FORCE,$^),$(PORT_FILL_CELLS) $(LIBS_FF))

$(PORT_BUILD)/6_final.odb: $(PORT_BUILD)/keys/final
	$(call run-layout,$(PORT_ENV) FILL_CELLS="$(PORT_FILL_CELLS)",flow/tsch_port/final.tcl,$(PORT_BUILD)/logs/6_final.log)
	@grep "^final:" $(PORT_BUILD)/logs/6_final.log
	$(call port-stage-reports,6_final,extracted)

# Hold buffers by class and by the stage that inserted them, on the final
# database or on the one that PORT_HOLD_STAGE names
PORT_HOLD_STAGE ?= 6_final
PORT_HOLD_STAGES := cts $(PORT_BUILD)/5_cts_func.def shift $(PORT_BUILD)/5_cts.def grt $(PORT_BUILD)/5_1_grt.def \
  eco $(PORT_BUILD)/5_3_eco.def

tsch_port-hold-report: $(PORT_BUILD)/$(PORT_HOLD_STAGE).odb
	$(call run-layout,$(PORT_ENV) STAGE=$(PORT_HOLD_STAGE) HOLD_STAGES="$(PORT_HOLD_STAGES)",flow/tsch_port/hold_report.tcl,$(PORT_BUILD)/logs/$(PORT_HOLD_STAGE)_hold_report.log)
	@cat $(PORT_BUILD)/reports/$(PORT_HOLD_STAGE)_hold_buffers.txt

# GDS: the routed DEF streamed by KLayout with the platform's layer map, the
# kit's cells as instances
tsch_port-gds: $(PORT_BUILD)/6_final.gds

$(PORT_BUILD)/keys/gds: $(PORT_BUILD)/6_final.odb flow/common/stream_gds.py FORCE
	$(call stage-key,$@,$(PORT_BUILD)/6_final.def flow/common/stream_gds.py,$(PORT_GDS_CELLS) $(CELL_LEFS))

$(PORT_BUILD)/6_final.gds: $(PORT_BUILD)/keys/gds
	$(PYTHON_EXE) flow/common/stream_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(TECH_LEF) $(CELL_LEFS),--lef $(lef)) $(foreach gds,$(PORT_GDS_CELLS),--cells $(gds)) \
	  --top tsch_port --output $@ $(PORT_BUILD)/6_final.def > $(PORT_BUILD)/logs/6_gds.log 2>&1 \
	  || { tail -20 $(PORT_BUILD)/logs/6_gds.log; exit 1; }
	@tail -1 $(PORT_BUILD)/logs/6_gds.log

gds-port: tsch_port-gds tsch_port-final-views tsch_port-routed-image

# Views for the top: abstract LEF and one Liberty view per corner, each
# corner in a session of its own. The constraints lose their driving cells,
# which would otherwise be counted into every arc. The placed views let the
# top start early; the routed ones replace them at the path the top reads.
tsch_port-views: $(PORT_VIEWS)/placed/tsch_port.lef $(foreach corner,SS TT FF,$(PORT_VIEWS)/placed/tsch_port_$(corner).lib)
tsch_port-final-views: $(PORT_VIEWS)/tsch_port.lef $(foreach corner,SS TT FF,$(PORT_VIEWS)/tsch_port_$(corner).lib)

$(PORT_VIEWS)/tsch_port.views.sdc: $(PORT_SDC_FUNC)
	@mkdir -p $(dir $@)
	grep -v '^set_driving_cell' $(PORT_SDC_FUNC) > $@

$(PORT_BUILD)/keys/views: $(PORT_PLACED).odb $(PORT_VIEWS)/tsch_port.views.sdc flow/tsch_port/views.tcl FORCE
	$(call stage-key,$@,$(filter-out FORCE,$^),$(LIBS_SS) $(LIBS_TT) $(LIBS_FF))

$(PORT_VIEWS)/placed/tsch_port.lef: $(PORT_BUILD)/keys/views
	$(call run-layout,$(PORT_ENV) STAGE=4_place VIEW_DIR=$(PORT_VIEWS)/placed VIEW=lef,flow/tsch_port/views.tcl,$(PORT_BUILD)/logs/4_views_lef.log)

$(PORT_VIEWS)/placed/tsch_port_%.lib: $(PORT_BUILD)/keys/views
	$(call run-layout,$(PORT_ENV) STAGE=4_place VIEW_DIR=$(PORT_VIEWS)/placed VIEW=lib CORNER=$* PARASITICS=placement \
	  SDC_FILE=$(PORT_VIEWS)/tsch_port.views.sdc LIB_FILES="$(LIBS_$*)",flow/tsch_port/views.tcl,$(PORT_BUILD)/logs/4_views_$*.log)

$(PORT_BUILD)/keys/final_views: $(PORT_BUILD)/6_final.odb $(PORT_VIEWS)/tsch_port.views.sdc flow/tsch_port/views.tcl FORCE
	$(call stage-key,$@,$(filter-out FORCE,$^),$(LIBS_SS) $(LIBS_TT) $(LIBS_FF))

$(PORT_VIEWS)/tsch_port.lef: $(PORT_BUILD)/keys/final_views
	$(call run-layout,$(PORT_ENV) STAGE=6_final VIEW_DIR=$(PORT_VIEWS) VIEW=lef,flow/tsch_port/views.tcl,$(PORT_BUILD)/logs/6_views_lef.log)

$(PORT_VIEWS)/tsch_port_%.lib: $(PORT_BUILD)/keys/final_views
	$(call run-layout,$(PORT_ENV) STAGE=6_final VIEW_DIR=$(PORT_VIEWS) VIEW=lib CORNER=$* PARASITICS=extracted \
	  SDC_FILE=$(PORT_VIEWS)/tsch_port.views.sdc LIB_FILES="$(LIBS_$*)",flow/tsch_port/views.tcl,$(PORT_BUILD)/logs/6_views_$*.log)

# Pictures of the placed and routed partition, cut to 32 colors to stay small
# and stripped of their time stamps, so that a layout gives the same file in
# every run
tsch_port-image: doc/images/tsch_port_placed.png
tsch_port-routed-image: doc/images/tsch_port_routed.png

$(PORT_BUILD)/keys/image: $(PORT_PLACED).odb flow/tsch_port/image.tcl FORCE
	$(call stage-key,$@,$(filter-out FORCE,$^),)

$(PORT_BUILD)/keys/routed_image: $(PORT_BUILD)/6_final.odb flow/tsch_port/image.tcl FORCE
	$(call stage-key,$@,$(PORT_BUILD)/6_final.def flow/tsch_port/image.tcl,)

# $(call port-image,DEF,LAYERS,FULL PICTURE,PICTURE)
define port-image
	@mkdir -p $(dir $4) $(PORT_BUILD)/reports
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" DEF_FILE=$(abspath $1) LAYERS="$2" \
	  IMAGE=$(abspath $3) QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(THREADS) -no_splash -exit flow/tsch_port/image.tcl \
	  > $(PORT_BUILD)/logs/image.log 2>&1 || { tail -20 $(PORT_BUILD)/logs/image.log; exit 1; }
	magick $3 -strip -colors 32 PNG8:$4
endef

doc/images/tsch_port_placed.png: $(PORT_BUILD)/keys/image
	$(call port-image,$(PORT_PLACED).def,M4 M5,$(PORT_BUILD)/reports/placed_full.png,$@)

doc/images/tsch_port_routed.png: $(PORT_BUILD)/keys/routed_image
	$(call port-image,$(PORT_BUILD)/6_final.def,M2 M3 M4 M5 M6,$(PORT_BUILD)/reports/routed_full.png,$@)

# Early sign-off on the placed layout
tsch_port-early: $(PORT_PLACED).odb
	signoff run signoff/tsch_port.toml --early $(PORT_PLACED).def

# Equivalence of the placed netlist with the RTL
tsch_port-equivalence: $(PORT_BUILD)/equivalence/passed

$(PORT_BUILD)/keys/equivalence: $(PORT_PLACED).odb $(PORT_RTL) tools/tools.mk tools/remove_ports.py FORCE
	$(call stage-key,$@,$(filter-out FORCE,$^),)

$(PORT_BUILD)/equivalence/passed: $(PORT_BUILD)/keys/equivalence
	$(call run-equiv-root,tsch_port,$(addprefix $(PORT_BUILD)/synth/source/,$(PORT_RTL)),$(PORT_PLACED).v,$(PORT_BUILD)/equivalence,scan_en=0,scan_out,$(PORT_BUILD)/synth)
	@touch $@

# Floorplan and scan targets of the placed partition. Port buffers and repair
# add about two points to the utilization that sized the outline, so the check
# allows four.
PORT_CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py $(foreach lef,$(CELL_LEFS),--lef $(lef)) \
  --utilization $(PORT_UTILIZATION) --tolerance 4 --sides "$(strip $(PORT_PIN_SIDES))" \
  --min-layer M2 --max-layer $(PORT_TOP_LAYER) --limits signoff/tsch_port.limits.toml \
  --chains "$(PORT_SCAN_CHAINS)" --sync-first-stage '$(PORT_SYNC_FIRST_STAGE)'

tsch_port-check-floorplan: $(PORT_PLACED).odb
	$(PORT_CHECK_FLOORPLAN) $(PORT_PLACED).def

# The check must fail on a floorplan that breaks its rules
tsch_port-check-floorplan-bad:
	@mkdir -p $(PORT_BUILD)/reports
	! $(PORT_CHECK_FLOORPLAN) --chains "port_clk:0" tests/cases/check_floorplan_bad.def > $(PORT_BUILD)/reports/check_floorplan_bad.txt
	@for line in "utilization 7.6%" "keep-outs: 1 cells" "pins: rx_data\[0\] on bottom" "pins: ring_in_valid on right" \
	  "layers: pin scan_out\[0\] on M7" "chain 0 ends on a synchronizer's first stage"; do \
	  grep -q "FAIL $$line" $(PORT_BUILD)/reports/check_floorplan_bad.txt || { echo "not caught: $$line"; exit 1; }; done
	@echo "check_floorplan caught every fault of tests/cases/check_floorplan_bad.def"

# Cell area by class of the routed partition, fill and decap left out
PORT_AREA_CLASSES = $(PYTHON) scripts/area_classes.py $(foreach lef,$(CELL_LEFS),--lef $(lef))

tsch_port-area: $(PORT_BUILD)/6_final.odb
	$(PORT_AREA_CLASSES) --layout final=$(PORT_BUILD)/6_final.def --masters 6 | tee $(PORT_BUILD)/reports/area_classes.txt

# The class table must fail on a cell that no class takes
tsch_port-area-bad:
	@mkdir -p $(PORT_BUILD)/reports
	! $(PORT_AREA_CLASSES) --layout bad=tests/cases/area_classes_bad.def 2> $(PORT_BUILD)/reports/area_classes_bad.txt
	grep -q "FAIL no class for spare_buffer" $(PORT_BUILD)/reports/area_classes_bad.txt
	@echo "area_classes refused the unknown cell of tests/cases/area_classes_bad.def"

tsch_port-clean:
	rm -rf $(PORT_BUILD)
