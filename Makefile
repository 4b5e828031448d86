# Eider-RTT

PYTHON ?= python3
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
BUILD ?= build

include tools/sim.mk
-include tools/flow.mk
-include tools/checks.mk
-include tools/handoff.mk
-include $(sort $(wildcard mk/*.mk))

.PHONY: all
all:

# Continuous integration: unit benches, the probe's hit vector assertion on a
# late compare, the top-level bench under sign-off,
# the floorplan check and the early sign-off check on the placed layout, the
# flow at full size through detailed routing to GDS, the spare cell rules, the
# scan chain rules and the routed check on the final layout, and the
# equivalence of the routed netlist
CI_OUT := $(BUILD)/ci
UNIT_CHECKS := pixel-path pairing stereo indexer pose pose-step control

.PHONY: ci ci-units ci-function ci-early cases-check
ci: cases-check flag-reads ci-units probe-late ci-function place-def check-floorplan ci-early finish check-spares check-chains check-routed equivalence-routed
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

# Sign-off
# The flow is rebuilt from nothing to GDS, and the sign-off command and the
# project's own checks then judge the final layout. Every step runs even
# when one before it fails, and the summary gives each step's result.
FINAL_DIR = $(FLOW_RESULTS)/final
SIGNOFF_STATUS := $(BUILD)/signoff_steps
# A sign-off run either writes its figures to runs/signoff.csv or, with
# SIGNOFF_RELEASE=1, applies the release bars and compares its figures with
# that file, which must then hold those of the same layout
SIGNOFF_RELEASE ?=
SIGNOFF_RUN_FLAGS := $(if $(SIGNOFF_RELEASE),--release,--record)
SIGNOFF_STEPS := flow-clean finish power-sources signoff-run reset-xstate reset-xstate-netlist \
	reset-xstate-layout scan-shift probe-slack clock-report check-floorplan check-spares check-routed

SIGNOFF_ARGS_reset-xstate-layout = SCAN_ODB=$(FINAL_DIR)/eider_rtt.odb
SIGNOFF_ARGS_scan-shift = SCAN_ODB=$(FINAL_DIR)/eider_rtt.odb
SIGNOFF_ARGS_probe-slack = PROBE_ODB=$(FINAL_DIR)/eider_rtt.odb SPEF_FILE=$(abspath $(FINAL_DIR))/eider_rtt.spef
SIGNOFF_ARGS_clock-report = CLOCK_ODB=$(FINAL_DIR)/eider_rtt.odb SPEF_FILE=$(abspath $(FINAL_DIR))/eider_rtt.spef

define newline


endef

.PHONY: signoff signoff-run
signoff: SHELL := /bin/bash
signoff:
	@rm -rf $(SIGNOFF_STATUS)
	$(foreach step,$(SIGNOFF_STEPS),@mkdir -p $(SIGNOFF_STATUS); echo "signoff: $(step)"; \
	  set -o pipefail; $(MAKE) --no-print-directory $(step) $(SIGNOFF_ARGS_$(step)) 2>&1 | tee $(SIGNOFF_STATUS)/$(step).log; \
	  echo "$(step) $$?" >> $(SIGNOFF_STATUS)/status$(newline))
	@echo "signoff: summary, logs in $(SIGNOFF_STATUS)"; \
	failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  status=$$(awk -v step=$$step '$$1 == step { print $$2 }' $(SIGNOFF_STATUS)/status 2>/dev/null); \
	  if [ "$$status" = 0 ]; then result=pass; else result="FAIL ($${status:-no result})"; failed=$$((failed + 1)); fi; \
	  printf 'signoff: %-22s %s\n' $$step "$$result"; \
	done; \
	if [ $$failed -ne 0 ]; then echo "signoff: $$failed of $(words $(SIGNOFF_STEPS)) steps failed"; exit 1; fi; \
	echo "signoff: every step passed"

# Whole sign-off run
# The configuration reads its layout under build/, so BUILD must be that
# folder or the one that build links to.
signoff-run:
	@test "$(realpath $(BUILD))" = "$(realpath build)" || \
	  { echo "signoff-run: the configuration reads build/, which is not $(BUILD)"; exit 1; }
	signoff run signoff/eider_rtt.toml -j 4 $(SIGNOFF_RUN_FLAGS)
