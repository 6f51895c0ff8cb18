# OWN CHECKS

CHECKS_DIR := build/checks
CHECKS_LANE_RESULTS ?= build/flow/results/asap7/shg_lane/base
CHECKS_TOP_RESULTS ?= build/flow/results/asap7/shg_top/base
CHECKS_THREADS := 4

.PHONY: reset-xcheck reset-xcheck-fault scan-shift-lane scan-shift-top scan-shift-lane-fault \
  scan-shift-lane-fault-cut scan-shift-lane-fault-swap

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
	python3 scripts/scan_shift.py designs/shg_lane.json --odb $(CHECKS_LANE_RESULTS)/6_final.odb \
	  --chains $(CHECKS_LANE_RESULTS)/scan_chains.txt --out $(CHECKS_DIR)/scan_shift/shg_lane --threads $(CHECKS_THREADS)

# The lane chains run through the lane abstract at the top, so the top check
# covers the top's own five chains and the wiring to and from the lane pins.
scan-shift-top:
	python3 scripts/scan_shift.py design.json --odb $(CHECKS_TOP_RESULTS)/6_final.odb \
	  --chains $(CHECKS_TOP_RESULTS)/scan_chains.txt --out $(CHECKS_DIR)/scan_shift/shg_top --threads $(CHECKS_THREADS)

# A cut chain must fail in the trace and in the shift. Two swapped flops
# shift as before, so the trace against the stitch report must catch them.
scan-shift-lane-fault: scan-shift-lane-fault-cut scan-shift-lane-fault-swap

scan-shift-lane-fault-cut: SCAN_FAULT_CHAIN = 1
scan-shift-lane-fault-swap: SCAN_FAULT_CHAIN = 2
scan-shift-lane-fault-cut scan-shift-lane-fault-swap: scan-shift-lane-fault-%:
	@mkdir -p $(CHECKS_DIR)/scan_shift/shg_lane_$*
	@python3 scripts/scan_shift.py designs/shg_lane.json --odb $(CHECKS_LANE_RESULTS)/6_final.odb \
	  --chains $(CHECKS_LANE_RESULTS)/scan_chains.txt --out $(CHECKS_DIR)/scan_shift/shg_lane_$* \
	  --threads $(CHECKS_THREADS) --break $* > $(CHECKS_DIR)/scan_shift/shg_lane_$*/report.txt; \
	status=$$?; cat $(CHECKS_DIR)/scan_shift/shg_lane_$*/report.txt; \
	if [ $$status -eq 1 ] && grep -q "chain $(SCAN_FAULT_CHAIN): FAIL" $(CHECKS_DIR)/scan_shift/shg_lane_$*/report.txt; then \
	  echo "scan-shift-lane-fault-$*: found"; \
	else \
	  echo "scan-shift-lane-fault-$*: NOT found (exit $$status)"; exit 1; \
	fi
