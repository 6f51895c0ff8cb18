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
  scan-shift-lane-fault-cut scan-shift-lane-fault-swap scan-shift-top-fault-cut fabric-split fabric-split-fault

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

# FABRIC RESET SPLIT
FABRIC_SPLIT_RTL_DIR ?= rtl
FABRIC_SPLIT_DIR ?= $(CHECKS_DIR)/fabric_split
FABRIC_SPLIT_FAULT_DIR ?= $(CHECKS_DIR)/fabric_split_fault
FABRIC_SPLIT_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
FABRIC_SPLIT_FAKERAM := $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v
FABRIC_SPLIT_TB := tests/cases/fabric_split_tb.sv

# The kit's model ORs each write into the old word, so the bench uses the
# same corrected copy as the top bench.
# $(call fabric_split_build,RTL_DIR,OUT)
define fabric_split_build
	test -n "$(FABRIC_SPLIT_FILES)"
	rm -rf $(2)/obj $(2)/Vfabric_split_tb $(2)/run.log
	mkdir -p $(2)
	sed 's/<= (wd_in) | (mem\[addr_in\]);/<= wd_in;/' $(FABRIC_SPLIT_FAKERAM) > $(2)/fakeram_256x64.v
	grep -q '<= wd_in;' $(2)/fakeram_256x64.v
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module fabric_split_tb -Mdir $(2)/obj -o ../Vfabric_split_tb -j $(CHECKS_THREADS) \
	  $(2)/fakeram_256x64.v $(patsubst rtl/%,$(1)/%,$(FABRIC_SPLIT_FILES)) $(FABRIC_SPLIT_TB) \
	  > $(2)/build.log 2>&1 || { tail -n 40 $(2)/build.log; exit 1; }
endef

# The core's applied configuration must only ever be the one before or the
# one sent by an apply that a fabric reset cuts.
fabric-split:
	$(call fabric_split_build,$(FABRIC_SPLIT_RTL_DIR),$(FABRIC_SPLIT_DIR))
	@$(FABRIC_SPLIT_DIR)/Vfabric_split_tb > $(FABRIC_SPLIT_DIR)/run.log 2>&1; \
	status=$$?; cat $(FABRIC_SPLIT_DIR)/run.log; \
	if [ $$status -ne 0 ] || grep -q '^CHECK FAIL$$' $(FABRIC_SPLIT_DIR)/run.log \
	  || ! grep -q '^CHECK PASS$$' $(FABRIC_SPLIT_DIR)/run.log; then \
	  echo "fabric-split: FAIL (exit $$status)"; exit 1; \
	fi

# The fault copy takes fab_rst_n into the register file and the fabric side
# of the crossing without the top's reset synchronizer, so the core must be
# seen on a mixed configuration. The held copy's capture is also opened to a
# fabric reset again, because that gate alone keeps a split from reaching
# the core.
fabric-split-fault:
	rm -rf $(FABRIC_SPLIT_FAULT_DIR)
	mkdir -p $(FABRIC_SPLIT_FAULT_DIR)/rtl
	cp $(FABRIC_SPLIT_RTL_DIR)/*.sv $(FABRIC_SPLIT_FAULT_DIR)/rtl/
	sed -i 's/\(\.fab_rst_n *\)(fab_rst_sync_n),/\1(fab_rst_n),/' $(FABRIC_SPLIT_FAULT_DIR)/rtl/shg_top.sv
	! cmp -s $(FABRIC_SPLIT_RTL_DIR)/shg_top.sv $(FABRIC_SPLIT_FAULT_DIR)/rtl/shg_top.sv
	! grep -q '(fab_rst_sync_n)' $(FABRIC_SPLIT_FAULT_DIR)/rtl/shg_top.sv
	sed -i 's/if (fab_rst_n & (state_q == ARM)/if ((state_q == ARM)/' $(FABRIC_SPLIT_FAULT_DIR)/rtl/shg_cfg_fab.sv
	! cmp -s $(FABRIC_SPLIT_RTL_DIR)/shg_cfg_fab.sv $(FABRIC_SPLIT_FAULT_DIR)/rtl/shg_cfg_fab.sv
	$(call fabric_split_build,$(FABRIC_SPLIT_FAULT_DIR)/rtl,$(FABRIC_SPLIT_FAULT_DIR))
	@$(FABRIC_SPLIT_FAULT_DIR)/Vfabric_split_tb > $(FABRIC_SPLIT_FAULT_DIR)/run.log 2>&1; \
	status=$$?; cat $(FABRIC_SPLIT_FAULT_DIR)/run.log; \
	if [ $$status -ne 0 ] && grep -q '^CHECK FAIL$$' $(FABRIC_SPLIT_FAULT_DIR)/run.log \
	  && grep -q 'neither A nor B' $(FABRIC_SPLIT_FAULT_DIR)/run.log; then \
	  echo "fabric-split-fault: mixed configuration found"; \
	else \
	  echo "fabric-split-fault: mixed configuration NOT found (exit $$status)"; exit 1; \
	fi
