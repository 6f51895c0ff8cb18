# FLAT TIMING
# The top and every lane copy are timed flat from their final netlists and
# SPEF files, in one sta session for each mode and corner, four at a time.
FLAT_DIR ?= build/flat_timing
FLAT_TOP_RESULTS ?= build/flow/results/asap7/shg_top/base
FLAT_LANE_RESULTS ?= build/flow/results/asap7/shg_lane/base
FLAT_TOP_NETLIST ?= $(FLAT_TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(FLAT_TOP_RESULTS)/6_final.spef
FLAT_LANE_NETLIST ?= $(FLAT_LANE_RESULTS)/6_final.v
FLAT_LANE_SPEF ?= $(FLAT_LANE_RESULTS)/6_final.spef
FLAT_LANES ?= u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 g_upper.u_lane6 g_upper.u_lane7
# Before the top is routed, FLAT_ESTIMATE_TOP=1 times it without its SPEF on
# wires estimated from fanout. Such a run never passes.
FLAT_ESTIMATE_TOP ?=
FLAT_JOBS := 4
FLAT_RUNS := func-slow func-fast shift-slow shift-fast

# Slow is SS and fast is FF, both with the bank's only view.
flat_libs = $(call lane_view_libs,$(if $(filter slow,$(1)),SS,FF))

# $(call flat_run,MODE,CORNER,REPORT DIRECTORY,LANES,SDC)
# Each session runs on one thread. Any exit other than 0 (pass) or 1 (timing
# failure) is a run that could not finish.
define flat_run
	@rm -rf $(3) && mkdir -p $(3)
	@start=$$(date +%s); \
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(5) FLAT_LIBERTY='$(call flat_libs,$(2))' \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_LANE_SPEF=$(FLAT_LANE_SPEF) \
	FLAT_LANES='$(4)' FLAT_ESTIMATE_TOP=$(FLAT_ESTIMATE_TOP) FLAT_REPORT_DIR=$(3) \
	sta -no_init -no_splash -exit -threads 1 scripts/flat_timing.tcl > $(3)/flat_timing.log 2>&1; \
	status=$$?; [ $$status -le 2 ] || status=2; \
	echo $$status > $(3)/status; \
	echo "$(1) $(2): exit $$status after $$(( $$(date +%s) - start )) s, log $(3)/flat_timing.log"; \
	grep -h '^PROBLEM\|^WARNING' $(3)/flat_timing.log; \
	if [ -f $(3)/summary.txt ]; then cat $(3)/summary.txt; \
	elif grep -q '^RESULT' $(3)/flat_timing.log; then grep -h '^RESULT' $(3)/flat_timing.log | awk 1; \
	else tail -n 5 $(3)/flat_timing.log | awk 1; fi; \
	exit $$status
endef

.PHONY: flat-timing flat-timing-fault $(addprefix flat-timing-,$(FLAT_RUNS))

$(addprefix flat-timing-,$(FLAT_RUNS)): flat-timing-%:
	$(call flat_run,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(FLAT_DIR)/$*,$(FLAT_LANES),constraints/shg_top.$(word 1,$(subst -, ,$*)).sdc)

# The overall exit is the worst of the four runs.
flat-timing:
	@rm -rf $(FLAT_DIR)
	@$(MAKE) --no-print-directory -k -j$(FLAT_JOBS) -Otarget $(addprefix flat-timing-,$(FLAT_RUNS)) || true
	@worst=0; \
	for run in $(FLAT_RUNS); do \
	  status=$$(cat $(FLAT_DIR)/$$run/status 2>/dev/null || echo 2); \
	  result=$$(grep -h '^RESULT' $(FLAT_DIR)/$$run/flat_timing.log 2>/dev/null | tail -n 1); \
	  printf 'flat timing %-11s exit %s  %s\n' $$run $$status "$${result:-RESULT  no result}"; \
	  [ $$status -le $$worst ] || worst=$$status; \
	done; \
	exit $$worst

# FAULT RUNS
# One lane copy loses its SPEF, which must stop the run (exit 2) with that
# instance named. The core clock is tightened from 909 to 600 ps, which must
# fail setup at the slow corner (exit 1).
FLAT_FAULT_DIR := $(FLAT_DIR)/fault
FLAT_FAULT_LANE := u_lane3
FLAT_FAULT_PERIOD := 600.0

.PHONY: flat-timing-fault-spef flat-timing-fault-clock
flat-timing-fault-spef:
	$(call flat_run,func,slow,$(FLAT_FAULT_DIR)/spef,$(filter-out $(FLAT_FAULT_LANE),$(FLAT_LANES)),constraints/shg_top.func.sdc)

flat-timing-fault-clock:
	@mkdir -p $(FLAT_FAULT_DIR)
	@sed 's/^set core_period 909.0$$/set core_period $(FLAT_FAULT_PERIOD)/' constraints/shg_top.func.sdc > $(FLAT_FAULT_DIR)/shg_top.func.sdc
	@! cmp -s constraints/shg_top.func.sdc $(FLAT_FAULT_DIR)/shg_top.func.sdc
	$(call flat_run,func,slow,$(FLAT_FAULT_DIR)/clock,$(FLAT_LANES),$(FLAT_FAULT_DIR)/shg_top.func.sdc)

flat-timing-fault:
	@$(MAKE) --no-print-directory -k -j$(FLAT_JOBS) -Otarget flat-timing-fault-spef flat-timing-fault-clock || true
	@found=0; \
	if [ "$$(cat $(FLAT_FAULT_DIR)/spef/status 2>/dev/null)" = 2 ] && \
	  grep -q '^PROBLEM $(FLAT_FAULT_LANE) has [0-9]* unannotated' $(FLAT_FAULT_DIR)/spef/flat_timing.log; then \
	  echo "flat-timing-fault: withheld SPEF of $(FLAT_FAULT_LANE) found"; found=$$((found + 1)); \
	else \
	  echo "flat-timing-fault: withheld SPEF of $(FLAT_FAULT_LANE) NOT found"; \
	fi; \
	if [ "$$(cat $(FLAT_FAULT_DIR)/clock/status 2>/dev/null)" = 1 ] && \
	  grep -q '^RESULT  FAIL: setup' $(FLAT_FAULT_DIR)/clock/flat_timing.log; then \
	  echo "flat-timing-fault: core clock at $(FLAT_FAULT_PERIOD) ps fails setup"; found=$$((found + 1)); \
	else \
	  echo "flat-timing-fault: core clock at $(FLAT_FAULT_PERIOD) ps does NOT fail setup"; \
	fi; \
	[ $$found -eq 2 ]
