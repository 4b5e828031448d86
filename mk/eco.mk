# Release 1.5: metal-only change on the release 1.4 database

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-source

# Patched copy of the RTL, model, bench and cases
# The release 1.4 files stay as they are. The copy takes every patch in
# eco/ in name order, and its bench cases are written again from its model.
eco-source:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests/cases
	cp -r rtl model tb models $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do echo "eco: applying $$patch"; patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	$(PYTHON) $(ECO_SRC)/model/gen_cases.py --output $(ECO_SRC)/tests/cases/bench > $(ECO_DIR)/cases.log
	@echo "eco: patched copy in $(ECO_SRC), $(words $(ECO_PATCHES)) patches"

# Synthesis of the patched copy
# This netlist is the reference of the change's equivalence. It is made with
# the release's synthesis script and settings in a build folder of its own.
ECO_SYNTH := $(ECO_DIR)/flow/results/synth/eider_rtt.v

.PHONY: eco-synth
eco-synth: eco-source
	$(MAKE) --no-print-directory synth BUILD=$(ECO_DIR) FLOW_RTL="$(sort $(abspath $(wildcard $(ECO_SRC)/rtl/*.v) $(addprefix $(ECO_SRC)/,$(wildcard rtl/*.v))))"
	@test -s $(ECO_SYNTH) || { echo "eco: no patched synthesis netlist"; false; }
