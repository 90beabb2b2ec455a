# tsch_port partition: synthesis through placement, views and equivalence

PORT_BUILD := $(BUILD)/tsch_port
PORT_SDC_FUNC := sdc/tsch_port.func.sdc
PORT_SDC_SHIFT := sdc/tsch_port.shift.sdc
PORT_NETLIST := $(PORT_BUILD)/synth/tsch_port.v
PORT_PLACED := $(PORT_BUILD)/4_place
PORT_VIEWS := $(PORT_BUILD)/views

# Layout settings, by stage
PORT_UTILIZATION := 58
PORT_TOP_LAYER := M6
PORT_SCAN_CHAINS := port_clk:0,1,2 core_clk:3,4 ring_clk:5
PORT_SYNC_FIRST_STAGE := *.meta*
PORT_PIN_SIDES := top=rx_,tx_,port_clk,port_rst_n,scan_in,scan_out \
  bottom=ing_,egr_,crd_,core_clk,core_rst_n,scan_en \
  left=ring_in_,ring_clk,ring_rst_n \
  right=ring_out_

PORT_FLOORPLAN_SETTINGS := \
  DESIGN_NAME=tsch_port \
  CORE_UTILIZATION=$(PORT_UTILIZATION) \
  CORE_ASPECT_RATIO=0.5 \
  CORE_MARGIN=1.08 \
  TAP_CELL_NAME=TAPCELL_ASAP7_75t_R \
  TAP_DISTANCE=25 \
  PIN_LAYER_HORIZONTAL=M4 \
  PIN_LAYER_VERTICAL=M5

PORT_PDN_SETTINGS := \
  PDN_PIN_LAYER=$(PORT_TOP_LAYER)

PORT_SCAN_SETTINGS := \
  SCAN_ENABLE=scan_en \
  SCAN_KEEP_PLAIN=u_*_reset_sync.*

PORT_PLACE_SETTINGS := \
  MIN_ROUTING_LAYER=M2 \
  MAX_ROUTING_LAYER=$(PORT_TOP_LAYER) \
  PLACE_DENSITY=0.66 \
  SCAN_CHAINS="$(PORT_SCAN_CHAINS)" \
  SCAN_SYNC_FIRST_STAGE=$(PORT_SYNC_FIRST_STAGE)

PORT_ENV = \
  PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
  LIB_FILES="$(LIBS_SS)" DONT_USE_CELLS="$(DONT_USE_CELLS)" \
  FLOW_COMMON=flow/common OUT=$(PORT_BUILD) \
  $(PORT_FLOORPLAN_SETTINGS) $(PORT_PDN_SETTINGS) $(PORT_SCAN_SETTINGS) $(PORT_PLACE_SETTINGS)

PORT_RTL := $(RTL_FILES)

.PHONY: place-port tsch_port-synth tsch_port-floorplan tsch_port-pdn tsch_port-scan \
  tsch_port-place tsch_port-views tsch_port-image tsch_port-early tsch_port-eqcheck \
  tsch_port-check-floorplan tsch_port-check-floorplan-bad tsch_port-clean

place-port: tsch_port-place tsch_port-views tsch_port-image

# Synthesis
tsch_port-synth: $(PORT_NETLIST)

$(PORT_BUILD)/keys/synth: $(PORT_RTL) $(PORT_SDC_FUNC) tools/synth.tcl tools/tools.mk FORCE
	$(call stage-key,$@,$(PORT_RTL) $(PORT_SDC_FUNC) tools/synth.tcl,$(LIBS_SS) $(DONT_USE_CELLS) $(CLOCK_GATE_CELL) $(CLOCK_GATE_MIN_BITS))

$(PORT_NETLIST): $(PORT_BUILD)/keys/synth
	$(call run-synth,tsch_port,$(PORT_RTL),,$(PORT_SDC_FUNC),$(PORT_BUILD)/synth)
	$(call run-counts,tsch_port,$(PORT_NETLIST),$(PORT_BUILD)/synth/cell_counts.txt)

# Floorplan
tsch_port-floorplan: $(PORT_BUILD)/1_floorplan.odb

$(PORT_BUILD)/keys/floorplan: $(PORT_NETLIST) $(PORT_SDC_FUNC) $(PORT_SDC_SHIFT) flow/tsch_port/floorplan.tcl \
  flow/common/checks.tcl flow/common/check_sdc.tcl flow/common/scan.tcl tools/strict.tcl FORCE
	$(call stage-key,$@,$(filter-out FORCE,$^),$(PORT_FLOORPLAN_SETTINGS) $(CELL_LEFS) $(LIBS_SS))

# Both modes' constraints are checked against the netlist first.
$(PORT_BUILD)/1_floorplan.odb: $(PORT_BUILD)/keys/floorplan
	$(call run-layout-strict,$(PORT_ENV) NETLIST=$(PORT_NETLIST) SDC_FILE=$(PORT_SDC_FUNC),flow/common/check_sdc.tcl,$(PORT_BUILD)/logs/0_check_func.log)
	$(call run-layout-strict,$(PORT_ENV) NETLIST=$(PORT_NETLIST) SDC_FILE=$(PORT_SDC_SHIFT),flow/common/check_sdc.tcl,$(PORT_BUILD)/logs/0_check_shift.log)
	$(call run-layout,$(PORT_ENV) NETLIST=$(PORT_NETLIST) SDC_FILE=$(PORT_SDC_FUNC),flow/tsch_port/floorplan.tcl,$(PORT_BUILD)/logs/1_floorplan.log)

# Power grid
tsch_port-pdn: $(PORT_BUILD)/2_pdn.odb

$(PORT_BUILD)/keys/pdn: $(PORT_BUILD)/1_floorplan.odb flow/tsch_port/pdn.tcl FORCE
	$(call stage-key,$@,$(filter-out FORCE,$^),$(PORT_PDN_SETTINGS))

$(PORT_BUILD)/2_pdn.odb: $(PORT_BUILD)/keys/pdn
	$(call run-layout,$(PORT_ENV),flow/tsch_port/pdn.tcl,$(PORT_BUILD)/logs/2_pdn.log)

# Scan flop swap
tsch_port-scan: $(PORT_BUILD)/3_scan.odb

$(PORT_BUILD)/keys/scan: $(PORT_BUILD)/2_pdn.odb flow/tsch_port/scan.tcl flow/common/scan.tcl FORCE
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

# Views for the top: abstract LEF and one Liberty view per corner, each
# corner in a session of its own. The constraints lose their driving cells,
# which would otherwise be counted into every arc.
tsch_port-views: $(PORT_VIEWS)/tsch_port.lef $(foreach corner,SS TT FF,$(PORT_VIEWS)/tsch_port_$(corner).lib)

$(PORT_BUILD)/keys/views: $(PORT_PLACED).odb $(PORT_SDC_FUNC) flow/tsch_port/views.tcl FORCE
	$(call stage-key,$@,$(filter-out FORCE,$^),$(LIBS_SS) $(LIBS_TT) $(LIBS_FF))

$(PORT_VIEWS)/tsch_port.views.sdc: $(PORT_BUILD)/keys/views
	@mkdir -p $(dir $@)
	grep -v '^set_driving_cell' $(PORT_SDC_FUNC) > $@

$(PORT_VIEWS)/tsch_port.lef: $(PORT_BUILD)/keys/views
	$(call run-layout,$(PORT_ENV) VIEW=lef,flow/tsch_port/views.tcl,$(PORT_BUILD)/logs/5_views_lef.log)

$(PORT_VIEWS)/tsch_port_%.lib: $(PORT_BUILD)/keys/views $(PORT_VIEWS)/tsch_port.views.sdc
	$(call run-layout,$(PORT_ENV) VIEW=lib CORNER=$* SDC_FILE=$(PORT_VIEWS)/tsch_port.views.sdc LIB_FILES="$(LIBS_$*)",flow/tsch_port/views.tcl,$(PORT_BUILD)/logs/5_views_$*.log)

# Picture of the placed partition, cut to 32 colors to stay small
tsch_port-image: doc/images/tsch_port_placed.png

$(PORT_BUILD)/keys/image: $(PORT_PLACED).odb flow/tsch_port/image.tcl FORCE
	$(call stage-key,$@,$(filter-out FORCE,$^),)

doc/images/tsch_port_placed.png: $(PORT_BUILD)/keys/image
	@mkdir -p $(dir $@) $(PORT_BUILD)/reports
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" DEF_FILE=$(abspath $(PORT_PLACED).def) \
	  IMAGE=$(abspath $(PORT_BUILD)/reports/placed_full.png) QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(THREADS) -no_splash -exit flow/tsch_port/image.tcl \
	  > $(PORT_BUILD)/logs/image.log 2>&1 || { tail -20 $(PORT_BUILD)/logs/image.log; exit 1; }
	magick $(PORT_BUILD)/reports/placed_full.png -colors 32 PNG8:$@

# Early sign-off on the placed layout
tsch_port-early: $(PORT_PLACED).odb
	signoff run signoff/tsch_port.toml --early $(PORT_PLACED).def

# Equivalence of the placed netlist with the RTL
tsch_port-eqcheck: $(PORT_BUILD)/equivalence/passed

$(PORT_BUILD)/keys/equivalence: $(PORT_PLACED).odb $(PORT_RTL) tools/tools.mk tools/remove_ports.py FORCE
	$(call stage-key,$@,$(filter-out FORCE,$^),)

$(PORT_BUILD)/equivalence/passed: $(PORT_BUILD)/keys/equivalence
	$(call run-equiv,tsch_port,$(addprefix $(PORT_BUILD)/synth/source/,$(PORT_RTL)),$(PORT_PLACED).v,$(PORT_BUILD)/equivalence,core_clk port_clk ring_clk,scan_en=0,scan_out,$(PORT_BUILD)/synth/hints)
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

tsch_port-clean:
	rm -rf $(PORT_BUILD)
