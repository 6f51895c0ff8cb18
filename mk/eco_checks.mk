# KIT UPDATE CHECKS
ECO_DIR := build/eco_checks
ECO_VARIANT ?= kit_eco
ECO_BANNED ?= build/kit/banned_cells.txt
ECO_LANE_RESULTS ?= $(FLOW_BUILD)/results/asap7/shg_lane/$(ECO_VARIANT)
ECO_TOP_RESULTS ?= $(FLOW_BUILD)/results/asap7/shg_top/$(ECO_VARIANT)
ECO_LANE_DB ?= $(ECO_LANE_RESULTS)/6_final.odb
ECO_TOP_DB ?= $(ECO_TOP_RESULTS)/6_final.odb
ECO_LANE_FROZEN ?= $(LANE_RESULTS)/6_final.odb
ECO_TOP_FROZEN ?= $(TOP_RESULTS)/6_final.odb
ECO_OPENROAD = openroad -exit -no_init -no_splash -threads 1
ECO_SCRIPTS := $(FLOW_ROOT)/scripts

.PHONY: eco-checks eco-checks-lane eco-checks-top eco-banned-lane eco-banned-top \
  eco-frozen-lane eco-frozen-top eco-changes-lane eco-changes-top eco-changes \
  eco-targets-lane eco-targets-top eco-checks-fault

# BANNED CELLS
# $(call eco_banned,LEVEL,DATABASE,LIST)
eco_banned = mkdir -p $(ECO_DIR)/banned && ECO_DB=$(2) ECO_BANNED=$(3) \
  ECO_REPORT=$(ECO_DIR)/banned/$(1).txt $(ECO_OPENROAD) $(ECO_SCRIPTS)/eco_banned.tcl

eco-banned-lane:
	$(call eco_banned,shg_lane,$(ECO_LANE_DB),$(ECO_BANNED))

eco-banned-top:
	$(call eco_banned,shg_top,$(ECO_TOP_DB),$(ECO_BANNED))

# FROZEN OUTLINE, MACROS AND PINS
# $(call eco_frozen,DATABASE,FROZEN DATABASE)
eco_frozen = ECO_DB=$(1) ECO_FROZEN_DB=$(2) $(ECO_OPENROAD) $(ECO_SCRIPTS)/eco_frozen_layout.tcl

eco-frozen-lane:
	$(call eco_frozen,$(ECO_LANE_DB),$(ECO_LANE_FROZEN))

eco-frozen-top:
	$(call eco_frozen,$(ECO_TOP_DB),$(ECO_TOP_FROZEN))

# CHANGED INSTANCES
# $(call eco_changes,LEVEL,DATABASE,FROZEN DATABASE,TABLE,HARDENED MASTERS)
eco_changes = mkdir -p $(dir $(4)) && ECO_LEVEL=$(1) ECO_DB=$(2) ECO_FROZEN_DB=$(3) ECO_CHANGES=$(4) \
  ECO_HARDENED='$(5)' $(ECO_OPENROAD) $(ECO_SCRIPTS)/eco_changes.tcl

eco-changes-lane:
	$(call eco_changes,shg_lane,$(ECO_LANE_DB),$(ECO_LANE_FROZEN),$(ECO_DIR)/changes/shg_lane.tsv)

eco-changes-top:
	$(call eco_changes,shg_top,$(ECO_TOP_DB),$(ECO_TOP_FROZEN),$(ECO_DIR)/changes/shg_top.tsv,shg_lane)

ECO_CHANGE_TABLE = tclsh $(ECO_SCRIPTS)/eco_change_table.tcl $(ECO_DIR)/changes/shg_lane.tsv \
  $(ECO_DIR)/changes/shg_top.tsv $(ECO_DIR)/changes/table.txt

eco-changes: eco-changes-lane eco-changes-top
	$(ECO_CHANGE_TABLE)

# FLOORPLAN TARGETS
# The routed levels' targets, on the ECO'd databases. The chains are held to
# the frozen level's order, which the ECO must keep.
eco-targets-lane:
	$(call floorplan_check,shg_lane,routed,$(ECO_LANE_DB),$(LANE_CONFIG),$(LANE_RESULTS))

eco-targets-top:
	$(call floorplan_check,shg_top,routed,$(ECO_TOP_DB),$(TOP_CONFIG),$(TOP_RESULTS))

# EVERY CHECK OF A LEVEL
# Each check runs even when one before it fails, and the target fails if
# any did. The top's change count includes the lane's and the table.
eco-checks-lane:
	@failed=""; \
	{ $(call eco_banned,shg_lane,$(ECO_LANE_DB),$(ECO_BANNED)); } || failed="$$failed banned"; \
	{ $(call eco_frozen,$(ECO_LANE_DB),$(ECO_LANE_FROZEN)); } || failed="$$failed frozen"; \
	{ $(call eco_changes,shg_lane,$(ECO_LANE_DB),$(ECO_LANE_FROZEN),$(ECO_DIR)/changes/shg_lane.tsv); } || failed="$$failed changes"; \
	{ $(call floorplan_check,shg_lane,routed,$(ECO_LANE_DB),$(LANE_CONFIG),$(LANE_RESULTS)); } || failed="$$failed targets"; \
	if [ -n "$$failed" ]; then echo "$@: failed:$$failed"; exit 1; fi; \
	echo "$@: every check passed"

eco-checks-top:
	@failed=""; \
	{ $(call eco_banned,shg_top,$(ECO_TOP_DB),$(ECO_BANNED)); } || failed="$$failed banned"; \
	{ $(call eco_frozen,$(ECO_TOP_DB),$(ECO_TOP_FROZEN)); } || failed="$$failed frozen"; \
	{ $(call eco_changes,shg_lane,$(ECO_LANE_DB),$(ECO_LANE_FROZEN),$(ECO_DIR)/changes/shg_lane.tsv) && \
	  $(call eco_changes,shg_top,$(ECO_TOP_DB),$(ECO_TOP_FROZEN),$(ECO_DIR)/changes/shg_top.tsv,shg_lane) && \
	  $(ECO_CHANGE_TABLE); } || failed="$$failed changes"; \
	{ $(call floorplan_check,shg_top,routed,$(ECO_TOP_DB),$(TOP_CONFIG),$(TOP_RESULTS)); } || failed="$$failed targets"; \
	if [ -n "$$failed" ]; then echo "$@: failed:$$failed"; exit 1; fi; \
	echo "$@: every check passed"

eco-checks: eco-checks-lane eco-checks-top

# FAULTS
# A copy of the frozen lane with one cell swapped to a banned twin and one
# bank moved by 20 sites. Each check must fail on it and name what was
# planted, and the change count must find exactly these two. The banned-cell
# check must also fail without its list or its database, the change count on
# a database of another level, and the table on two lane rows.
ECO_FAULT_DIR := $(ECO_DIR)/fault
ECO_FAULT_DB := $(ECO_FAULT_DIR)/6_final.odb
ECO_PLANTED := $(ECO_FAULT_DIR)/planted.txt

# $(call eco_expect,ITEM,EXIT STATUS,TEXT,FILE SEARCHED,COMMAND)
eco_expect = { $(5); } > $(ECO_FAULT_DIR)/$(1).log 2>&1; status=$$?; cat $(ECO_FAULT_DIR)/$(1).log; \
  if [ $$status -eq $(2) ] && grep -q -F -- "$(3)" $(4); then \
    echo "eco-checks-fault: $(1) found"; \
  else \
    echo "eco-checks-fault: $(1) NOT found (exit $$status)"; exit 1; \
  fi

eco-checks-fault:
	rm -rf $(ECO_FAULT_DIR) $(ECO_DIR)/banned/fault.txt
	mkdir -p $(ECO_FAULT_DIR)
	ECO_FROZEN_DB=$(ECO_LANE_FROZEN) ECO_BANNED=$(ECO_BANNED) ECO_FAULT_DB=$(ECO_FAULT_DB) \
	  ECO_PLANTED=$(ECO_PLANTED) $(ECO_OPENROAD) $(ECO_SCRIPTS)/eco_fault_copy.tcl
	@swapped=$$(awk '$$1 == "swapped" { print $$2 " " $$4 }' $(ECO_PLANTED)); \
	$(call eco_expect,banned,1,$$swapped,$(ECO_DIR)/banned/fault.txt,$(call eco_banned,fault,$(ECO_FAULT_DB),$(ECO_BANNED)))
	@$(call eco_expect,banned-list,2,$(ECO_FAULT_DIR)/no_list.txt is missing,$(ECO_FAULT_DIR)/banned-list.log,\
	  $(call eco_banned,fault,$(ECO_FAULT_DB),$(ECO_FAULT_DIR)/no_list.txt))
	@$(call eco_expect,banned-database,2,$(ECO_FAULT_DIR)/no_database.odb is missing,$(ECO_FAULT_DIR)/banned-database.log,\
	  $(call eco_banned,fault,$(ECO_FAULT_DIR)/no_database.odb,$(ECO_BANNED)))
	@moved=$$(awk '$$1 == "moved" { print $$2 }' $(ECO_PLANTED)); \
	$(call eco_expect,frozen,1,FAIL  macros     $$moved at,$(ECO_FAULT_DIR)/frozen.log,$(call eco_frozen,$(ECO_FAULT_DB),$(ECO_LANE_FROZEN)))
	@$(call eco_expect,changes,0,shg_lane,$(ECO_FAULT_DIR)/changes.tsv,\
	  $(call eco_changes,shg_lane,$(ECO_FAULT_DB),$(ECO_LANE_FROZEN),$(ECO_FAULT_DIR)/changes.tsv))
	@if awk -F '\t' 'NR == 2 { found = ($$3 == 0 && $$4 == 0 && $$5 == 1 && $$6 == 1) } END { exit !found }' \
	  $(ECO_FAULT_DIR)/changes.tsv; then \
	  echo "eco-checks-fault: changes counted one resized and one moved cell"; \
	else \
	  echo "eco-checks-fault: changes did NOT count one resized and one moved cell"; exit 1; \
	fi
	@$(call eco_expect,changes-level,2,shg_top expected,$(ECO_FAULT_DIR)/changes-level.log,\
	  $(call eco_changes,shg_top,$(ECO_FAULT_DB),$(ECO_LANE_FROZEN),$(ECO_FAULT_DIR)/changes_level.tsv))
	@$(call eco_expect,changes-table,2,expected shg_lane and shg_top,$(ECO_FAULT_DIR)/changes-table.log,\
	  tclsh $(ECO_SCRIPTS)/eco_change_table.tcl $(ECO_FAULT_DIR)/changes.tsv $(ECO_FAULT_DIR)/changes.tsv \
	  $(ECO_FAULT_DIR)/table.txt)
	@$(call eco_expect,targets,1,FAIL  bank placement,$(ECO_FAULT_DIR)/targets.log,\
	  $(call floorplan_check,shg_lane,routed,$(ECO_FAULT_DB),$(LANE_CONFIG),$(LANE_RESULTS)))
	@echo "eco-checks-fault: every planted fault was found"

# NETLIST CHECKS
# Flat timing, scan shift and the reset check of the frozen levels, run on
# the ECO'd netlists, SPEF and databases with report folders of their own.
# The ECO keeps the frozen chain order, so the chains are held to the frozen
# levels' reports.
ECO_LANE_CHAINS ?= $(LANE_RESULTS)/scan_chains.txt
ECO_TOP_CHAINS ?= $(TOP_RESULTS)/scan_chains.txt
ECO_FLAT_DIR ?= build/flat_timing_eco
ECO_SCAN_DIR ?= $(CHECKS_DIR)/scan_shift_eco
ECO_RESET_DIR ?= $(CHECKS_DIR)/reset_xcheck_eco
ECO_RESET_TIMEOUT := 900
ECO_FLAT_SETTINGS = FLAT_DIR=$(ECO_FLAT_DIR) FLAT_TOP_RESULTS=$(ECO_TOP_RESULTS) FLAT_LANE_RESULTS=$(ECO_LANE_RESULTS)
ECO_SCAN_SETTINGS = CHECKS_SCAN_DIR=$(ECO_SCAN_DIR) CHECKS_LANE_DB=$(ECO_LANE_DB) CHECKS_LANE_CHAINS=$(ECO_LANE_CHAINS) \
  CHECKS_TOP_DB=$(ECO_TOP_DB) CHECKS_TOP_CHAINS=$(ECO_TOP_CHAINS)
ECO_NETLIST_STEPS := flat-timing-eco scan-shift-lane-eco scan-shift-top-eco reset-xcheck-eco

.PHONY: flat-timing-eco scan-shift-lane-eco scan-shift-top-eco reset-xcheck-eco eco-netlist-checks \
  flat-timing-eco-fault scan-shift-eco-fault reset-xcheck-eco-fault

flat-timing-eco:
	@$(MAKE) --no-print-directory flat-timing $(ECO_FLAT_SETTINGS)

scan-shift-lane-eco:
	@$(MAKE) --no-print-directory scan-shift-lane $(ECO_SCAN_SETTINGS)

scan-shift-top-eco:
	@$(MAKE) --no-print-directory scan-shift-top $(ECO_SCAN_SETTINGS)

# The netlists are simulated with the kit's cell models. The top's netlist
# holds eight instances of the lane's. Exit 1 is a finding, 2 a check that
# could not run.
# $(call eco_reset,DESIGN,OUT,NETLISTS)
eco_reset = python3 scripts/reset_xcheck.py $(1) $(addprefix --netlist ,$(3)) --out $(2) --timeout $(ECO_RESET_TIMEOUT)

reset-xcheck-eco:
	@failed=""; \
	$(call eco_reset,designs/shg_lane.json,$(ECO_RESET_DIR),$(ECO_LANE_RESULTS)/6_final.v) || failed="$$failed shg_lane"; \
	$(call eco_reset,design.json,$(ECO_RESET_DIR),$(ECO_TOP_RESULTS)/6_final.v $(ECO_LANE_RESULTS)/6_final.v) || failed="$$failed shg_top"; \
	if [ -n "$$failed" ]; then echo "$@: failed:$$failed"; exit 1; fi

# Each check runs even when one before it fails, and the target fails if
# any did.
eco-netlist-checks:
	@failed=""; for step in $(ECO_NETLIST_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "$@: failed:$$failed"; exit 1; fi; \
	echo "$@: every check passed"

# NETLIST CHECK FAULTS
# The frozen levels' fault runs repeat on the ECO'd levels: a lane's SPEF
# withheld and the core clock tightened in flat timing, a cut chain and two
# swapped flops in the lane and a cut chain at the top in scan shift.
flat-timing-eco-fault:
	@$(MAKE) --no-print-directory flat-timing-fault $(ECO_FLAT_SETTINGS)

scan-shift-eco-fault:
	@$(MAKE) --no-print-directory -k scan-shift-lane-fault-cut scan-shift-lane-fault-swap scan-shift-top-fault-cut \
	  $(ECO_SCAN_SETTINGS)

# In the fault copy of the lane's netlist the D pin of the flop behind
# dr_ready is left open, so the reset never reaches it and dr_ready must be
# reported unknown. The top's netlist without the lane's must stop the check.
ECO_RESET_FAULT_DIR := $(ECO_RESET_DIR)/fault

# $(call eco_reset_expect,ITEM,EXIT STATUS,TEXT,COMMAND)
eco_reset_expect = { $(4); } > $(ECO_RESET_FAULT_DIR)/$(1).log 2>&1; status=$$?; cat $(ECO_RESET_FAULT_DIR)/$(1).log; \
  if [ $$status -eq $(2) ] && grep -q -F -- "$(3)" $(ECO_RESET_FAULT_DIR)/$(1).log; then \
    echo "reset-xcheck-eco-fault: $(1) found"; \
  else \
    echo "reset-xcheck-eco-fault: $(1) NOT found (exit $$status)"; exit 1; \
  fi

reset-xcheck-eco-fault:
	rm -rf $(ECO_RESET_FAULT_DIR)
	mkdir -p $(ECO_RESET_FAULT_DIR)
	sed '/ \\u_writeback\/dr_ready\$$_[A-Z0-9_]* /,/;/ s/\.D([^()]*)/.D()/' $(ECO_LANE_RESULTS)/6_final.v \
	  > $(ECO_RESET_FAULT_DIR)/shg_lane.v
	! cmp -s $(ECO_LANE_RESULTS)/6_final.v $(ECO_RESET_FAULT_DIR)/shg_lane.v
	@$(call eco_reset_expect,open-reset,1,  dr_ready = x,\
	  $(call eco_reset,designs/shg_lane.json,$(ECO_RESET_FAULT_DIR),$(ECO_RESET_FAULT_DIR)/shg_lane.v))
	@$(call eco_reset_expect,no-lane-netlist,2,Unknown module type: shg_lane,\
	  $(call eco_reset,design.json,$(ECO_RESET_FAULT_DIR),$(ECO_TOP_RESULTS)/6_final.v))
	@echo "reset-xcheck-eco-fault: every planted fault was found"
