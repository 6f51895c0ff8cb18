FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DEFAULT_GOAL := $(.DEFAULT_GOAL)
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD := $(FLOW_ROOT)/build/flow

LANE_THREADS ?= 8
TOP_THREADS ?= 8
LANE_RTL_DIR ?= $(FLOW_ROOT)/rtl
TOP_RTL_DIR ?= $(FLOW_ROOT)/rtl
LANE_SDC ?= $(FLOW_ROOT)/constraints/shg_lane.func.sdc
TOP_SDC ?= $(FLOW_ROOT)/constraints/shg_top.func.sdc

# The platform sets DONT_USE_CELLS with '=', so the list must come from the
# command line. DFFHQx4 has no scan twin, and flops stay LVT.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL

# A stage reruns only when the hash of its inputs' content differs from the
# one stored beside its result, because a new checkout has new file dates.
FLOW_STAGE_HASH = tclsh $(FLOW_ROOT)/flow/scripts/stage_hash.tcl
FLOW_ORFS = cd $(FLOW_BUILD) && $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  WORK_HOME=$(FLOW_BUILD) DONT_USE_CELLS='$(FLOW_DONT_USE)'

# $(call flow_stage,HASH FILE,HASH ARGUMENTS,RESULT,COMMAND)
define flow_stage
	@mkdir -p $(FLOW_BUILD) $(dir $(1))
	@hash=$$($(FLOW_STAGE_HASH) $(2)) || exit 1; \
	if [ -f $(3) ] && [ "$$(cat $(1) 2>/dev/null)" = "$$hash" ]; then \
	  echo "$(notdir $(1:.hash=)): inputs unchanged, keeping $(notdir $(3))"; \
	else \
	  rm -f $(1); \
	  start=$$(date +%s); \
	  ( $(4) ) || exit 1; \
	  [ -f $(3) ] || { echo "$(notdir $(3)) was not written"; exit 1; }; \
	  echo "$$hash" > $(1); \
	  echo "$(notdir $(1:.hash=)) $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_BUILD)/stage_times.txt; \
	fi
endef

# LANE
LANE_CONFIG := $(FLOW_ROOT)/flow/shg_lane/config.mk
LANE_RESULTS := $(FLOW_BUILD)/results/asap7/shg_lane/base
LANE_ORFS = $(FLOW_ORFS) DESIGN_CONFIG=$(LANE_CONFIG) NUM_CORES=$(LANE_THREADS) \
  SHG_RTL_DIR=$(abspath $(LANE_RTL_DIR)) SHG_SDC=$(abspath $(LANE_SDC))

LANE_CANONICAL_INPUTS = $(LANE_CONFIG) "DESIGN SYNTHESIS" \
  $(foreach file,$(sort $(wildcard $(LANE_RTL_DIR)/*.sv)),-file $(file))
LANE_YOSYS_INPUTS = $(LANE_CONFIG) "DESIGN SYNTHESIS" \
  -file $(LANE_RESULTS)/1_1_yosys_canonicalize.rtlil \
  -file $(FLOW_ROOT)/flow/scripts/synth.tcl -text '$(FLOW_DONT_USE)'
LANE_SYNTH_INPUTS = $(LANE_CONFIG) "DESIGN SYNTHESIS" \
  -stamp $(LANE_RESULTS)/1_2_yosys.hash -file $(LANE_SDC) -file $(FLOW_ROOT)/flow/scripts/flow_sdc.tcl
LANE_FLOORPLAN_INPUTS = $(LANE_CONFIG) "DESIGN FLOORPLAN" \
  -stamp $(LANE_RESULTS)/1_synth.hash -file $(FLOW_ROOT)/flow/pin_order.tcl \
  $(foreach hook,lane_outline lane_pins lane_macros lane_pdn pin_place scan_swap netlist_edit,\
    -file $(FLOW_ROOT)/flow/scripts/$(hook).tcl)
LANE_GPL_INPUTS = $(LANE_CONFIG) "DESIGN PLACEMENT" \
  -stamp $(LANE_RESULTS)/2_floorplan.hash \
  -file $(FLOW_ROOT)/flow/scripts/scan_stitch.tcl -file $(FLOW_ROOT)/flow/scripts/netlist_edit.tcl
LANE_PLACE_INPUTS = $(LANE_CONFIG) "DESIGN PLACEMENT" \
  -stamp $(LANE_RESULTS)/3_3_place_gp.hash -file $(FLOW_ROOT)/flow/scripts/place_repair.tcl
LANE_ABSTRACT_INPUTS = $(LANE_CONFIG) "DESIGN VIEWS" -stamp $(LANE_RESULTS)/3_place.hash \
  -text 'slow, typical and fast views without the clock driving cell'

.PHONY: lane-synth lane-floorplan lane-gpl lane-place lane-abstract
lane-synth:
	$(call flow_stage,$(LANE_RESULTS)/1_1_yosys_canonicalize.hash,$(LANE_CANONICAL_INPUTS),$(LANE_RESULTS)/1_1_yosys_canonicalize.rtlil,$(LANE_ORFS) do-yosys-canonicalize)
	$(call flow_stage,$(LANE_RESULTS)/1_2_yosys.hash,$(LANE_YOSYS_INPUTS),$(LANE_RESULTS)/1_2_yosys.v,$(LANE_ORFS) do-yosys)
	$(call flow_stage,$(LANE_RESULTS)/1_synth.hash,$(LANE_SYNTH_INPUTS),$(LANE_RESULTS)/1_synth.odb,cp $(LANE_SDC) $(LANE_RESULTS)/1_2_yosys.sdc && $(LANE_ORFS) do-1_synth)

lane-floorplan: lane-synth
	$(call flow_stage,$(LANE_RESULTS)/2_floorplan.hash,$(LANE_FLOORPLAN_INPUTS),$(LANE_RESULTS)/2_floorplan.odb,$(LANE_ORFS) do-floorplan)

lane-gpl: lane-floorplan
	$(call flow_stage,$(LANE_RESULTS)/3_3_place_gp.hash,$(LANE_GPL_INPUTS),$(LANE_RESULTS)/3_3_place_gp.odb,$(LANE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

lane-place: lane-gpl
	$(call flow_stage,$(LANE_RESULTS)/3_place.hash,$(LANE_PLACE_INPUTS),$(LANE_RESULTS)/3_place.odb,$(LANE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

# Placed-lane views serve the top's early check in CI, before the lane is
# routed. They are written one corner a session under a flow variant of
# their own, so they never replace the routed lane's views, from a copy of
# the placed lane whose SDC leaves the clock port undriven, since
# write_timing_model counts the port's driving cell into every arc.
LANE_PLACED_VIEWS := $(FLOW_BUILD)/results/asap7/shg_lane/placed
LANE_VIEWS = $(LANE_ORFS) FLOW_VARIANT=placed ABSTRACT_SOURCE=3_views
lane-abstract: lane-place
	$(call flow_stage,$(LANE_PLACED_VIEWS)/shg_lane_views.hash,$(LANE_ABSTRACT_INPUTS),$(LANE_PLACED_VIEWS)/shg_lane_fast.lib,mkdir -p $(LANE_PLACED_VIEWS) && cp $(LANE_RESULTS)/3_place.odb $(LANE_PLACED_VIEWS)/3_views.odb && grep -v "^set_driving_cell .*get_ports {core_clk}" $(LANE_RESULTS)/3_place.sdc > $(LANE_PLACED_VIEWS)/3_views.sdc && $(LANE_VIEWS) CORNERS=slow do-generate_abstract && $(LANE_VIEWS) CORNERS=typical do-generate_abstract && $(LANE_VIEWS) CORNERS=fast do-generate_abstract)

# TOP
TOP_CONFIG := $(FLOW_ROOT)/flow/shg_top/config.mk
TOP_RESULTS := $(FLOW_BUILD)/results/asap7/shg_top/base
TOP_ORFS = $(FLOW_ORFS) DESIGN_CONFIG=$(TOP_CONFIG) NUM_CORES=$(TOP_THREADS) \
  SHG_RTL_DIR=$(abspath $(TOP_RTL_DIR)) SHG_SDC=$(abspath $(TOP_SDC))

TOP_CANONICAL_INPUTS = $(TOP_CONFIG) "DESIGN SYNTHESIS" \
  $(foreach file,$(sort $(wildcard $(TOP_RTL_DIR)/*.sv)),-file $(file)) \
  -file $(FLOW_ROOT)/flow/scripts/top_hop_keep.tcl
TOP_YOSYS_INPUTS = $(TOP_CONFIG) "DESIGN SYNTHESIS" \
  -file $(TOP_RESULTS)/1_1_yosys_canonicalize.rtlil \
  -file $(FLOW_ROOT)/flow/scripts/synth.tcl -text '$(FLOW_DONT_USE)'
TOP_SYNTH_INPUTS = $(TOP_CONFIG) "DESIGN SYNTHESIS" \
  -stamp $(TOP_RESULTS)/1_2_yosys.hash -stamp $(LANE_PLACED_VIEWS)/shg_lane_views.hash \
  -file $(TOP_SDC) -file $(FLOW_ROOT)/flow/scripts/flow_sdc.tcl
TOP_FLOORPLAN_INPUTS = $(TOP_CONFIG) "DESIGN FLOORPLAN" \
  -stamp $(TOP_RESULTS)/1_synth.hash -stamp $(LANE_PLACED_VIEWS)/shg_lane_views.hash \
  -file $(FLOW_ROOT)/flow/pin_order.tcl \
  $(foreach hook,top_outline top_floorplan top_pdn pin_place scan_swap netlist_edit,\
    -file $(FLOW_ROOT)/flow/scripts/$(hook).tcl)
TOP_GPL_INPUTS = $(TOP_CONFIG) "DESIGN PLACEMENT" \
  -stamp $(TOP_RESULTS)/2_floorplan.hash \
  -file $(FLOW_ROOT)/flow/scripts/scan_stitch.tcl -file $(FLOW_ROOT)/flow/scripts/netlist_edit.tcl \
  -file $(FLOW_ROOT)/flow/scripts/top_regions.tcl -file $(FLOW_ROOT)/flow/scripts/top_post_gpl.tcl \
  -file $(FLOW_ROOT)/flow/scripts/top_channel_cells.tcl
TOP_PLACE_INPUTS = $(TOP_CONFIG) "DESIGN PLACEMENT" \
  -stamp $(TOP_RESULTS)/3_3_place_gp.hash

# The top netlist needs no lane view. The top is placed on the placed
# lane's views, whose outline, pins and blocked layers the routed lane's
# keep (top-cts compares them), and timed on the routed lane's from its
# clock tree on.
.PHONY: top-yosys top-synth top-floorplan top-gpl top-place
top-yosys:
	$(call flow_stage,$(TOP_RESULTS)/1_1_yosys_canonicalize.hash,$(TOP_CANONICAL_INPUTS),$(TOP_RESULTS)/1_1_yosys_canonicalize.rtlil,$(TOP_ORFS) do-yosys-canonicalize)
	$(call flow_stage,$(TOP_RESULTS)/1_2_yosys.hash,$(TOP_YOSYS_INPUTS),$(TOP_RESULTS)/1_2_yosys.v,$(TOP_ORFS) do-yosys)

top-synth: top-yosys lane-abstract
	$(call flow_stage,$(TOP_RESULTS)/1_synth.hash,$(TOP_SYNTH_INPUTS),$(TOP_RESULTS)/1_synth.odb,cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc && $(TOP_ORFS) do-1_synth)

top-floorplan: top-synth
	$(call flow_stage,$(TOP_RESULTS)/2_floorplan.hash,$(TOP_FLOORPLAN_INPUTS),$(TOP_RESULTS)/2_floorplan.odb,$(TOP_ORFS) do-floorplan)

top-gpl: top-floorplan
	$(call flow_stage,$(TOP_RESULTS)/3_3_place_gp.hash,$(TOP_GPL_INPUTS),$(TOP_RESULTS)/3_3_place_gp.odb,$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

top-place: top-gpl
	$(call flow_stage,$(TOP_RESULTS)/3_place.hash,$(TOP_PLACE_INPUTS),$(TOP_RESULTS)/3_place.odb,$(TOP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports \
	  $(FLOW_BUILD)/objects $(FLOW_BUILD)/stage_times.txt

# CI CHECKS
# CI places the lane through global placement only, and holds that
# database to the constraints, macros, supplies, floorplan and scan targets.
FLOW_CHECK_LIBS = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

.PHONY: flow-check floorplan-check
flow-check: lane-gpl
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 CHECK_DB=$(LANE_RESULTS)/3_3_place_gp.odb \
	  CHECK_SDC=$(LANE_SDC) CHECK_LIBS='$(FLOW_CHECK_LIBS)' \
	  openroad -exit -no_init -no_splash -threads 1 $(FLOW_ROOT)/flow/scripts/flow_check.tcl

floorplan-check: lane-gpl
	$(call floorplan_check,shg_lane,placed,$(LANE_RESULTS)/3_3_place_gp.odb,$(LANE_CONFIG),$(LANE_RESULTS))

# FLOORPLAN CHECKS
# $(call floorplan_check,LEVEL,STAGE,DATABASE,CONFIG,RESULTS)
# The chains are compared with RESULTS/scan_chains.txt, which the clock tree
# stage writes again in its new order. A placed database is compared with
# the placement's order, which that stage keeps in scan_chains_placed.txt.
check_inputs = CHECK_LEVEL=$(1) CHECK_STAGE=$(2) CHECK_DB=$(3) CHECK_CONFIG=$(4) \
  CHECK_CHAINS=$(if $(filter placed,$(2)),$(firstword $(wildcard $(5)/scan_chains_placed.txt) $(5)/scan_chains.txt),$(5)/scan_chains.txt) \
  CHECK_PIN_ORDER=$(FLOW_ROOT)/flow/pin_order.tcl
floorplan_check = $(check_inputs) \
  openroad -exit -no_init -no_splash -threads 1 $(FLOW_ROOT)/scripts/check_floorplan.tcl

.PHONY: lane-check top-check lane-targets top-targets targets-fault
lane-check:
	$(call floorplan_check,shg_lane,placed,$(LANE_RESULTS)/3_place.odb,$(LANE_CONFIG),$(LANE_RESULTS))

top-check:
	$(call floorplan_check,shg_top,placed,$(TOP_RESULTS)/3_place.odb,$(TOP_CONFIG),$(TOP_RESULTS))

lane-targets:
	$(call floorplan_check,shg_lane,routed,$(LANE_RESULTS)/6_final.odb,$(LANE_CONFIG),$(LANE_RESULTS))

top-targets:
	$(call floorplan_check,shg_top,routed,$(TOP_RESULTS)/6_final.odb,$(TOP_CONFIG),$(TOP_RESULTS))

# A copy of the routed lane gets one signal segment on M7 and one SLVT cell
# more than the limit. The check must fail on exactly these two.
TARGETS_FAULT_DIR = $(FLOW_BUILD)/targets_fault
targets-fault:
	mkdir -p $(TARGETS_FAULT_DIR)
	$(call check_inputs,shg_lane,routed,$(LANE_RESULTS)/6_final.odb,$(LANE_CONFIG),$(LANE_RESULTS)) \
	  FAULT_DIR=$(TARGETS_FAULT_DIR) \
	  openroad -exit -no_init -no_splash -threads 1 $(FLOW_ROOT)/scripts/targets_fault.tcl

.DEFAULT_GOAL := $(FLOW_DEFAULT_GOAL)
