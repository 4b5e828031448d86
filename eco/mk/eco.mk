# Release 1.5: metal-only change on the release 1.4 database

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-source

# Patched copy of the RTL, model, bench and cases
# The release 1.4 files stay as they are. The copy takes every patch in
# eco/ in name order, and its bench cases are written again from its model.
# It is built beside the old copy and replaces it only when they differ, so
# that a sign-off run that reads the copy is never left without it.
eco-source:
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new/tests/cases
	cp -r rtl model tb models $(ECO_SRC).new/
	@for patch in $(ECO_PATCHES); do echo "eco: applying $$patch"; patch -p1 -s -d $(ECO_SRC).new < $$patch || exit 1; done
	$(PYTHON) $(ECO_SRC).new/model/gen_cases.py --output $(ECO_SRC).new/tests/cases/bench > $(ECO_DIR)/cases.log
	@if [ -d $(ECO_SRC) ] && diff -r -q -x __pycache__ $(ECO_SRC) $(ECO_SRC).new > /dev/null; then \
	  rm -rf $(ECO_SRC).new; echo "eco: the patched copy in $(ECO_SRC) is up to date, $(words $(ECO_PATCHES)) patches"; \
	else \
	  rm -rf $(ECO_SRC); mv $(ECO_SRC).new $(ECO_SRC); echo "eco: patched copy in $(ECO_SRC), $(words $(ECO_PATCHES)) patches"; \
	fi

# Synthesis of the patched copy
# This netlist is the reference of the change's equivalence. It is made with
# the release's synthesis script and settings in a build folder of its own.
ECO_SYNTH := $(ECO_DIR)/flow/results/synth/eider_rtt.v

.PHONY: eco-synth
eco-synth: eco-source
	$(MAKE) --no-print-directory synth BUILD=$(ECO_DIR) FLOW_RTL="$(sort $(abspath $(wildcard $(ECO_SRC)/rtl/*.v) $(addprefix $(ECO_SRC)/,$(wildcard rtl/*.v))))"
	@test -s $(ECO_SYNTH) || { echo "eco: no patched synthesis netlist"; false; }

# Project checks on the release 1.5 layout
# Each runs the release check on the change's netlists and database, in a
# checks folder of its own.
ECO_FINAL := $(ECO_DIR)/final
ECO_CHECKS := $(ECO_DIR)/checks
ECO_RTL = $(addprefix $(ECO_SRC)/,$(sort $(wildcard rtl/*.v)))
ECO_SPARES := $(ECO_DIR)/spare_cells.txt
ECO_CHECK = $(MAKE) --no-print-directory CHECKS_BUILD=$(ECO_CHECKS)

.PHONY: eco-reset-xstate eco-reset-xstate-netlist eco-reset-xstate-layout eco-scan-shift eco-check-chains
.PHONY: eco-probe-slack eco-clock-report eco-check-spares eco-check-routed

eco-reset-xstate:
	$(ECO_CHECK) reset-xstate XSTATE_RTL="$(ECO_RTL)"

eco-reset-xstate-netlist:
	$(ECO_CHECK) reset-xstate-netlist XSTATE_NETLIST=$(ECO_SYNTH)

eco-reset-xstate-layout:
	$(ECO_CHECK) reset-xstate-layout SCAN_ODB=$(ECO_FINAL)/eider_rtt.odb

eco-scan-shift:
	$(ECO_CHECK) scan-shift SCAN_ODB=$(ECO_FINAL)/eider_rtt.odb

eco-check-chains:
	$(ECO_CHECK) check-chains CHAINS_ODB=$(ECO_FINAL)/eider_rtt.odb

eco-probe-slack:
	$(ECO_CHECK) probe-slack PROBE_ODB=$(ECO_FINAL)/eider_rtt.odb SPEF_FILE=$(abspath $(ECO_FINAL))/eider_rtt.spef

eco-clock-report:
	$(ECO_CHECK) clock-report CLOCK_ODB=$(ECO_FINAL)/eider_rtt.odb SPEF_FILE=$(abspath $(ECO_FINAL))/eider_rtt.spef

eco-check-routed:
	$(ECO_CHECK) check-routed ROUTED_ODB=$(ECO_FINAL)/eider_rtt.odb ROUTED_SPEF=$(ECO_FINAL)/eider_rtt.spef \
	  ROUTED_DRC=$(ECO_FINAL)/drc.rpt

# Spare rules, with the cells of the gate list allowed off their ties
$(ECO_SPARES): eco/gate_list.txt
	@mkdir -p $(@D)
	awk '$$1 ~ /^spare_/ { print $$1 }' $< | sort -u > $@
	@test -s $@ || { echo "eco: no spare cells in $<"; false; }

eco-check-spares: $(ECO_SPARES)
	$(ECO_CHECK) check-spares SPARES_DEF=$(ECO_FINAL)/eider_rtt.def SPARE_ECO_CELLS=$(abspath $(ECO_SPARES))

# Hand-off views of the release 1.5 layout
# The release 1.4 views stay in build/handoff, the change's go beside them.
.PHONY: eco-handoff
eco-handoff: $(ECO_FINAL)/eider_rtt.gds
	$(MAKE) --no-print-directory handoff HANDOFF_FINAL=$(abspath $(ECO_FINAL)) HANDOFF_GDS=$(ECO_FINAL)/eider_rtt.gds \
	  HANDOFF_DIR=$(BUILD)/handoff_eco HANDOFF_WORK=$(ECO_DIR)/handoff
