# Eider-RTT

PYTHON ?= python3
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants
BUILD ?= build

include tools/sim.mk
-include tools/flow.mk
-include tools/checks.mk
-include $(sort $(wildcard mk/*.mk))

.PHONY: all
all:

# Continuous integration: unit benches, the top-level bench under sign-off,
# the flow at full size through placement, the early sign-off check, the
# equivalence of the last netlist and the floorplan check
CI_OUT := $(BUILD)/ci
UNIT_CHECKS := pixel-path stereo indexer pose pose-step control

.PHONY: ci ci-units ci-function ci-early cases-check
ci: cases-check ci-units ci-function place-def check-floorplan ci-early eqcheck
	@echo "ci: every step passed"

ci-units:
	@for unit in $(UNIT_CHECKS); do echo "ci: unit $$unit"; $(MAKE) --no-print-directory $$unit || exit 1; done

ci-function:
	signoff run signoff/eider_rtt.toml --only $(CI_FUNCTION_CHECKS) --out $(CI_OUT)/function

ci-early: place-def
	signoff run signoff/eider_rtt.toml --early $(PLACE_DEF) --out $(CI_OUT)/early

# Fail when the committed bench cases no longer follow the model
cases-check:
	rm -rf $(CI_OUT)/cases
	mkdir -p $(CI_OUT)
	$(PYTHON) model/gen_cases.py --output $(CI_OUT)/cases > $(CI_OUT)/cases.log
	diff -r -q tests/cases/bench $(CI_OUT)/cases
	@echo "cases-check: the committed bench cases follow the model"

# Write the drop analysis's feed points from the routed DEF
power-sources: $(FLOW_RESULTS)/final/eider_rtt.def
	$(PYTHON) flow/power_sources.py $< signoff/power_sources.toml
