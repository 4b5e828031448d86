# Control units

CONTROL_BUILD := $(BUILD)/control
CONTROL_FILES := tests/unit/control/files.f
CONTROL_CASES := tests/cases/unit_control/packets.hex

.PHONY: control control-cases control-sim control-verilator

control: control-sim control-verilator

# Regenerate the packet cases from the model
control-cases:
	$(PYTHON) tests/cases/unit_control/gen_cases.py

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
