# Flow commands for synthesis, place and route

FLOW_HOME ?= /opt/orfs/flow
FLOW_CORES ?= 4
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
	VERILOG_FILES="$(FLOW_RTL)"

SYNTH_NETLIST := $(FLOW_RESULTS)/synth/eider_rtt.v
FLOORPLAN_ODB := $(FLOW_RESULTS)/floorplan/eider_rtt.odb
PLACE_ODB := $(FLOW_RESULTS)/place/eider_rtt.odb
PLACE_DEF := $(FLOW_RESULTS)/place/eider_rtt.def
PICTURE := runs/placed.png

FLOOR_HOOKS := flow/pins.tcl flow/scan_swap.tcl flow/macro_place.tcl flow/pdn.tcl

.PHONY: platform synth floorplan place place-def place-report picture check-floorplan early eqcheck flow-clean FLOW_FORCE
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
$(eval $(call flow_stamp,place,$(FLOORPLAN_ODB),flow/config.mk,))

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

# Floorplan and scan targets
CHECK_DEF ?= $(PLACE_DEF)

check-floorplan: $(CHECK_DEF)
	DEF_FILE=$(abspath $(CHECK_DEF)) PLATFORM_DIR=$(abspath $(FLOW_PLATFORM)) FLOW_CONFIG=$(FLOW_CONFIG) \
	  $(IMAGE_TOOL) -exit -no_init -no_splash checks/floorplan.tcl

# Equivalence of the placed netlist and the RTL
# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real build folder with its inputs one folder below. The
# scan flops take D while scan_en is low, and the taps carry no logic.
EQ_TOOL ?= eqcheck
EQ_DIR = $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)/flow/eqcheck
EQ_CLOCKS = 'clk_core', 'clk_cfg', 'clk_isp'

eqcheck: SHELL := /bin/bash
eqcheck: $(PLACE_ODB)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	cp -al $(realpath $(FLOW_RESULTS))/synth/stages $(EQ_DIR)/in/stages
	set -o pipefail; ODB_FILE=$(abspath $(PLACE_ODB)) NETLIST_FILE=$(EQ_DIR)/in/placed.v PLATFORM_DIR=$(abspath $(FLOW_PLATFORM)) \
	  $(PNR_TOOL) -exit -no_init flow/write_netlist.tcl 2>&1 | tail -1
	@echo "eqcheck: writing the reference and the job"
	@set -o pipefail; source $(ORFS_OBJECTS)/vars.sh && \
	  $(SYNTH_TOOL) ref --top eider_rtt $$(printf -- '--lib %s ' $$LIB_FILES) -o $(EQ_DIR)/in/ref.v \
	    --findings $(EQ_DIR)/in/ref.found $(FLOW_RTL) 2>&1 | sed '/^Note/d' && \
	  { echo "input_paths:"; \
	    echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	    echo "  - ['in/placed.v', 'in/ref.v.boxes']"; \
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
