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
