# Flow commands for synthesis, place and route

FLOW_HOME ?= /opt/orfs/flow
FLOW_CORES ?= 8
FLOW_DIR := $(BUILD)/flow
FLOW_RESULTS := $(FLOW_DIR)/results
FLOW_STAMPS := $(FLOW_DIR)/stamps
FLOW_LOGS := $(FLOW_DIR)/logs
FLOW_PLATFORM := $(BUILD)/platform
FLOW_CONFIG := $(CURDIR)/flow/config.mk
FLOW_RTL ?= $(sort $(wildcard $(CURDIR)/rtl/*.v))

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
IMAGE_TOOL ?= openroad

ORFS_WORK := $(abspath $(FLOW_DIR))/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/eider_rtt/base
ORFS_OBJECTS := $(ORFS_WORK)/objects/asap7/eider_rtt/base
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) EIDER_BUILD=$(abspath $(BUILD)) WORK_HOME=$(ORFS_WORK) \
	FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$$(command -v $(PNR_TOOL)) NUM_CORES=$(FLOW_CORES) \
	VERILOG_FILES="$(FLOW_RTL)" EIDER_ESTIMATE_TCL=$(CURDIR)/tools/estimate_rules.tcl

SYNTH_NETLIST := $(FLOW_RESULTS)/synth/eider_rtt.v
FLOORPLAN_ODB := $(FLOW_RESULTS)/floorplan/eider_rtt.odb
PLACE_ODB := $(FLOW_RESULTS)/place/eider_rtt.odb
PLACE_DEF := $(FLOW_RESULTS)/place/eider_rtt.def
FLOORPLAN_DEF := $(FLOW_RESULTS)/floorplan/eider_rtt.def
PICTURE := runs/placed.png
CTS_ODB := $(FLOW_RESULTS)/cts/eider_rtt.odb
GRT_ODB := $(FLOW_RESULTS)/grt/eider_rtt.odb
ROUTE_ODB := $(FLOW_RESULTS)/route/eider_rtt.odb
FINAL_DEF := $(FLOW_RESULTS)/final/eider_rtt.def
FINAL_GDS := $(FLOW_RESULTS)/final/eider_rtt.gds
ROUTE_PICTURE := runs/routed.png
ORFS_REPORTS := $(ORFS_WORK)/reports/asap7/eider_rtt/base
ORFS_LOGS := $(ORFS_WORK)/logs/asap7/eider_rtt/base

FLOOR_HOOKS := flow/pins.tcl flow/floorplan_netlist.tcl flow/scan_swap.tcl flow/spare_cells.tcl flow/spare_tiles.txt flow/macro_place.tcl flow/pdn.tcl flow/parasitics.tcl
PLACE_HOOKS := flow/pin_registers.tcl flow/port_buffers.tcl flow/parasitics.tcl tools/estimate_rules.tcl
CTS_HOOKS := flow/cts_prepare.tcl flow/cts_repair.tcl flow/scan_stitch.tcl flow/macro_hold.tcl flow/parasitics.tcl tools/estimate_rules.tcl constraints/func.sdc

.PHONY: platform synth floorplan floorplan-def place place-def place-report picture check-floorplan check-spares early equivalence flow-clean FLOW_FORCE
.PHONY: cts global-route route finish route-report route-picture equivalence-routed
FLOW_FORCE:

# Content stamps
# A stamp holds the sums of a stage's input files and settings, and is
# rewritten only when they change, so a stage reruns on content, not dates.
define flow_stamp
$(FLOW_STAMPS)/$(1).sum: $(2) FLOW_FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) $(3); echo '$(4)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "flow: inputs of $(1) changed"; fi
endef

$(eval $(call flow_stamp,platform,flow/platform.sh,,$(shell find $(FLOW_HOME)/platforms/asap7 -type f -printf '%P:%s ' 2>/dev/null | sha256sum)))
$(eval $(call flow_stamp,synth,$(FLOW_PLATFORM)/config.mk,tools/synth.tcl constraints/func.sdc flow/config.mk $(FLOW_RTL),$(FLOW_RTL)))
$(eval $(call flow_stamp,floorplan,$(SYNTH_NETLIST),constraints/func.sdc flow/config.mk $(FLOOR_HOOKS),))
$(eval $(call flow_stamp,place,$(FLOORPLAN_ODB),flow/config.mk $(PLACE_HOOKS),))
$(eval $(call flow_stamp,cts,$(PLACE_ODB),flow/config.mk $(CTS_HOOKS),))
$(eval $(call flow_stamp,grt,$(CTS_ODB),flow/config.mk flow/global_route_layers.tcl flow/global_route_final.tcl flow/parasitics.tcl tools/estimate_rules.tcl,))
$(eval $(call flow_stamp,route,$(GRT_ODB),flow/config.mk tools/route_repair.tcl flow/parasitics.tcl tools/estimate_rules.tcl,))
$(eval $(call flow_stamp,finish,$(ROUTE_ODB),flow/config.mk flow/parasitics.tcl tools/estimate_rules.tcl,))

# Technology set-up
platform: $(FLOW_PLATFORM)/config.mk

$(FLOW_PLATFORM)/config.mk: $(FLOW_STAMPS)/platform.sum
	FLOW_HOME=$(FLOW_HOME) flow/platform.sh $(FLOW_PLATFORM)
	touch $@

# Synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): SHELL := /bin/bash
$(SYNTH_NETLIST): $(FLOW_STAMPS)/synth.sum
	@mkdir -p $(FLOW_LOGS) $(@D)
	@echo "flow: synthesis of $(words $(FLOW_RTL)) files"
	$(ORFS) vars > /dev/null
	set -o pipefail; source $(ORFS_OBJECTS)/vars.sh && \
	  SYNTH_DIR=$(abspath $(@D)) NUM_CORES=$(FLOW_CORES) $(SYNTH_TOOL) tools/synth.tcl 2>&1 | tee $(FLOW_LOGS)/synth.log
	@grep -h "FLOW-040" $(FLOW_LOGS)/synth.log || true

# Floorplan
floorplan: $(FLOORPLAN_ODB)

$(FLOORPLAN_ODB): $(FLOW_STAMPS)/floorplan.sum
	@mkdir -p $(ORFS_RESULTS) $(@D)
	cp $(SYNTH_NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	cp $(ORFS_RESULTS)/2_floorplan.odb $@
	cp $(ORFS_RESULTS)/2_floorplan.sdc $(@D)/eider_rtt.sdc

# Placement
place: $(PLACE_ODB)

$(PLACE_ODB): $(FLOW_STAMPS)/place.sum
	@mkdir -p $(@D)
	$(ORFS) do-place
	cp $(ORFS_RESULTS)/3_place.odb $@
	cp $(ORFS_RESULTS)/3_place.sdc $(@D)/eider_rtt.sdc

# Clock trees and timing repair
# Each layout stage starts from the saved database of the one before, copied
# to the name that the stage script reads.
cts: $(CTS_ODB)

$(CTS_ODB): $(FLOW_STAMPS)/cts.sum
	@mkdir -p $(@D)
	cp $(PLACE_ODB) $(ORFS_RESULTS)/3_place.odb
	cp $(FLOW_RESULTS)/place/eider_rtt.sdc $(ORFS_RESULTS)/3_place.sdc
	$(ORFS) do-cts
	cp $(ORFS_RESULTS)/4_cts.odb $@
	cp $(ORFS_RESULTS)/4_cts.sdc $(@D)/eider_rtt.sdc
	cp $(ORFS_REPORTS)/scan_chains.rpt $(@D)/scan_chains.rpt
	cp $(ORFS_LOGS)/4_1_cts.log $(@D)/cts.log

# Global routing, with repair on the routed estimates
global-route: $(GRT_ODB)

$(GRT_ODB): $(FLOW_STAMPS)/grt.sum
	@mkdir -p $(@D)
	cp $(CTS_ODB) $(ORFS_RESULTS)/4_cts.odb
	cp $(FLOW_RESULTS)/cts/eider_rtt.sdc $(ORFS_RESULTS)/4_cts.sdc
	rm -f $(ORFS_REPORTS)/congestion.rpt
	$(ORFS) do-5_1_grt
	cp $(ORFS_RESULTS)/5_1_grt.odb $@
	cp $(ORFS_RESULTS)/5_1_grt.sdc $(@D)/eider_rtt.sdc
	cp $(ORFS_RESULTS)/route.guide $(@D)/route.guide
	if [ -f $(ORFS_REPORTS)/congestion.rpt ]; then cp $(ORFS_REPORTS)/congestion.rpt $(@D)/congestion.rpt; \
	  else echo "flow: the global router wrote no congestion report, since no edge overflowed"; : > $(@D)/congestion.rpt; fi
	cp $(ORFS_LOGS)/5_1_grt.log $(@D)/grt.log

# Detailed routing and antenna repair
route: $(ROUTE_ODB)

$(ROUTE_ODB): $(FLOW_STAMPS)/route.sum
	@mkdir -p $(@D)
	cp $(GRT_ODB) $(ORFS_RESULTS)/5_1_grt.odb
	cp $(FLOW_RESULTS)/grt/eider_rtt.sdc $(ORFS_RESULTS)/5_1_grt.sdc
	cp $(FLOW_RESULTS)/grt/route.guide $(ORFS_RESULTS)/route.guide
	$(ORFS) do-5_2_route
	cp $(ORFS_RESULTS)/5_2_route.odb $@
	cp $(ORFS_RESULTS)/5_1_grt.sdc $(@D)/eider_rtt.sdc
	cp $(ORFS_REPORTS)/5_route_drc.rpt $(@D)/drc.rpt
	cp $(ORFS_REPORTS)/drt_antennas.log $(@D)/antennas.log
	cp $(ORFS_LOGS)/5_2_route.log $(@D)/route.log

# Fill, final report, DEF, netlist and GDS
finish: $(FINAL_GDS)

$(FINAL_GDS): $(FLOW_STAMPS)/finish.sum
	@mkdir -p $(@D)
	cp $(ROUTE_ODB) $(ORFS_RESULTS)/5_2_route.odb
	cp $(FLOW_RESULTS)/route/eider_rtt.sdc $(ORFS_RESULTS)/5_1_grt.sdc
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish
	$(ORFS) do-gds
	cp $(ORFS_RESULTS)/6_final.odb $(@D)/eider_rtt.odb
	cp $(ORFS_RESULTS)/6_final.def $(FINAL_DEF)
	cp $(ORFS_RESULTS)/6_final.v $(@D)/eider_rtt.v
	cp $(ORFS_RESULTS)/6_final.sdc $(@D)/eider_rtt.sdc
	cp $(ORFS_RESULTS)/6_final.spef $(@D)/eider_rtt.spef
	cp $(ORFS_LOGS)/6_report.log $(@D)/report.log
	cp $(ORFS_RESULTS)/6_final.gds $@

# Routed timing at both corners, on the extracted parasitics
route-report: SHELL := /bin/bash
route-report: $(FINAL_GDS)
	@mkdir -p $(FLOW_DIR)/reports
	set -o pipefail; source $(ORFS_OBJECTS)/vars.sh && \
	  ODB_FILE=$(abspath $(FLOW_RESULTS))/final/eider_rtt.odb SDC_FILE=$(abspath $(FLOW_RESULTS))/final/eider_rtt.sdc \
	  SPEF_FILE=$(abspath $(FLOW_RESULTS))/final/eider_rtt.spef \
	  $(PNR_TOOL) -exit -no_init -threads $(FLOW_CORES) flow/report_routed.tcl 2>&1 | sed '/^\[INFO/d; /^read /d' | tee $(FLOW_DIR)/reports/routed.txt

# Routed picture
route-picture: $(ROUTE_PICTURE)

$(ROUTE_PICTURE): $(FINAL_GDS)
	DEF_FILE=$(abspath $(FINAL_DEF)) IMAGE_FILE=$(abspath $(FLOW_DIR))/routed_full.png PLATFORM_DIR=$(abspath $(FLOW_PLATFORM)) \
	  QT_QPA_PLATFORM=offscreen $(IMAGE_TOOL) -exit -no_init -no_splash flow/route_picture.tcl
	$(PYTHON) flow/shrink_png.py $(FLOW_DIR)/routed_full.png $@

# Floorplan DEF for the starting utilization
floorplan-def: $(FLOORPLAN_DEF)

$(FLOORPLAN_DEF): SHELL := /bin/bash
$(FLOORPLAN_DEF): $(FLOORPLAN_ODB)
	set -o pipefail; ODB_FILE=$(abspath $<) DEF_FILE=$(abspath $@) PLATFORM_DIR=$(abspath $(FLOW_PLATFORM)) \
	  $(PNR_TOOL) -exit -no_init flow/write_def.tcl 2>&1 | tail -3

# Placed DEF for the early sign-off check and the picture
place-def: $(PLACE_DEF)

$(PLACE_DEF): SHELL := /bin/bash
$(PLACE_DEF): $(PLACE_ODB)
	set -o pipefail; ODB_FILE=$(abspath $<) DEF_FILE=$(abspath $@) PLATFORM_DIR=$(abspath $(FLOW_PLATFORM)) \
	  $(PNR_TOOL) -exit -no_init flow/write_def.tcl 2>&1 | tail -3

# Placed timing by module
place-report: SHELL := /bin/bash
place-report: $(PLACE_ODB)
	@mkdir -p $(FLOW_DIR)/reports
	set -o pipefail; source $(ORFS_OBJECTS)/vars.sh && \
	  ODB_FILE=$(abspath $<) SDC_FILE=$(abspath $(FLOW_RESULTS))/place/eider_rtt.sdc REPORT_LIBERTY="$$LIB_FILES" \
	  $(PNR_TOOL) -exit -no_init -threads $(FLOW_CORES) flow/report_paths.tcl 2>&1 | sed '/^\[INFO/d' | tee $(FLOW_DIR)/reports/place_paths.txt

# Layout picture
picture: $(PICTURE)

$(PICTURE): $(PLACE_DEF)
	DEF_FILE=$(abspath $<) IMAGE_FILE=$(abspath $(FLOW_DIR))/placed_full.png PLATFORM_DIR=$(abspath $(FLOW_PLATFORM)) \
	  QT_QPA_PLATFORM=offscreen $(IMAGE_TOOL) -exit -no_init -no_splash flow/picture.tcl
	$(PYTHON) flow/shrink_png.py $(FLOW_DIR)/placed_full.png $@

# Placement picture by unit
UNIT_PICTURE := runs/units.png

.PHONY: unit-picture
unit-picture: $(UNIT_PICTURE)

$(UNIT_PICTURE): $(PLACE_DEF) flow/unit_picture.py
	$(PYTHON) flow/unit_picture.py $(PLACE_DEF) $@ $(FLOW_PLATFORM)/lef/fakeram*.lef

# Congestion map from the global route guides
CONGESTION_PICTURE := runs/congestion.png
CONGESTION_REGIONS := --region core 2.16 2.16 317.52 157.68 --region moments_channel 88 100 113 157.68

.PHONY: congestion-map
congestion-map: $(CONGESTION_PICTURE)

$(FLOW_RESULTS)/grt/route.guide: $(GRT_ODB) ;

$(CONGESTION_PICTURE): $(FLOW_RESULTS)/grt/route.guide $(PLACE_DEF) flow/congestion_map.py
	$(PYTHON) flow/congestion_map.py --guide $(FLOW_RESULTS)/grt/route.guide --def $(PLACE_DEF) \
	  --tech-lef $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef --macro-lef $(FLOW_PLATFORM)/lef/fakeram*.lef \
	  $$(test -s $(FLOW_RESULTS)/grt/congestion.rpt && echo --report $(FLOW_RESULTS)/grt/congestion.rpt) $(CONGESTION_REGIONS) \
	  --image $(FLOW_DIR)/congestion_full.png --summary $(FLOW_DIR)/reports/congestion.txt
	$(PYTHON) flow/shrink_png.py $(FLOW_DIR)/congestion_full.png $@

# Floorplan and scan targets
CHECK_DEF ?= $(PLACE_DEF)
CHECK_FLOORPLAN_DEF ?= $(FLOORPLAN_DEF)

check-floorplan: $(CHECK_DEF) $(CHECK_FLOORPLAN_DEF)
	DEF_FILE=$(abspath $(CHECK_DEF)) FLOORPLAN_DEF_FILE=$(abspath $(CHECK_FLOORPLAN_DEF)) PLATFORM_DIR=$(abspath $(FLOW_PLATFORM)) FLOW_CONFIG=$(FLOW_CONFIG) \
	  $(IMAGE_TOOL) -exit -no_init -no_splash checks/floorplan.tcl

# Spare cells on the final layout
# Routing adds hold buffers that push the bin density of the final DEF past
# the placement target, so only the spare rules run on it.
SPARES_DEF ?= $(FINAL_DEF)

$(FINAL_DEF): $(FINAL_GDS) ;

check-spares: $(SPARES_DEF) $(CHECK_FLOORPLAN_DEF)
	SPARES_ONLY=1 DEF_FILE=$(abspath $(SPARES_DEF)) FLOORPLAN_DEF_FILE=$(abspath $(CHECK_FLOORPLAN_DEF)) PLATFORM_DIR=$(abspath $(FLOW_PLATFORM)) FLOW_CONFIG=$(FLOW_CONFIG) \
	  $(IMAGE_TOOL) -exit -no_init -no_splash checks/floorplan.tcl

# Equivalence of the placed or routed netlist and the RTL
# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real build folder with its inputs one folder below. The
# scan flops take D while scan_en is low, the taps and fill carry no logic,
# and the scan outputs, tied low in the RTL, are taken off both sides.
EQ_TOOL ?= eqcheck
EQ_ROOT = $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)/flow
EQ_CLOCKS = 'clk_core', 'clk_cfg', 'clk_isp'

equivalence: EQ_ODB = $(PLACE_ODB)
equivalence: EQ_DIR = $(EQ_ROOT)/equivalence
equivalence: $(PLACE_ODB)
equivalence-routed: EQ_ODB = $(FLOW_RESULTS)/final/eider_rtt.odb
equivalence-routed: EQ_DIR = $(EQ_ROOT)/equivalence_routed
equivalence-routed: $(FINAL_GDS)

equivalence equivalence-routed: SHELL := /bin/bash
equivalence equivalence-routed:
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	cp -al $(realpath $(FLOW_RESULTS))/synth/stages $(EQ_DIR)/in/stages
	set -o pipefail; ODB_FILE=$(abspath $(EQ_ODB)) NETLIST_FILE=$(EQ_DIR)/in/layout.v PLATFORM_DIR=$(abspath $(FLOW_PLATFORM)) \
	  $(PNR_TOOL) -exit -no_init flow/write_netlist.tcl 2>&1 | tail -2
	@echo "eqcheck: writing the reference and the job"
	@set -o pipefail; source $(ORFS_OBJECTS)/vars.sh && \
	  $(SYNTH_TOOL) ref --top eider_rtt $$(printf -- '--lib %s ' $$LIB_FILES) -o $(EQ_DIR)/in/ref.v \
	    --remove-port scan_out --findings $(EQ_DIR)/in/ref.found $(FLOW_RTL) 2>&1 | sed '/^Note/d' && \
	  { echo "input_paths:"; \
	    echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	    echo "  - ['in/layout.v', 'in/ref.v.boxes']"; \
	    echo "verilog_design1_top: 'eider_rtt'"; \
	    echo "verilog_design2_top: 'eider_rtt'"; \
	    echo "liberty_files: [$$(printf "'%s', " $$LIB_FILES | sed 's/, $$//')]"; \
	    echo "mode: replace"; \
	    echo "golden_x: free"; \
	    echo "coarse_cells: true"; \
	    echo "clock: [$(EQ_CLOCKS)]"; \
	    echo "control_rule: off"; \
	    echo "constants: {scan_en: 0}"; \
	    echo "hints: ['in/stages']"; \
	    echo "threads: $(FLOW_CORES)"; \
	    echo "budget_wall_s: 3000"; \
	    echo "report_json: 'report.json'"; } > $(EQ_DIR)/job.yaml
	set -o pipefail; cd $(EQ_DIR) && $(EQ_TOOL) --config job.yaml 2>&1 | tee eqcheck.log | sed '/\[debug\]/d' | tail -20

# Early sign-off on the placed layout
early: $(PLACE_DEF)
	signoff run signoff/eider_rtt.toml --early $(PLACE_DEF)

flow-clean:
	rm -rf $(FLOW_DIR)/orfs $(FLOW_RESULTS) $(FLOW_STAMPS)

# Trial synthesis of the pose solver alone at each lane count
# Each setting is synthesized with the block's script and libraries, and
# the table gives its cells and registers.
LANES_TRIALS := 1 2 3 4
LANES_DIR := $(FLOW_DIR)/lanes

.PHONY: lanes-table
lanes-table: SHELL := /bin/bash
lanes-table: $(FLOW_PLATFORM)/config.mk
	@mkdir -p $(LANES_DIR)
	$(ORFS) vars > /dev/null
	set -o pipefail; source $(ORFS_OBJECTS)/vars.sh && \
	for lanes in $(LANES_TRIALS); do \
	  ( DESIGN_NAME=eider_pose_solver SDC_FILE=$(CURDIR)/constraints/solver_alone.sdc SYNTH_PARAMETERS=LANES=$$lanes \
	    SYNTH_DIR=$(abspath $(LANES_DIR))/lanes_$$lanes NUM_CORES=2 \
	    $(SYNTH_TOOL) tools/synth.tcl > $(LANES_DIR)/lanes_$$lanes.log 2>&1; echo $$? > $(LANES_DIR)/lanes_$$lanes.status ) & \
	done; wait
	@for lanes in $(LANES_TRIALS); do \
	  test "$$(cat $(LANES_DIR)/lanes_$$lanes.status)" = 0 || { echo "lanes-table: synthesis at LANES=$$lanes failed"; tail -5 $(LANES_DIR)/lanes_$$lanes.log; exit 1; }; \
	done
	@echo "lanes-table: synthesis of eider_pose_solver alone"
	@for lanes in $(LANES_TRIALS); do grep -h -E "^(cells|registers|area) " $(LANES_DIR)/lanes_$$lanes.log | sed "s/^/LANES=$$lanes /"; done
