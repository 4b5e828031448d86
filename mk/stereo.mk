# Stereo unit

STEREO_BUILD := $(BUILD)/stereo
STEREO_RTL := rtl/eider_stereo.v $(sort $(wildcard rtl/eider_st_*.v)) rtl/eider_clock_gate.v models/ICGx1_ASAP7_75t_L.v
STEREO_BENCH := tests/unit/stereo/tb_stereo.sv tests/unit/stereo/tb_stereo_source.sv
STEREO_VERILATOR := $(STEREO_BUILD)/verilator/Vtb_stereo

.PHONY: stereo stereo-cases stereo-lint stereo-sim stereo-verilator

stereo: stereo-lint stereo-sim stereo-verilator

# Regenerate the cases from the model
stereo-cases:
	$(PYTHON) tests/cases/unit_stereo/generate.py

# Lint the unit
stereo-lint:
	@echo "stereo: lint"
	verilator --lint-only -Wall --top-module eider_stereo tests/unit/stereo/lint.vlt $(STEREO_RTL)

# Every case in the simulator
stereo-sim:
	tests/unit/stereo/run_cases.sh $(STEREO_BUILD)/sim $(SIM_RUN) $(STEREO_BENCH) $(STEREO_RTL)

# Every case in Verilator
stereo-verilator: $(STEREO_VERILATOR)
	tests/unit/stereo/run_cases.sh $(STEREO_BUILD)/verilator-logs $(STEREO_VERILATOR)

$(STEREO_VERILATOR): $(STEREO_BENCH) $(STEREO_RTL)
	@mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-LATCH -Wno-WIDTH --top-module tb_stereo \
	  -Mdir $(@D) $(STEREO_BENCH) $(STEREO_RTL) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }
