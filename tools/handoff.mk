# Views for chip integration

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(FLOW_DIR)/handoff
HANDOFF_THREADS ?= 4
HANDOFF_FINAL := $(abspath $(FLOW_RESULTS))/final
HANDOFF_OUT = $(abspath $(HANDOFF_DIR))
HANDOFF_SDC_FILES ?= $(HANDOFF_DIR)/eider_rtt_func.sdc $(HANDOFF_DIR)/eider_rtt_scan_shift.sdc
HANDOFF_GDS ?= $(FINAL_GDS)

# One layout session on the final database
# The flow's variables give the libraries. Each session's log stays in the
# work folder, and only its progress, slack and errors are shown.
HANDOFF_RUN = set -o pipefail; source $(ORFS_OBJECTS)/vars.sh && \
	ODB_FILE=$(HANDOFF_FINAL)/eider_rtt.odb SPEF_FILE=$(HANDOFF_FINAL)/eider_rtt.spef $(2) \
	$(PNR_TOOL) -exit -no_init -threads $(HANDOFF_THREADS) flow/$(1).tcl > $(HANDOFF_WORK)/$(3).log 2>&1; \
	status=$$?; grep -h -e '^$(1):' -e '^worst slack' -e '^\[ERROR' $(HANDOFF_WORK)/$(3).log; \
	test $$status = 0 || { echo "handoff: FAIL, $(3) stopped, see $(HANDOFF_WORK)/$(3).log"; exit 1; }

.PHONY: handoff handoff-check-sdc

# Views from the final database
# The flow's variables are written again first, because a build folder
# copied from another checkout keeps that checkout's paths in them. The
# timing models read the functional constraints without set_driving_cell,
# since write_timing_model counts the input driver into every arc from a
# port, the clock ports included.
handoff: SHELL := /bin/bash
handoff: $(HANDOFF_GDS)
	@start=$$(date +%s); \
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK); \
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK); \
	$(ORFS) vars > /dev/null || exit 1; \
	echo "handoff: GDS"; \
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/eider_rtt.gds || exit 1; \
	echo "handoff: abstract"; \
	$(call HANDOFF_RUN,handoff_abstract,LEF_FILE=$(HANDOFF_OUT)/eider_rtt.lef,abstract); \
	echo "handoff: netlists"; \
	$(call HANDOFF_RUN,handoff_netlist,NETLIST_FILE=$(HANDOFF_OUT)/eider_rtt.v POWER_NETLIST_FILE=$(HANDOFF_OUT)/eider_rtt_pg.v,netlist); \
	echo "handoff: parasitics, the final extraction for both corners"; \
	cp $(HANDOFF_FINAL)/eider_rtt.spef $(HANDOFF_DIR)/eider_rtt_ss.spef || exit 1; \
	cp $(HANDOFF_FINAL)/eider_rtt.spef $(HANDOFF_DIR)/eider_rtt_ff.spef || exit 1; \
	sed '/^ *set_driving_cell/d' constraints/func.sdc > $(HANDOFF_WORK)/func_model.sdc; \
	! grep -q set_driving_cell $(HANDOFF_WORK)/func_model.sdc || { echo "handoff: FAIL, the model constraints still drive the ports"; exit 1; }; \
	echo "handoff: timing model at SS"; \
	$(call HANDOFF_RUN,handoff_liberty,CORNER_NAME=ss LIBERTY_FILES="$$SLOW_LIB_FILES" MODEL_SDC=$(abspath $(HANDOFF_WORK))/func_model.sdc LIBERTY_FILE=$(HANDOFF_OUT)/eider_rtt_ss.lib,liberty_ss); \
	echo "handoff: timing model at FF"; \
	$(call HANDOFF_RUN,handoff_liberty,CORNER_NAME=ff LIBERTY_FILES="$$FAST_LIB_FILES" MODEL_SDC=$(abspath $(HANDOFF_WORK))/func_model.sdc LIBERTY_FILE=$(HANDOFF_OUT)/eider_rtt_ff.lib,liberty_ff); \
	for mode in func scan_shift; do \
	  echo "handoff: constraints in $$mode"; \
	  $(call HANDOFF_RUN,handoff_sdc,MODE=$$mode CONSTRAINTS_FILE=$(CURDIR)/constraints/$$mode.sdc SDC_OUT=$(HANDOFF_OUT)/eider_rtt_$$mode.sdc,sdc_$$mode); \
	done; \
	$(MAKE) --no-print-directory handoff-check-sdc || exit 1; \
	echo "handoff: wrote $(HANDOFF_DIR) in $$(( $$(date +%s) - start )) s"; \
	cd $(HANDOFF_DIR) && for file in *; do \
	  case $$file in \
	    *.gds) figure="copy of the final GDS" ;; \
	    *.lef) figure="$$(grep -c '^ *PIN ' $$file) pins" ;; \
	    *.lib) figure="$$(grep -c 'pin(' $$file) pins, $$(grep -c 'timing()' $$file) arcs and checks" ;; \
	    *.v) figure="$$(grep -c -E '^ +([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+|fakeram[A-Za-z0-9_]*) ' $$file) instances" ;; \
	    *.spef) figure="$$(grep -c '^\*D_NET' $$file) nets" ;; \
	    *.sdc) figure="$$(grep -c -v -e '^#' -e '^$$' $$file) lines" ;; \
	  esac; \
	  printf 'handoff: %-26s %12d bytes  %s\n' $$file $$(stat -c %s $$file) "$$figure"; \
	done

# Plain constraints only
# Fail on a constraint file that still reads a script, an installed path,
# the environment or the port budget procedures.
handoff-check-sdc:
	@for file in $(HANDOFF_SDC_FILES); do \
	  test -s $$file || { echo "handoff: FAIL, no constraints in $$file"; exit 1; }; \
	  if grep -n -E '(^|[[:space:];[{])source([[:space:]]|$$)|/opt/|\$$(::)?env|at_mean_arrival|mean_clock_arrival' $$file; then \
	    echo "handoff: FAIL, $$file is no plain SDC"; exit 1; \
	  fi; \
	  echo "handoff: $$file is plain SDC"; \
	done
