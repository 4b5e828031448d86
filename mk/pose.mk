# Pose solver unit

POSE_BUILD := $(BUILD)/pose
POSE_FILES := tests/unit/pose/files.f
POSE_CASE_SCRIPT := tests/cases/unit_pose/gen_cases.py
POSE_LANE_FILES := tests/unit/pose/lane_files.f
POSE_LANE_CASES := tests/cases/unit_pose/lane
POSE_LANE_CASE_FILES := $(addprefix $(POSE_LANE_CASES)/,lane_pose.hex lane_pair.hex lane_expect.hex)

# Use the solve step once its RTL and model exist, else the bench's stand-in
POSE_STEP ?= $(if $(and $(wildcard rtl/eider_pose_step.v),$(wildcard model/eider/pose_step.py)),real,standin)

ifeq ($(POSE_STEP),real)
POSE_STEP_RTL := rtl/eider_pose_step.v $(sort $(wildcard rtl/eider_pstep_*.v))
POSE_STEP_MODEL := model/eider/pose_step.py
POSE_CASES := tests/cases/unit_pose/step
else
POSE_STEP_RTL := tests/unit/pose/eider_pose_step_standin.v
POSE_STEP_MODEL := tests/unit/pose/standin_step.py
POSE_CASES := tests/cases/unit_pose/standin
endif

# Synthesis keeps the step as a black box until its RTL exists
ifeq ($(POSE_STEP),real)
POSE_SYNTH_STEP := $(POSE_STEP_RTL)
else
POSE_SYNTH_STEP := tests/unit/pose/eider_pose_step_box.v
endif

POSE_CASE_FILES := $(addprefix $(POSE_CASES)/,frame.hex match.hex entry.hex pose.hex sums.hex)
POSE_RTL := $(filter rtl/%,$(shell cat $(POSE_FILES))) $(POSE_SYNTH_STEP)

.PHONY: pose pose-cases pose-sim pose-verilator pose-lane pose-lint pose-synth pose-loop

pose: pose-lint pose-lane pose-sim pose-verilator

# Regenerate the cases from the model
pose-cases: $(POSE_CASE_FILES) $(POSE_LANE_CASE_FILES)

$(POSE_LANE_CASE_FILES) &: tests/cases/unit_pose/gen_lane_cases.py model/eider/pose.py model/eider/formats.py
	$(PYTHON) tests/cases/unit_pose/gen_lane_cases.py --out $(POSE_LANE_CASES)

$(POSE_CASE_FILES) &: $(POSE_CASE_SCRIPT) model/eider/pose.py model/eider/formats.py $(POSE_STEP_MODEL)
	$(PYTHON) $(POSE_CASE_SCRIPT) --step $(POSE_STEP) --out $(POSE_CASES)

# Run the bench in the simulator
pose-sim: $(POSE_CASE_FILES)
	@mkdir -p $(POSE_BUILD)
	@echo "pose: simulating with the $(POSE_STEP) solve step"
	$(SIM_RUN) -f $(POSE_FILES) $(POSE_STEP_RTL) --top pose_tb +cases=$(POSE_CASES) 2>&1 | tee $(POSE_BUILD)/sim.log
	grep -q "^[0-9]* passed, 0 failed" $(POSE_BUILD)/sim.log

# Run the lane bench, which reaches the clamps and extremes, in both simulators
pose-lane: $(POSE_LANE_CASE_FILES)
	@mkdir -p $(POSE_BUILD)
	$(SIM_RUN) -f $(POSE_LANE_FILES) --top lane_tb +cases=$(POSE_LANE_CASES) 2>&1 | tee $(POSE_BUILD)/lane_sim.log
	grep -q "^1 passed, 0 failed" $(POSE_BUILD)/lane_sim.log
	verilator --binary --timing -Wno-fatal -Wno-LATCH --top-module lane_tb -f $(POSE_LANE_FILES) \
	  --Mdir $(POSE_BUILD)/lane_verilator -j 4 > $(POSE_BUILD)/lane_verilator_build.log 2>&1 || (cat $(POSE_BUILD)/lane_verilator_build.log; false)
	$(POSE_BUILD)/lane_verilator/Vlane_tb +cases=$(POSE_LANE_CASES) 2>&1 | tee $(POSE_BUILD)/lane_verilator.log
	grep -q "^1 passed, 0 failed" $(POSE_BUILD)/lane_verilator.log

# Run the same bench in Verilator
pose-verilator: $(POSE_CASE_FILES)
	@mkdir -p $(POSE_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-LATCH --top-module pose_tb -f $(POSE_FILES) $(POSE_STEP_RTL) \
	  --Mdir $(POSE_BUILD)/verilator -j 4 > $(POSE_BUILD)/verilator_build.log 2>&1 || (cat $(POSE_BUILD)/verilator_build.log; false)
	$(POSE_BUILD)/verilator/Vpose_tb +cases=$(POSE_CASES) 2>&1 | tee $(POSE_BUILD)/verilator.log
	grep -q "^[0-9]* passed, 0 failed" $(POSE_BUILD)/verilator.log

# Lint the solver with its solve step
pose-lint:
	@echo "pose: lint"
	verilator --lint-only -Wall --top-module eider_pose_solver tests/unit/pose/lint.vlt \
	  $(filter rtl/% models/%,$(shell cat $(POSE_FILES))) rtl/eider_pose_step.v $(sort $(wildcard rtl/eider_pstep_*.v))

# Synthesize the solver alone at the slow corner with LVT cells
POSE_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
POSE_LIBS := $(addprefix $(POSE_LIB_DIR)/asap7sc7p5t_,SEQ_LVT_SS_nldm_220123.lib AO_LVT_SS_nldm_211120.lib.gz \
	INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz)

POSE_PERIOD ?= 909

pose-synth:
	@mkdir -p $(POSE_BUILD)/synth
	@echo "pose: synthesis with the $(POSE_STEP) solve step"
	DESIGN_NAME=eider_pose_solver PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SYNTH_DIR=$(POSE_BUILD)/synth \
	  NUM_CORES=$(FLOW_CORES) LIB_FILES="$(POSE_LIBS)" DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*" \
	  TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  SC_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef ADDITIONAL_LEFS= \
	  VERILOG_FILES="$(POSE_RTL)" SDC_FILE=tests/unit/pose/pose_unit.sdc SDC_HELPER_DIR=tests/unit/pose \
	  POSE_PERIOD=$(POSE_PERIOD) \
	  $(SYNTH_TOOL) tools/synth.tcl > $(POSE_BUILD)/synth/synth.log 2>&1 || (tail -20 $(POSE_BUILD)/synth/synth.log; false)
	@grep -h "FLOW-040" $(POSE_BUILD)/synth/synth.log

# Time the accumulate loop on the synthesized netlist
pose-loop:
	LIB_FILES="$(POSE_LIBS)" NETLIST=$(POSE_BUILD)/synth/eider_pose_solver.v SDC_FILE=tests/unit/pose/pose_unit.sdc \
	  POSE_PERIOD=$(POSE_PERIOD) $(PNR_TOOL) -exit -no_init tests/unit/pose/loop_timing.tcl 2>&1 | tee $(POSE_BUILD)/synth/loop.txt
