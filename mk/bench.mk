# Top-level bench

BENCH_BUILD := $(BUILD)/bench
BENCH_FILES := $(BENCH_BUILD)/files.f
BENCH_PERIOD_NS := 0.909
BENCH_RUNS := workload burst rows overflow reset_core reset_isp reset_cfg load_probe \
              degenerate frames poses backpressure
BENCH_SOURCES = $(sort $(wildcard rtl/*.v)) $(sort $(wildcard models/*.v)) tb/eider_rtt_tb.sv

.PHONY: cases bench bench-files bench-verilator $(addprefix bench-,$(BENCH_RUNS))

# Regenerate every run's case files from the model
cases:
	$(PYTHON) model/gen_cases.py

bench-files:
	mkdir -p $(BENCH_BUILD)
	printf '%s\n' $(BENCH_SOURCES) > $(BENCH_FILES)

# Run every run in the simulator and count the results
bench: bench-files
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  $(SIM_RUN) -f $(BENCH_FILES) --top eider_rtt_tb +test=$$run +period_ns=$(BENCH_PERIOD_NS) \
	    > $(BENCH_BUILD)/$$run.log 2>&1; \
	  if tail -n 20 $(BENCH_BUILD)/$$run.log | grep -q '^BENCH PASS'; then \
	    passed=$$((passed + 1)); echo "bench $$run: pass"; \
	  else \
	    failed=$$((failed + 1)); echo "bench $$run: FAIL"; grep -m 3 'FAIL' $(BENCH_BUILD)/$$run.log; \
	  fi; \
	done; \
	echo "bench: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Run one run in the simulator
$(addprefix bench-,$(BENCH_RUNS)): bench-%: bench-files
	$(SIM_RUN) -f $(BENCH_FILES) --top eider_rtt_tb +test=$* +period_ns=$(BENCH_PERIOD_NS) 2>&1 \
	  | tee $(BENCH_BUILD)/$*.log
	tail -n 20 $(BENCH_BUILD)/$*.log | grep -q '^BENCH PASS'

# Build once in Verilator, as sign-off does, and time every run
bench-verilator: bench-files
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module eider_rtt_tb -f $(BENCH_FILES) \
	  --Mdir $(BENCH_BUILD)/verilator -o eider_rtt_tb -j 4 > $(BENCH_BUILD)/verilator_build.log 2>&1 \
	  || (tail -n 30 $(BENCH_BUILD)/verilator_build.log; false)
	@passed=0; failed=0; start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
	  begin=$$(date +%s.%N); \
	  $(BENCH_BUILD)/verilator/eider_rtt_tb +test=$$run +period_ns=$(BENCH_PERIOD_NS) \
	    > $(BENCH_BUILD)/$$run.verilator.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$begin" | bc); \
	  if tail -n 20 $(BENCH_BUILD)/$$run.verilator.log | grep -q '^BENCH PASS'; then \
	    passed=$$((passed + 1)); echo "bench $$run: pass in $$seconds s"; \
	  else \
	    failed=$$((failed + 1)); echo "bench $$run: FAIL in $$seconds s"; \
	    grep -m 3 'FAIL' $(BENCH_BUILD)/$$run.verilator.log; \
	  fi; \
	done; \
	echo "bench: all runs in $$(echo "$$(date +%s.%N) - $$start" | bc) s"; \
	echo "bench: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Check the bench's reads of the LAST_COUNTS pose flags
.PHONY: flag-reads
flag-reads:
	$(PYTHON) tests/flag_reads.py tests/cases/bench
