# LANE FROM CLOCK TREE TO GDS
# Stages after placement run on route.mk, which includes the lane's config.
LANE_ROUTE_CONFIG := $(FLOW_ROOT)/flow/shg_lane/route.mk
LANE_ROUTE_ORFS = $(FLOW_ORFS) DESIGN_CONFIG=$(LANE_ROUTE_CONFIG) NUM_CORES=$(LANE_THREADS) \
  SHG_RTL_DIR=$(abspath $(LANE_RTL_DIR)) SHG_SDC=$(abspath $(LANE_SDC))
LANE_SCRIPTS := $(FLOW_ROOT)/flow/scripts

LANE_CTS_INPUTS = $(LANE_ROUTE_CONFIG) "{CLOCK TREE}" \
  -stamp $(LANE_RESULTS)/3_place.hash -file $(LANE_SDC) \
  -file $(LANE_SCRIPTS)/lane_cts_prepare.tcl -file $(LANE_SCRIPTS)/lane_post_cts.tcl \
  -file $(LANE_SCRIPTS)/scan_leaf_order.tcl -file $(LANE_SCRIPTS)/netlist_edit.tcl
LANE_GRT_INPUTS = $(LANE_ROUTE_CONFIG) ROUTING \
  -stamp $(LANE_RESULTS)/4_cts.hash -file $(LANE_SCRIPTS)/lane_route_layers.tcl
LANE_DRT_INPUTS = $(LANE_ROUTE_CONFIG) ROUTING -stamp $(LANE_RESULTS)/5_1_grt.hash
LANE_ECO_CONFIG := $(FLOW_ROOT)/flow/shg_lane/eco.mk
LANE_ECO_ORFS = $(FLOW_ORFS) DESIGN_CONFIG=$(LANE_ECO_CONFIG) NUM_CORES=$(LANE_THREADS) \
  SHG_RTL_DIR=$(abspath $(LANE_RTL_DIR)) SHG_SDC=$(abspath $(LANE_SDC))
LANE_ECO_INPUTS = $(LANE_ECO_CONFIG) ECO -stamp $(LANE_RESULTS)/5_route.hash \
  -file $(LANE_SCRIPTS)/eco_repair.tcl
LANE_FINAL_INPUTS = $(LANE_ROUTE_CONFIG) FINISHING \
  -stamp $(LANE_RESULTS)/6_1_eco.hash -file $(LANE_SCRIPTS)/lane_final_timing.tcl
LANE_GDS_INPUTS = $(LANE_ROUTE_CONFIG) FINISHING -stamp $(LANE_RESULTS)/6_final.hash
LANE_VIEWS_INPUTS = $(LANE_ROUTE_CONFIG) FINISHING \
  -stamp $(LANE_RESULTS)/6_final.hash -file $(LANE_SCRIPTS)/lane_views.tcl

.PHONY: lane-cts lane-grt lane-route lane-eco lane-final lane-views lane-signoff
# The tree stage orders the chains again and rewrites scan_chains.txt, so
# the placement's order is kept beside it for the placed-database checks.
keep_placed_chains = { [ $(1)/scan_chains_placed.txt -nt $(1)/3_place.odb ] || \
  cp $(1)/scan_chains.txt $(1)/scan_chains_placed.txt; }

lane-cts: lane-place
	$(call flow_stage,$(LANE_RESULTS)/4_cts.hash,$(LANE_CTS_INPUTS),$(LANE_RESULTS)/4_cts.odb,$(call keep_placed_chains,$(LANE_RESULTS)) && $(LANE_ROUTE_ORFS) do-4_1_cts do-4_cts)

# Global routing is a stage of its own, so that congestion is judged before
# the detailed router starts.
lane-grt: lane-cts
	$(call flow_stage,$(LANE_RESULTS)/5_1_grt.hash,$(LANE_GRT_INPUTS),$(LANE_RESULTS)/5_1_grt.odb,$(LANE_ROUTE_ORFS) do-5_1_grt)

lane-route: lane-grt
	$(call flow_stage,$(LANE_RESULTS)/5_route.hash,$(LANE_DRT_INPUTS),$(LANE_RESULTS)/5_route.odb,$(LANE_ROUTE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# The ECO repairs the routed lane on its extracted parasitics, routes the
# changed nets and fills, in place of the flow's fill step (eco_repair.tcl).
lane-eco: lane-route
	$(call flow_stage,$(LANE_RESULTS)/6_1_eco.hash,$(LANE_ECO_INPUTS),$(LANE_RESULTS)/6_1_fill.odb,rm -f $(LANE_RESULTS)/6_1_fill.odb && $(LANE_ECO_ORFS) run RUN_SCRIPT=$(LANE_SCRIPTS)/eco_repair.tcl RUN_LOG_NAME_STEM=6_1_eco)

lane-final: lane-eco
	$(call flow_stage,$(LANE_RESULTS)/6_final.hash,$(LANE_FINAL_INPUTS),$(LANE_RESULTS)/6_final.odb,$(LANE_ROUTE_ORFS) do-6_final.sdc do-6_report)
	$(call flow_stage,$(LANE_RESULTS)/6_final_gds.hash,$(LANE_GDS_INPUTS),$(LANE_RESULTS)/6_final.gds,rm -f $(LANE_RESULTS)/6_final.gds && $(LANE_ROUTE_ORFS) do-gds)

# VIEWS
# Each corner is written in a session of its own, from an SDC without
# set_driving_cell, because write_timing_model counts the port's driving
# cell into every arc.
LANE_LIBRARY_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
lane_view_libs = $(sort $(wildcard $(LANE_LIBRARY_DIR)/asap7sc7p5t_*_[LRS]*VT_$(1)_nldm_2[12]*.lib*)) \
  $(LANE_LIBRARY_DIR)/fakeram_256x64.lib
lane_view = LANE_VIEW_CORNER=$(1) LANE_VIEW_LIBS='$(call lane_view_libs,$(2))' \
  LANE_VIEW_DB=$(LANE_RESULTS)/6_final.odb LANE_VIEW_SDC=$(LANE_RESULTS)/6_views.sdc \
  LANE_VIEW_SPEF=$(LANE_RESULTS)/6_final.spef LANE_VIEW_DIR=$(LANE_RESULTS) \
  openroad -exit -no_init -no_splash -threads 4 $(LANE_SCRIPTS)/lane_views.tcl \
  > $(FLOW_BUILD)/logs/asap7/shg_lane/base/6_views_$(1).log 2>&1

lane-views: lane-final
	$(call flow_stage,$(LANE_RESULTS)/6_views.hash,$(LANE_VIEWS_INPUTS),$(LANE_RESULTS)/shg_lane_fast.lib,grep -v '^set_driving_cell' $(LANE_RESULTS)/6_final.sdc > $(LANE_RESULTS)/6_views.sdc && rm -f $(LANE_RESULTS)/shg_lane.lef $(LANE_RESULTS)/shg_lane_*.lib && $(call lane_view,slow,SS) && $(call lane_view,typical,TT) && $(call lane_view,fast,FF))

# CLOCK ARRIVAL
# The mean arrival at the lane's registers at the slow corner, which the
# top's clock balance reads.
LANE_CLOCK_FILE := $(LANE_RESULTS)/6_clock_arrival.txt
LANE_CLOCK_INPUTS = $(LANE_ROUTE_CONFIG) FINISHING \
  -stamp $(LANE_RESULTS)/6_views.hash -file $(LANE_SCRIPTS)/lane_clock_arrival.tcl

.PHONY: lane-clock
lane-clock: lane-views
	$(call flow_stage,$(LANE_RESULTS)/6_clock_arrival.hash,$(LANE_CLOCK_INPUTS),$(LANE_CLOCK_FILE),LANE_VIEW_LIBS='$(call lane_view_libs,SS)' \
	  LANE_VIEW_DB=$(LANE_RESULTS)/6_final.odb LANE_VIEW_SDC=$(LANE_RESULTS)/6_views.sdc \
	  LANE_VIEW_SPEF=$(LANE_RESULTS)/6_final.spef LANE_CLOCK_FILE=$(LANE_CLOCK_FILE) \
	  openroad -exit -no_init -no_splash -threads 2 $(LANE_SCRIPTS)/lane_clock_arrival.tcl)

# SIGN-OFF
# Each run adds its figures to runs/signoff.csv.
SIGNOFF_JOBS ?= 4

# The banks are judged on a copy of their view without power tables, to
# which sign-off adds the fixed power of each bank.
lane-signoff: lane-final
	tclsh $(LANE_SCRIPTS)/lane_sram_view.tcl $(LANE_LIBRARY_DIR)/fakeram_256x64.lib $(LANE_RESULTS)/fakeram_256x64.lib
	$(SIGNOFF) run signoff/shg_lane.toml -j $(SIGNOFF_JOBS) --record --out build/signoff/shg_lane

# TOP FROM CLOCK TREE TO GDS
TOP_ROUTE_CONFIG := $(FLOW_ROOT)/flow/shg_top/route.mk
TOP_ROUTE_ORFS = $(FLOW_ORFS) DESIGN_CONFIG=$(TOP_ROUTE_CONFIG) NUM_CORES=$(TOP_THREADS) \
  SHG_RTL_DIR=$(abspath $(TOP_RTL_DIR)) SHG_SDC=$(abspath $(TOP_SDC))

TOP_CTS_INPUTS = $(TOP_ROUTE_CONFIG) "{CLOCK TREE}" \
  -stamp $(TOP_RESULTS)/3_place.hash -stamp $(LANE_RESULTS)/6_clock_arrival.hash -file $(TOP_SDC) \
  -file $(LANE_SCRIPTS)/top_cts_prepare.tcl -file $(LANE_SCRIPTS)/top_post_cts.tcl \
  -file $(LANE_SCRIPTS)/scan_unbuffer.tcl -file $(LANE_SCRIPTS)/scan_leaf_order.tcl \
  -file $(LANE_SCRIPTS)/port_buffers.tcl -file $(LANE_SCRIPTS)/clock_split.tcl \
  -file $(LANE_SCRIPTS)/netlist_edit.tcl
TOP_GRT_INPUTS = $(TOP_ROUTE_CONFIG) ROUTING \
  -stamp $(TOP_RESULTS)/4_cts.hash -file $(LANE_SCRIPTS)/lane_route_layers.tcl \
  -file $(LANE_SCRIPTS)/top_pre_grt.tcl -file $(LANE_SCRIPTS)/top_channel_cells.tcl \
  -file $(LANE_SCRIPTS)/top_post_grt.tcl -file $(LANE_SCRIPTS)/top_clock_rehome.tcl \
  -file $(LANE_SCRIPTS)/port_registers.tcl \
  -file $(LANE_SCRIPTS)/top_grt_repair.tcl -file $(LANE_SCRIPTS)/hold_trim.tcl
TOP_DRT_INPUTS = $(TOP_ROUTE_CONFIG) ROUTING -stamp $(TOP_RESULTS)/5_1_grt.hash
TOP_FINAL_INPUTS = $(TOP_ROUTE_CONFIG) FINISHING \
  -stamp $(TOP_RESULTS)/6_1_eco3.hash -file $(LANE_SCRIPTS)/lane_final_timing.tcl \
  -file $(LANE_SCRIPTS)/top_layer_rc.tcl
TOP_GDS_INPUTS = $(TOP_ROUTE_CONFIG) FINISHING -stamp $(TOP_RESULTS)/6_final.hash \
  -stamp $(LANE_RESULTS)/6_final_gds.hash

.PHONY: top-cts top-grt top-route top-final top-bumps top-signoff lane-signoff-current
# The tree stage runs on four threads, which it hardly exceeds, so that its
# result repeats.
TOP_CTS_THREADS ?= 4
top-cts: top-place lane-clock
	@cmp $(LANE_PLACED_VIEWS)/shg_lane.lef $(LANE_RESULTS)/shg_lane.lef || \
	  { echo "The routed lane's LEF differs from the placed lane's, on which the top was placed."; exit 1; }
	$(call flow_stage,$(TOP_RESULTS)/4_cts.hash,$(TOP_CTS_INPUTS),$(TOP_RESULTS)/4_cts.odb,$(call keep_placed_chains,$(TOP_RESULTS)) && $(TOP_ROUTE_ORFS) NUM_CORES=$(TOP_CTS_THREADS) do-4_1_cts do-4_cts)

top-grt: top-cts
	$(call flow_stage,$(TOP_RESULTS)/5_1_grt.hash,$(TOP_GRT_INPUTS),$(TOP_RESULTS)/5_1_grt.odb,$(TOP_ROUTE_ORFS) do-5_1_grt)

top-route: top-grt
	$(call flow_stage,$(TOP_RESULTS)/5_route.hash,$(TOP_DRT_INPUTS),$(TOP_RESULTS)/5_route.odb,$(TOP_ROUTE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# ECO
# The routed top is repaired on its extracted parasitics by top_eco.tcl,
# which routes it again in detail and fills, in place of the flow's fill
# step, as the lane's ECO does. Its margins are in eco.mk. It runs twice:
# the first pass changes thousands of nets and routes every signal net
# again from new global routes, which moves the timing of the whole top
# (run 71: hold at FF -7.9 ps after a repair to +6 ps on estimates); the
# second repairs that route on its own extraction and routes its changed
# nets alone, as the kit ECO's hold stage does. A third stage
# (top_eco_last.tcl) mends the setup misses that the second pass's route
# left, on that pass's extraction, mainly by later clocks, and routes its
# changed nets alone.
TOP_ECO_CONFIG := $(FLOW_ROOT)/flow/shg_top/eco.mk
TOP_ECO_ORFS = $(FLOW_ORFS) DESIGN_CONFIG=$(TOP_ECO_CONFIG) NUM_CORES=$(TOP_THREADS) \
  SHG_RTL_DIR=$(abspath $(TOP_RTL_DIR)) SHG_SDC=$(abspath $(TOP_SDC))
TOP_ECO_INPUTS = $(TOP_ECO_CONFIG) ECO -stamp $(TOP_RESULTS)/5_route.hash \
  -file $(LANE_SCRIPTS)/top_eco.tcl -file $(LANE_SCRIPTS)/hold_trim.tcl -file $(LANE_SCRIPTS)/top_flat_names.tcl \
  -text 'pass 5_route 6_1_eco'
TOP_ECO2_INPUTS = $(TOP_ECO_CONFIG) ECO -stamp $(TOP_RESULTS)/6_1_eco.hash \
  -file $(LANE_SCRIPTS)/top_eco.tcl -file $(LANE_SCRIPTS)/hold_trim.tcl -file $(LANE_SCRIPTS)/top_flat_names.tcl \
  -text 'pass 6_1_eco 6_1_eco2'
TOP_ECO3_INPUTS = $(TOP_ECO_CONFIG) "ECO LAST" -stamp $(TOP_RESULTS)/6_1_eco2.hash \
  -file $(LANE_SCRIPTS)/top_eco_last.tcl -file $(LANE_SCRIPTS)/top_eco.tcl -file $(LANE_SCRIPTS)/hold_trim.tcl \
  -file $(LANE_SCRIPTS)/port_registers.tcl \
  -file $(LANE_SCRIPTS)/top_flat_names.tcl -file $(TOP_SDC) -text 'last 6_1_eco2 6_1_fill'

.PHONY: top-eco
top-eco: top-route
	$(call flow_stage,$(TOP_RESULTS)/6_1_eco.hash,$(TOP_ECO_INPUTS),$(TOP_RESULTS)/6_1_eco.odb,rm -f $(TOP_RESULTS)/6_1_eco.odb && $(TOP_ECO_ORFS) SHG_ECO_INPUT=5_route SHG_ECO_OUTPUT=6_1_eco SHG_ECO_STEM=6_1_eco run RUN_SCRIPT=$(LANE_SCRIPTS)/top_eco.tcl RUN_LOG_NAME_STEM=6_1_eco)
	$(call flow_stage,$(TOP_RESULTS)/6_1_eco2.hash,$(TOP_ECO2_INPUTS),$(TOP_RESULTS)/6_1_eco2.odb,rm -f $(TOP_RESULTS)/6_1_eco2.odb && $(TOP_ECO_ORFS) SHG_ECO_INPUT=6_1_eco SHG_ECO_OUTPUT=6_1_eco2 SHG_ECO_STEM=6_1_eco2 run RUN_SCRIPT=$(LANE_SCRIPTS)/top_eco.tcl RUN_LOG_NAME_STEM=6_1_eco2)
	$(call flow_stage,$(TOP_RESULTS)/6_1_eco3.hash,$(TOP_ECO3_INPUTS),$(TOP_RESULTS)/6_1_fill.odb,rm -f $(TOP_RESULTS)/6_1_fill.odb && $(TOP_ECO_ORFS) SHG_ECO_INPUT=6_1_eco2 SHG_ECO_OUTPUT=6_1_fill SHG_ECO_STEM=6_1_eco3 run RUN_SCRIPT=$(LANE_SCRIPTS)/top_eco_last.tcl RUN_LOG_NAME_STEM=6_1_eco3)

# The top's GDS takes the lane's from its final stage.
top-final: top-eco lane-final
	$(call flow_stage,$(TOP_RESULTS)/6_final.hash,$(TOP_FINAL_INPUTS),$(TOP_RESULTS)/6_final.odb,$(TOP_ROUTE_ORFS) do-6_final.sdc do-6_report)
	$(call flow_stage,$(TOP_RESULTS)/6_final_gds.hash,$(TOP_GDS_INPUTS),$(TOP_RESULTS)/6_final.gds,rm -f $(TOP_RESULTS)/6_final.gds && $(TOP_ROUTE_ORFS) do-gds)

# BUMPS
# The feed points that sign-off takes as power sources come from the top's
# M9 straps. The committed file must match the grid.
TOP_BUMP_PLAN := 50.0 16.0 4.0
top-bumps: top-floorplan
	mkdir -p build/bumps
	BUMP_DB=$(TOP_RESULTS)/2_floorplan.odb BUMP_TOML=build/bumps/shg_top.power.toml BUMP_PLAN='$(TOP_BUMP_PLAN)' \
	  openroad -exit -no_init -no_splash -threads 1 $(LANE_SCRIPTS)/top_bumps.tcl
	diff -q build/bumps/shg_top.power.toml signoff/shg_top.power.toml || \
	  { echo "signoff/shg_top.power.toml differs from the grid: copy build/bumps/shg_top.power.toml"; exit 1; }

# The top counts each lane with the power of the lane's own sign-off run,
# which must have passed on the GDS that the top reads. Without it the lanes
# draw nothing in the top's power and drop.
LANE_SIGNOFF_REPORT := build/signoff/shg_lane/report.json
lane-signoff-current: lane-final
	@python3 -c 'import hashlib, json, sys; \
	  report = json.load(open("$(LANE_SIGNOFF_REPORT)")); \
	  gds = "$(LANE_RESULTS:$(FLOW_ROOT)/%=%)/6_final.gds"; \
	  digest = hashlib.sha256(open(gds, "rb").read()).hexdigest(); \
	  sys.exit(0 if report["verdict"] == "PASS" and report["inputs"].get(gds) == digest else 1)' 2>/dev/null || \
	  $(MAKE) --no-print-directory lane-signoff

top-signoff: top-final lane-views top-bumps lane-signoff-current
	$(SIGNOFF) run signoff/shg_top.toml -j $(SIGNOFF_JOBS) --record --out build/signoff/shg_top
