# OWN CHECKS

CHECKS_DIR := build/checks
CHECKS_LANE_RESULTS ?= build/flow/results/asap7/shg_lane/base
CHECKS_TOP_RESULTS ?= build/flow/results/asap7/shg_top/base
CHECKS_LANE_DB ?= $(CHECKS_LANE_RESULTS)/6_final.odb
CHECKS_TOP_DB ?= $(CHECKS_TOP_RESULTS)/6_final.odb
CHECKS_LANE_CHAINS ?= $(CHECKS_LANE_RESULTS)/scan_chains.txt
CHECKS_TOP_CHAINS ?= $(CHECKS_TOP_RESULTS)/scan_chains.txt
CHECKS_SCAN_DIR ?= $(CHECKS_DIR)/scan_shift
CHECKS_THREADS := 4

.PHONY: reset-xcheck reset-xcheck-fault scan-shift-lane scan-shift-top scan-shift-lane-fault \
  scan-shift-lane-fault-cut scan-shift-lane-fault-swap scan-shift-top-fault-cut

# RESET X CHECK
reset-xcheck:
	python3 scripts/reset_xcheck.py designs/shg_lane.json design.json --out $(CHECKS_DIR)/reset_xcheck

# The fault copy of the RTL has no reset on the write-back's ready register,
# so dr_ready must be reported unknown. Exit 1 is a finding, 2 a check that
# could not run.
reset-xcheck-fault:
	rm -rf $(CHECKS_DIR)/reset_xcheck_fault
	mkdir -p $(CHECKS_DIR)/reset_xcheck_fault/rtl
	cp rtl/*.sv $(CHECKS_DIR)/reset_xcheck_fault/rtl/
	sed -i "/^ *ready_q <= 1'b0;$$/d" $(CHECKS_DIR)/reset_xcheck_fault/rtl/shg_writeback.sv
	! cmp -s rtl/shg_writeback.sv $(CHECKS_DIR)/reset_xcheck_fault/rtl/shg_writeback.sv
	@python3 scripts/reset_xcheck.py designs/shg_lane.json design.json --rtl-dir $(CHECKS_DIR)/reset_xcheck_fault/rtl \
	  --out $(CHECKS_DIR)/reset_xcheck_fault > $(CHECKS_DIR)/reset_xcheck_fault/report.txt; \
	status=$$?; cat $(CHECKS_DIR)/reset_xcheck_fault/report.txt; \
	if [ $$status -eq 1 ] && grep -q "^  dr_ready = x" $(CHECKS_DIR)/reset_xcheck_fault/report.txt; then \
	  echo "reset-xcheck-fault: lost reset found"; \
	else \
	  echo "reset-xcheck-fault: lost reset NOT found (exit $$status)"; exit 1; \
	fi

# SCAN SHIFT
# The chains are read from the routed databases, since the clock-tree stage
# orders them again by leaf net.
scan-shift-lane:
	python3 scripts/scan_shift.py designs/shg_lane.json --odb $(CHECKS_LANE_DB) \
	  --chains $(CHECKS_LANE_CHAINS) --out $(CHECKS_SCAN_DIR)/shg_lane --threads $(CHECKS_THREADS)

# The lane chains run through the lane abstract at the top, so the top check
# covers the top's own five chains and the wiring to and from the lane pins.
scan-shift-top:
	python3 scripts/scan_shift.py design.json --odb $(CHECKS_TOP_DB) \
	  --chains $(CHECKS_TOP_CHAINS) --out $(CHECKS_SCAN_DIR)/shg_top --threads $(CHECKS_THREADS)

# A cut chain must fail in the trace and in the shift. Two swapped flops
# shift as before, so the trace against the stitch report must catch them.
# The top's cut falls on the second chain of its report, chain 33.
# $(call scan_fault,DESIGN,DATABASE,CHAINS,OUT,FAULT,CHAIN)
define scan_fault
	@mkdir -p $(4)
	@python3 scripts/scan_shift.py $(1) --odb $(2) --chains $(3) --out $(4) \
	  --threads $(CHECKS_THREADS) --break $(5) > $(4)/report.txt; \
	status=$$?; cat $(4)/report.txt; \
	if [ $$status -eq 1 ] && grep -q "chain $(6): FAIL" $(4)/report.txt; then \
	  echo "$@: found"; \
	else \
	  echo "$@: NOT found (exit $$status)"; exit 1; \
	fi
endef

scan-shift-lane-fault: scan-shift-lane-fault-cut scan-shift-lane-fault-swap

scan-shift-lane-fault-cut:
	$(call scan_fault,designs/shg_lane.json,$(CHECKS_LANE_DB),$(CHECKS_LANE_CHAINS),$(CHECKS_SCAN_DIR)/shg_lane_cut,cut,1)

scan-shift-lane-fault-swap:
	$(call scan_fault,designs/shg_lane.json,$(CHECKS_LANE_DB),$(CHECKS_LANE_CHAINS),$(CHECKS_SCAN_DIR)/shg_lane_swap,swap,2)

scan-shift-top-fault-cut:
	$(call scan_fault,design.json,$(CHECKS_TOP_DB),$(CHECKS_TOP_CHAINS),$(CHECKS_SCAN_DIR)/shg_top_cut,cut,33)
