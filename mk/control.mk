# Control units

CONTROL_BUILD := $(BUILD)/control
CONTROL_FILES := tests/unit/control/files.f
CONTROL_CASES := tests/cases/unit_control/packets.hex

CONTROL_LINT_TOPS := eider_result_sender eider_list_release eider_status

.PHONY: control control-cases control-lint control-sim control-verilator

control: control-lint control-sim control-verilator

# Regenerate the packet cases from the model
control-cases:
	$(PYTHON) tests/cases/unit_control/gen_cases.py

# Lint the result sender, the list release and the status unit
control-lint:
	@for top in $(CONTROL_LINT_TOPS); do echo "control: lint $$top"; \
	  verilator --lint-only -Wall --top-module $$top tests/unit/control/lint.vlt \
	    rtl/$$top.v rtl/eider_clock_gate.v models/ICGx1_ASAP7_75t_L.v || exit 1; done

# Run the bench in the simulator
control-sim: $(CONTROL_CASES)
	mkdir -p $(CONTROL_BUILD)
	$(SIM_RUN) -f $(CONTROL_FILES) --top control_tb 2>&1 | tee $(CONTROL_BUILD)/sim.log
	grep -q "^CONTROL PASS" $(CONTROL_BUILD)/sim.log

# Run the same bench in Verilator
control-verilator: $(CONTROL_CASES)
	mkdir -p $(CONTROL_BUILD)
	verilator --binary --timing -Wno-LATCH --top-module control_tb -f $(CONTROL_FILES) --Mdir $(CONTROL_BUILD)/verilator -j 4 > $(CONTROL_BUILD)/verilator_build.log 2>&1 || (cat $(CONTROL_BUILD)/verilator_build.log; false)
	$(CONTROL_BUILD)/verilator/Vcontrol_tb +verilator+error+limit+100 2>&1 | tee $(CONTROL_BUILD)/verilator.log
	grep -q "^CONTROL PASS" $(CONTROL_BUILD)/verilator.log
