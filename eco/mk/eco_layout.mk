# Release 1.5: metal-only change on the release 1.4 layout

ECO_GATE_LIST := eco/gate_list.txt
ECO_START_ODB := $(FLOW_RESULTS)/final/eider_rtt.odb
ECO_CONNECT := $(ECO_DIR)/connect
ECO_ROUTE := $(ECO_DIR)/route
ECO_FINAL := $(ECO_DIR)/final
ECO_REPORTS := $(ECO_DIR)/reports
ECO_TOUCHED := $(ECO_CONNECT)/touched_nets.txt
ECO_CONNECT_DEF := $(ECO_CONNECT)/eider_rtt.def
ECO_SPLICED_DEF := $(ECO_ROUTE)/eider_rtt.def
ECO_FINAL_GDS := $(ECO_FINAL)/eider_rtt.gds
ECO_FINAL_DEF := $(ECO_FINAL)/eider_rtt.def
ECO_VARIANT := eco
ECO_ORFS_RESULTS := $(ORFS_WORK)/results/asap7/eider_rtt/$(ECO_VARIANT)
ECO_ORFS_LOGS := $(ORFS_WORK)/logs/asap7/eider_rtt/$(ECO_VARIANT)
ECO_PICTURE := runs/eco_1.png
# New wiring stays on M2 to this layer
ECO_TOP_LAYER ?= M5
# Picture window in microns, around the configuration and status units
ECO_PICTURE_AREA ?= 40 20 170 65

-include tools/eco.mk

ECO_RUN = set -o pipefail; source $(ORFS_OBJECTS)/vars.sh && PLATFORM_DIR=$(abspath $(FLOW_PLATFORM)) \
  ECO_ROUTE_OPTIONS="$(ECO_ROUTE_OPTIONS)" ECO_WIRING_CHECK=$(ECO_WIRING_CHECK)

.PHONY: eco-connect eco-route eco-finish eco-route-report eco-picture

$(ECO_START_ODB): $(FINAL_GDS) ;

$(eval $(call flow_stamp,eco_connect,$(ECO_START_ODB) $(ECO_GATE_LIST),flow/eco_connect.tcl,))
$(eval $(call flow_stamp,eco_route,$(ECO_CONNECT_DEF),$(ECO_TOUCHED) $(FINAL_DEF) flow/eco_route.tcl flow/eco_splice.py $(ECO_WIRING_CHECK),$(ECO_TOP_LAYER) $(ECO_ROUTE_OPTIONS)))
$(eval $(call flow_stamp,eco_finish,$(ECO_SPLICED_DEF),$(ECO_CONNECT)/marks.txt flow/eco_finish.tcl flow/eco_drc.tcl flow/config.mk $(FLOW_RESULTS)/final/eider_rtt.sdc $(ECO_WIRING_CHECK),))

# Connect the gate list
eco-connect: $(ECO_CONNECT_DEF)

$(ECO_TOUCHED) $(ECO_CONNECT)/marks.txt: $(ECO_CONNECT_DEF) ;

$(ECO_CONNECT_DEF): SHELL := /bin/bash
$(ECO_CONNECT_DEF): $(FLOW_STAMPS)/eco_connect.sum
	@mkdir -p $(@D)
	$(ECO_RUN) ODB_FILE=$(abspath $(ECO_START_ODB)) GATE_LIST=$(abspath $(ECO_GATE_LIST)) \
	  OUT_ODB=$(abspath $(@D))/eider_rtt.odb OUT_DEF=$(abspath $@) TOUCHED_FILE=$(abspath $(ECO_TOUCHED)) \
	  MARKS_FILE=$(abspath $(@D))/marks.txt \
	  $(PNR_TOOL) -exit -no_init -threads $(FLOW_CORES) flow/eco_connect.tcl 2>&1 | tee $(@D)/connect.log | grep '^eco_connect'

# Route the touched nets with every other net held, then splice
# The scratch layout is large and only its touched nets are kept, so it is
# removed once the splice and the comparison with release 1.4 pass.
eco-route: $(ECO_SPLICED_DEF)

$(ECO_SPLICED_DEF): SHELL := /bin/bash
$(ECO_SPLICED_DEF): $(FLOW_STAMPS)/eco_route.sum
	@mkdir -p $(@D)
	$(ECO_RUN) DEF_FILE=$(abspath $(ECO_CONNECT_DEF)) TOUCHED_FILE=$(abspath $(ECO_TOUCHED)) ECO_TOP_LAYER=$(ECO_TOP_LAYER) \
	  OUT_DEF=$(abspath $(@D))/scratch.def DRC_FILE=$(abspath $(@D))/drc.rpt \
	  $(PNR_TOOL) -exit -no_init -threads $(FLOW_CORES) flow/eco_route.tcl 2>&1 | tee $(@D)/route.log | grep -E '^eco_(route|wiring)'
	@test -f $(@D)/drc.rpt || { echo "eco-route: FAIL, the router wrote no violation report"; exit 1; }
	@test ! -s $(@D)/drc.rpt || { echo "eco-route: FAIL, the router left violations in $(@D)/drc.rpt"; exit 1; }
	@echo "eco-route: no router violations on the touched nets"
	$(PYTHON) flow/eco_splice.py splice --touched $(ECO_TOUCHED) --patched $(ECO_CONNECT_DEF) --routed $(@D)/scratch.def --output $@.new
	$(PYTHON) flow/eco_splice.py compare --touched $(ECO_TOUCHED) --before $(FINAL_DEF) --after $@.new \
	  --lef $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef --report $(@D)/layers.txt
	rm -f $(@D)/scratch.def
	mv $@.new $@

# Final layout, report, netlist, parasitics and GDS
# The spliced layout is saved as the fill stage's result of its own flow
# variant, and the flow's final report and GDS merge then run on it as on
# release 1.4. The final DEF is compared with release 1.4's again, and the
# router checks the whole layout.
eco-finish: $(ECO_FINAL_GDS)

$(ECO_FINAL)/eider_rtt.odb $(ECO_FINAL_DEF) $(ECO_FINAL)/eider_rtt.v $(ECO_FINAL)/eider_rtt.spef $(ECO_FINAL)/eider_rtt.sdc: $(ECO_FINAL_GDS) ;

$(ECO_FINAL_GDS): SHELL := /bin/bash
$(ECO_FINAL_GDS): $(FLOW_STAMPS)/eco_finish.sum
	@mkdir -p $(@D) $(ECO_ORFS_RESULTS)
	$(ECO_RUN) DEF_FILE=$(abspath $(ECO_SPLICED_DEF)) MARKS_FILE=$(abspath $(ECO_CONNECT))/marks.txt \
	  OUT_ODB=$(ECO_ORFS_RESULTS)/6_1_fill.odb \
	  $(PNR_TOOL) -exit -no_init -threads $(FLOW_CORES) flow/eco_finish.tcl 2>&1 | tee $(@D)/finish.log | grep -E '^eco_(finish|wiring)'
	cp $(FLOW_RESULTS)/final/eider_rtt.sdc $(ECO_ORFS_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-gds
	cp $(ECO_ORFS_RESULTS)/6_final.odb $(@D)/eider_rtt.odb
	cp $(ECO_ORFS_RESULTS)/6_final.def $(ECO_FINAL_DEF)
	cp $(ECO_ORFS_RESULTS)/6_final.v $(@D)/eider_rtt.v
	cp $(ECO_ORFS_RESULTS)/6_1_fill.sdc $(@D)/eider_rtt.sdc
	cp $(ECO_ORFS_RESULTS)/6_final.spef $(@D)/eider_rtt.spef
	cp $(ECO_ORFS_LOGS)/6_report.log $(@D)/report.log
	$(PYTHON) flow/eco_splice.py compare --touched $(ECO_TOUCHED) --before $(FINAL_DEF) --after $(ECO_FINAL_DEF) \
	  --lef $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef --report $(@D)/layers.txt
	$(ECO_RUN) ODB_FILE=$(abspath $(@D))/eider_rtt.odb DRC_FILE=$(abspath $(@D))/drc.rpt \
	  $(PNR_TOOL) -exit -no_init -threads $(FLOW_CORES) flow/eco_drc.tcl 2>&1 | tee $(@D)/drc.log | grep '^eco_drc'
	cp $(ECO_ORFS_RESULTS)/6_final.gds $@

# Routed timing at SS and FF in both modes, before and after the change
# Each mode's constraints are written as plain SDC on the routed layout by
# the hand-off script, so that the port budgets follow the built trees.
ECO_MODES := func scan_shift

eco-route-report: SHELL := /bin/bash
eco-route-report: $(ECO_FINAL_GDS) $(FINAL_GDS)
	@mkdir -p $(ECO_REPORTS)
	@for mode in $(ECO_MODES); do \
	  for layout in release eco; do \
	    if [ $$layout = eco ]; then final=$(abspath $(ECO_FINAL)); script=flow/eco_timing.tcl; \
	    else final=$(abspath $(FLOW_RESULTS))/final; script=flow/report_routed.tcl; fi; \
	    echo "eco-route-report: $$layout layout in $$mode"; \
	    ( $(ECO_RUN) MODE=$$mode CONSTRAINTS_FILE=$(CURDIR)/constraints/$$mode.sdc SDC_OUT=$(abspath $(ECO_REPORTS))/$${layout}_$$mode.sdc \
	      ODB_FILE=$$final/eider_rtt.odb SPEF_FILE=$$final/eider_rtt.spef \
	      $(PNR_TOOL) -exit -no_init -threads $(FLOW_CORES) flow/handoff_sdc.tcl > $(ECO_REPORTS)/$${layout}_$${mode}_sdc.log 2>&1 && \
	      ODB_FILE=$$final/eider_rtt.odb SPEF_FILE=$$final/eider_rtt.spef SDC_FILE=$(abspath $(ECO_REPORTS))/$${layout}_$$mode.sdc \
	      $(PNR_TOOL) -exit -no_init -threads $(FLOW_CORES) $$script 2>&1 | sed '/^\[INFO/d; /^read /d' > $(ECO_REPORTS)/$${layout}_$$mode.txt ) \
	      || { echo "eco-route-report: FAIL, timing of the $$layout layout in $$mode did not run"; exit 1; }; \
	    grep -h -E '^(report_routed|eco_timing):' $(ECO_REPORTS)/$${layout}_$$mode.txt | sed "s/^/$$layout $$mode /"; \
	  done; \
	done

# Picture of the change
eco-picture: $(ECO_PICTURE)

$(ECO_PICTURE): $(ECO_FINAL_GDS)
	DEF_FILE=$(abspath $(ECO_FINAL_DEF)) TOUCHED_FILE=$(abspath $(ECO_TOUCHED)) PLATFORM_DIR=$(abspath $(FLOW_PLATFORM)) \
	  IMAGE_FILE=$(abspath $(ECO_DIR))/eco_full.png PICTURE_AREA="$(ECO_PICTURE_AREA)" \
	  QT_QPA_PLATFORM=offscreen $(IMAGE_TOOL) -exit -no_init -no_splash -gui flow/eco_picture.tcl
	$(PYTHON) flow/shrink_png.py $(ECO_DIR)/eco_full.png $@
