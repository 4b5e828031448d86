# Pixel path unit: front end and labeler of one camera

PIXEL_PATH_BUILD := $(BUILD)/pixel_path
PIXEL_PATH_FILES := tests/unit/pixel_path/files.f
PIXEL_PATH_SOURCES := $(shell cat $(PIXEL_PATH_FILES))
PIXEL_PATH_VERILATOR := $(PIXEL_PATH_BUILD)/verilator/Vtb_pixel_path
PIXEL_PATH_RUN := tests/unit/pixel_path/run_cases.sh

.PHONY: pixel-path pixel-path-cases pixel-path-sim pixel-path-verilator pixel-path-synth

pixel-path: pixel-path-sim pixel-path-verilator

# Regenerate the cases from the model
pixel-path-cases:
	$(PYTHON) tests/cases/unit_pixel_path/generate.py

# Run every case in the simulator
pixel-path-sim:
	$(PIXEL_PATH_RUN) $(PIXEL_PATH_BUILD)/sim $(SIM_RUN) $(PIXEL_PATH_SOURCES)

# Run every case in Verilator
pixel-path-verilator: $(PIXEL_PATH_VERILATOR)
	$(PIXEL_PATH_RUN) $(PIXEL_PATH_BUILD)/verilator-logs $(PIXEL_PATH_VERILATOR)

$(PIXEL_PATH_VERILATOR): $(PIXEL_PATH_SOURCES)
	@mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-LATCH -Wno-WIDTH --top-module tb_pixel_path \
	  -Mdir $(@D) -j 4 $(PIXEL_PATH_SOURCES) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

# Synthesize one front end and one labeler at the slow corner with LVT cells
PIXEL_PATH_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
PIXEL_PATH_LIBS := $(addprefix $(PIXEL_PATH_LIB_DIR)/asap7sc7p5t_,SEQ_LVT_SS_nldm_220123.lib \
	AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz \
	SIMPLE_LVT_SS_nldm_211120.lib.gz) \
	$(PIXEL_PATH_LIB_DIR)/fakeram7_256x32.lib $(PIXEL_PATH_LIB_DIR)/fakeram7_64x256.lib
PIXEL_PATH_LEFS := $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef

# Synthesize the pair for the paths between the units, and each unit for its size
PIXEL_PATH_TOPS := pixel_path_pair eider_front_end eider_labeler

pixel-path-synth: $(addprefix pixel-path-synth-,$(PIXEL_PATH_TOPS))

pixel-path-synth-%:
	@mkdir -p $(PIXEL_PATH_BUILD)/synth-$*
	@echo "pixel_path: synthesis of $*"
	DESIGN_NAME=$* PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  SYNTH_DIR=$(abspath $(PIXEL_PATH_BUILD))/synth-$* NUM_CORES=$(FLOW_CORES) \
	  LIB_FILES="$(PIXEL_PATH_LIBS)" DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*" \
	  TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  SC_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  ADDITIONAL_LEFS="$(PIXEL_PATH_LEFS)" \
	  VERILOG_FILES="$(filter rtl/% tests/unit/pixel_path/pixel_path_pair.v,$(PIXEL_PATH_SOURCES))" \
	  SDC_FILE=tests/unit/pixel_path/$(patsubst eider_%,%_unit,$*).sdc SDC_HELPER_DIR=tests/unit/pixel_path \
	  $(SYNTH_TOOL) tools/synth.tcl > $(PIXEL_PATH_BUILD)/synth-$*/synth.log 2>&1 || { tail -20 $(PIXEL_PATH_BUILD)/synth-$*/synth.log; exit 1; }
	@grep -h -E "FLOW-040|FLOW-046|^cells|^registers|^worst" $(PIXEL_PATH_BUILD)/synth-$*/synth.log
