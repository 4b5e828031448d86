# Power by group

POWER_RUN ?= $(BUILD)/signoff/eider_rtt
POWER_DEF ?=
POWER_REPORT := $(BUILD)/reports/power_groups.txt

.PHONY: power-groups

# Share out a sign-off run's power and estimate what gating the macro clocks leaves
power-groups:
	$(PYTHON) checks/power_groups.py $(POWER_RUN) $(if $(POWER_DEF),--def $(POWER_DEF)) --output $(POWER_REPORT)
