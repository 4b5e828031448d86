# Indexer and load port unit

INDEXER_BUILD := $(BUILD)/indexer
INDEXER_CASES := frames ambiguous load_probe runs errors full

INDEXER_RTL := \
	rtl/eider_load_port.v \
	rtl/eider_indexer.v \
	$(sort $(wildcard rtl/eider_ix_*.v)) \
	rtl/eider_sram_128x64.v \
	rtl/eider_sram_256x128.v \
	rtl/eider_sram_clock_gate.v \
	rtl/eider_clock_gate.v

INDEXER_MODELS := \
	models/fakeram7_128x64.v \
	models/fakeram_256x128.v \
	models/ICGx1_ASAP7_75t_L.v \
	models/ICGx4_ASAP7_75t_L.v

INDEXER_BENCH := tests/unit/indexer/tb_indexer.sv
INDEXER_SOURCES := $(INDEXER_BENCH) $(INDEXER_RTL) $(INDEXER_MODELS)

.PHONY: indexer indexer-cases indexer-verilator $(addprefix indexer-,$(INDEXER_CASES))

indexer-cases:
	$(PYTHON) tests/cases/unit_indexer/gen_cases.py

indexer: $(addprefix indexer-,$(INDEXER_CASES))

$(addprefix indexer-,$(INDEXER_CASES)): indexer-%:
	@mkdir -p $(INDEXER_BUILD)
	$(SIM_RUN) --timescale 1ns/1ps --top tb_indexer $(INDEXER_SOURCES) +case=$* \
		> $(INDEXER_BUILD)/$*.log 2>&1 || (tail -20 $(INDEXER_BUILD)/$*.log; exit 1)
	@grep "passed" $(INDEXER_BUILD)/$*.log

indexer-verilator:
	@mkdir -p $(INDEXER_BUILD)/verilator
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		--top-module tb_indexer -Mdir $(INDEXER_BUILD)/verilator -o tb_indexer \
		$(INDEXER_SOURCES) > $(INDEXER_BUILD)/verilator/build.log 2>&1 \
		|| (tail -20 $(INDEXER_BUILD)/verilator/build.log; exit 1)
	@for name in $(INDEXER_CASES); do \
		$(INDEXER_BUILD)/verilator/tb_indexer +case=$$name +verilator+error+limit+50 > $(INDEXER_BUILD)/verilator/$$name.log 2>&1 \
			|| { tail -20 $(INDEXER_BUILD)/verilator/$$name.log; exit 1; }; \
		grep "passed" $(INDEXER_BUILD)/verilator/$$name.log; \
	done
