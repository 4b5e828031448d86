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

# Late compare
# The patch moves the hash compare one cycle later in a copy of the RTL, so
# that the hit vector is registered at edge 5. The target passes only when
# the unit bench stops on the probe's hit vector assertion in both simulators.
PROBE_LATE_BUILD := $(BUILD)/probe_late
PROBE_LATE_PATCH := tests/cases/probe_late/compare_late.patch
PROBE_LATE_CASE := frames
PROBE_LATE_MESSAGE := probe: hit vector at edge 4
PROBE_LATE_SOURCES = $(INDEXER_BENCH) $(patsubst rtl/%,$(PROBE_LATE_BUILD)/rtl/%,$(INDEXER_RTL)) $(INDEXER_MODELS)

.PHONY: probe-late

probe-late:
	@echo "probe-late: copying rtl/ and applying $(PROBE_LATE_PATCH)"
	rm -rf $(PROBE_LATE_BUILD)
	mkdir -p $(PROBE_LATE_BUILD)
	cp -r rtl $(PROBE_LATE_BUILD)/rtl
	patch -s -d $(PROBE_LATE_BUILD) -p1 < $(PROBE_LATE_PATCH)
	@echo "probe-late: running case $(PROBE_LATE_CASE) in the simulator"
	@if $(SIM_RUN) --timescale 1ns/1ps --top tb_indexer $(PROBE_LATE_SOURCES) +case=$(PROBE_LATE_CASE) \
	    > $(PROBE_LATE_BUILD)/sim.log 2>&1; then \
	  echo "probe-late: FAIL, the simulator passed the late compare"; exit 1; \
	fi; \
	count=$$(grep -c "$(PROBE_LATE_MESSAGE)" $(PROBE_LATE_BUILD)/sim.log); \
	if [ "$$count" -eq 0 ]; then \
	  echo "probe-late: FAIL, the simulator stopped without the hit vector assertion"; \
	  tail -n 20 $(PROBE_LATE_BUILD)/sim.log; exit 1; \
	fi; \
	grep -m 3 "$(PROBE_LATE_MESSAGE)" $(PROBE_LATE_BUILD)/sim.log; \
	echo "probe-late: the simulator failed the late compare, $$count assertion failures"
	@echo "probe-late: building and running case $(PROBE_LATE_CASE) in Verilator"
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
		--top-module tb_indexer -Mdir $(PROBE_LATE_BUILD)/verilator -o tb_indexer \
		$(PROBE_LATE_SOURCES) > $(PROBE_LATE_BUILD)/verilator_build.log 2>&1 \
		|| (tail -n 20 $(PROBE_LATE_BUILD)/verilator_build.log; exit 1)
	@if $(PROBE_LATE_BUILD)/verilator/tb_indexer +case=$(PROBE_LATE_CASE) +verilator+error+limit+50 \
	    > $(PROBE_LATE_BUILD)/verilator.log 2>&1; then \
	  echo "probe-late: FAIL, Verilator passed the late compare"; exit 1; \
	fi; \
	count=$$(grep -c "$(PROBE_LATE_MESSAGE)" $(PROBE_LATE_BUILD)/verilator.log); \
	if [ "$$count" -eq 0 ]; then \
	  echo "probe-late: FAIL, Verilator stopped without the hit vector assertion"; \
	  tail -n 20 $(PROBE_LATE_BUILD)/verilator.log; exit 1; \
	fi; \
	grep -m 3 "$(PROBE_LATE_MESSAGE)" $(PROBE_LATE_BUILD)/verilator.log; \
	echo "probe-late: Verilator failed the late compare, $$count assertion failures"
	@echo "probe-late: pass, the hit vector assertion catches the late compare"
