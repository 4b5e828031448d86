# Pose solve step unit

STEP_BUILD := $(BUILD)/pose_step
STEP_CASES := tests/cases/unit_pose_step
STEP_CASE_SCRIPT := $(STEP_CASES)/gen_cases.py
STEP_MODEL := model/eider/pose_step.py model/eider/pose_step_rom.py model/eider/pose.py model/eider/formats.py
STEP_CASE_FILES := $(addprefix $(STEP_CASES)/,count.hex sums.hex inputs.hex expect.hex names.txt \
	float_count.hex mac.hex reciprocal.hex)
STEP_FILES := tests/unit/pose_step/files.f
STEP_FLOAT_FILES := tests/unit/pose_step/float_files.f
STEP_RTL := rtl/eider_clock_gate.v rtl/eider_pose_step.v $(sort $(wildcard rtl/eider_pstep_*.v))
STEP_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-LATCH -j 4

.PHONY: pose-step pose-step-model pose-step-cases pose-step-rom pose-step-sim pose-step-verilator \
	pose-step-synth

pose-step: pose-step-model pose-step-sim pose-step-verilator

# Check the model's arithmetic, its convergence and its program
pose-step-model:
	$(PYTHON) tests/unit/pose_step/test_model.py

# Write the program ROM from the model's program
pose-step-rom:
	cd model && $(PYTHON) -m eider.pose_step_rom --out ../rtl/eider_pstep_rom.v

# Regenerate the cases from the model
pose-step-cases: $(STEP_CASE_FILES)

$(STEP_CASE_FILES) &: $(STEP_CASE_SCRIPT) $(STEP_MODEL)
	$(PYTHON) $(STEP_CASE_SCRIPT) --out $(STEP_CASES)

# Run both benches in the simulator
pose-step-sim: $(STEP_CASE_FILES)
	@mkdir -p $(STEP_BUILD)
	$(SIM_RUN) -f $(STEP_FLOAT_FILES) --top float_tb 2>&1 | tee $(STEP_BUILD)/float_sim.log
	grep -q "^2 passed, 0 failed" $(STEP_BUILD)/float_sim.log
	$(SIM_RUN) -f $(STEP_FILES) --top pose_step_tb 2>&1 | tee $(STEP_BUILD)/sim.log
	grep -q "^[0-9]* passed, 0 failed" $(STEP_BUILD)/sim.log

# Run the same benches in Verilator
pose-step-verilator: $(STEP_CASE_FILES)
	@mkdir -p $(STEP_BUILD)
	$(STEP_VERILATOR) --top-module float_tb -f $(STEP_FLOAT_FILES) --Mdir $(STEP_BUILD)/float_verilator \
	  > $(STEP_BUILD)/float_verilator_build.log 2>&1 || (cat $(STEP_BUILD)/float_verilator_build.log; false)
	$(STEP_BUILD)/float_verilator/Vfloat_tb 2>&1 | tee $(STEP_BUILD)/float_verilator.log
	grep -q "^2 passed, 0 failed" $(STEP_BUILD)/float_verilator.log
	$(STEP_VERILATOR) --top-module pose_step_tb -f $(STEP_FILES) --Mdir $(STEP_BUILD)/verilator \
	  > $(STEP_BUILD)/verilator_build.log 2>&1 || (cat $(STEP_BUILD)/verilator_build.log; false)
	$(STEP_BUILD)/verilator/Vpose_step_tb 2>&1 | tee $(STEP_BUILD)/verilator.log
	grep -q "^[0-9]* passed, 0 failed" $(STEP_BUILD)/verilator.log

# Synthesize the step alone at the slow corner with LVT cells
STEP_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
STEP_LIBS := $(addprefix $(STEP_LIB_DIR)/asap7sc7p5t_,SEQ_LVT_SS_nldm_220123.lib AO_LVT_SS_nldm_211120.lib.gz \
	INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz)

STEP_PERIOD ?= 909

pose-step-synth:
	@mkdir -p $(STEP_BUILD)/synth
	DESIGN_NAME=eider_pose_step PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SYNTH_DIR=$(STEP_BUILD)/synth \
	  NUM_CORES=$(FLOW_CORES) LIB_FILES="$(STEP_LIBS)" DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*" \
	  TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  SC_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef ADDITIONAL_LEFS= \
	  VERILOG_FILES="$(STEP_RTL)" SDC_FILE=tests/unit/pose_step/pose_step_unit.sdc \
	  SDC_HELPER_DIR=tests/unit/pose_step STEP_PERIOD=$(STEP_PERIOD) \
	  $(SYNTH_TOOL) tools/synth.tcl > $(STEP_BUILD)/synth/synth.log 2>&1 || (tail -20 $(STEP_BUILD)/synth/synth.log; false)
	@grep -h "FLOW-040" $(STEP_BUILD)/synth/synth.log
