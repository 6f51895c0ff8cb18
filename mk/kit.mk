# KIT UPDATE
# The late kit update, built from the installed kit: the banned cells with
# their replacements, and the capacitance per unit length of M2 to M5
# raised in the flow's layer RC and in the extraction rules that sign-off
# uses. The Liberty files are read at the slow corner, which names every cell.
KIT_DIR := $(FLOW_ROOT)/build/kit
KIT_PLATFORM := $(FLOW_HOME)/platforms/asap7
KIT_LAYERS := M2 M3 M4 M5
KIT_CAPACITANCE_SCALE := 1.12
KIT_FLAVOURS := LVT RVT SLVT
KIT_BANNED_FLAVOUR := SLVT
KIT_LIBRARY_CORNER := SS
KIT_PYTHON ?= $(or $(PYTHON_EXE),python3)
KIT_THREADS ?= 4
KIT_SCRIPTS := $(FLOW_ROOT)/flow/scripts
KIT_LIBRARIES = $(sort $(foreach flavour,$(KIT_FLAVOURS),\
  $(wildcard $(KIT_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(flavour)_$(KIT_LIBRARY_CORNER)_nldm_*.lib*)))
KIT_INPUTS = $(FLOW_ROOT)/mk/kit.mk "{KIT UPDATE}" -file $(KIT_SCRIPTS)/kit_update.py \
  -file $(KIT_PLATFORM)/setRC.tcl -file $(KIT_PLATFORM)/rcx_patterns.rules \
  $(foreach library,$(KIT_LIBRARIES),-file $(library)) -text '$(FLOW_DONT_USE)'

# $(call kit_count,LABEL DATABASE ...,LABELS WITHOUT BANNED CELLS,BEFORE AFTER,OUTPUT)
define kit_count
	set -o pipefail; KIT_SWAPS=$(KIT_DIR)/cell_swaps.txt KIT_COUNT='$(1)' KIT_REQUIRE_NONE='$(2)' KIT_COMPARE='$(3)' \
	  openroad -exit -no_init -no_splash -threads 1 $(KIT_SCRIPTS)/kit_update.tcl | tee $(4)
endef

.PHONY: kit-rules kit-update
kit-rules:
	$(call flow_stage,$(KIT_DIR)/kit.hash,$(KIT_INPUTS),$(KIT_DIR)/cell_swaps.txt,rm -f $(KIT_DIR)/cell_swaps.txt && $(KIT_PYTHON) $(KIT_SCRIPTS)/kit_update.py \
	  --libraries $(KIT_PLATFORM)/lib/NLDM --flavours $(KIT_FLAVOURS) --corner $(KIT_LIBRARY_CORNER) \
	  --banned-flavour $(KIT_BANNED_FLAVOUR) --dont-use '$(FLOW_DONT_USE)' \
	  --layer-rc $(KIT_PLATFORM)/setRC.tcl --rules $(KIT_PLATFORM)/rcx_patterns.rules \
	  --layers $(KIT_LAYERS) --scale $(KIT_CAPACITANCE_SCALE) --out $(KIT_DIR) > $(KIT_DIR)/kit_update.txt)

# The counts are taken on the frozen databases as they stand, which
# kit-update never builds.
KIT_LANE_FROZEN ?= $(LANE_RESULTS)/6_final.odb
KIT_TOP_FROZEN ?= $(TOP_RESULTS)/6_final.odb
kit-update: kit-rules
	@cat $(KIT_DIR)/kit_update.txt
	$(call kit_count,lane $(KIT_LANE_FROZEN) top $(KIT_TOP_FROZEN),,,$(KIT_DIR)/frozen_counts.txt)

# KIT ECO
# Each level's ECO runs under a flow variant of its own on a copy of its
# frozen database, and its final report, GDS and views follow there.
KIT_SETTINGS = FLOW_VARIANT=kit_eco SHG_KIT_DIR=$(KIT_DIR) RCX_RULES=$(KIT_DIR)/rcx_patterns.rules
kit_copy_frozen = rm -rf $(2) && mkdir -p $(2) && cp $(1)/6_final.odb $(2)/6_0_frozen.odb && \
  cp $(1)/6_final.sdc $(2)/6_0_frozen.sdc && cp $(1)/clock_period.txt $(2)/

# LANE
KIT_LANE_CONFIG := $(FLOW_ROOT)/flow/shg_lane/kit_eco.mk
KIT_LANE_RESULTS := $(FLOW_BUILD)/results/asap7/shg_lane/kit_eco
KIT_LANE_LOGS := $(FLOW_BUILD)/logs/asap7/shg_lane/kit_eco
KIT_LANE_ORFS = $(FLOW_ORFS) DESIGN_CONFIG=$(KIT_LANE_CONFIG) $(KIT_SETTINGS) NUM_CORES=$(KIT_THREADS) \
  SHG_RTL_DIR=$(abspath $(LANE_RTL_DIR)) SHG_SDC=$(abspath $(LANE_SDC))
KIT_LANE_ECO_INPUTS = $(KIT_LANE_CONFIG) "{KIT ECO}" -stamp $(KIT_DIR)/kit.hash \
  -stamp $(LANE_RESULTS)/6_final.hash -file $(KIT_SCRIPTS)/kit_eco.tcl
# The hold repair on the routed ECO's own extracted parasitics.
KIT_LANE_HOLD_INPUTS = $(KIT_LANE_CONFIG) "{KIT ECO}" -stamp $(KIT_LANE_RESULTS)/6_1_kit_eco.hash \
  -file $(KIT_SCRIPTS)/kit_eco_hold.tcl
KIT_LANE_FINAL_INPUTS = $(FLOW_ROOT)/flow/shg_lane/route.mk FINISHING \
  -stamp $(KIT_LANE_RESULTS)/6_2_kit_hold.hash -file $(KIT_SCRIPTS)/lane_final_timing.tcl
KIT_LANE_GDS_INPUTS = $(FLOW_ROOT)/flow/shg_lane/route.mk FINISHING -stamp $(KIT_LANE_RESULTS)/6_final.hash
KIT_LANE_VIEWS_INPUTS = $(FLOW_ROOT)/flow/shg_lane/route.mk FINISHING \
  -stamp $(KIT_LANE_RESULTS)/6_final.hash -file $(KIT_SCRIPTS)/lane_views.tcl

# Views one corner a session, from an SDC without set_driving_cell, as for
# the frozen lane.
kit_lane_view = LANE_VIEW_CORNER=$(1) LANE_VIEW_LIBS='$(call lane_view_libs,$(2))' \
  LANE_VIEW_DB=$(KIT_LANE_RESULTS)/6_final.odb LANE_VIEW_SDC=$(KIT_LANE_RESULTS)/6_views.sdc \
  LANE_VIEW_SPEF=$(KIT_LANE_RESULTS)/6_final.spef LANE_VIEW_DIR=$(KIT_LANE_RESULTS) \
  openroad -exit -no_init -no_splash -threads $(KIT_THREADS) $(KIT_SCRIPTS)/lane_views.tcl \
  > $(KIT_LANE_LOGS)/6_views_$(1).log 2>&1

.PHONY: lane-kit-eco
lane-kit-eco: kit-rules lane-final
	$(call flow_stage,$(KIT_LANE_RESULTS)/6_1_kit_eco.hash,$(KIT_LANE_ECO_INPUTS),$(KIT_LANE_RESULTS)/6_1_kit_eco.odb,$(call kit_copy_frozen,$(LANE_RESULTS),$(KIT_LANE_RESULTS)) && $(KIT_LANE_ORFS) run RUN_SCRIPT=$(KIT_SCRIPTS)/kit_eco.tcl RUN_LOG_NAME_STEM=6_1_kit_eco)
	$(call flow_stage,$(KIT_LANE_RESULTS)/6_2_kit_hold.hash,$(KIT_LANE_HOLD_INPUTS),$(KIT_LANE_RESULTS)/6_1_fill.odb,rm -f $(KIT_LANE_RESULTS)/6_1_fill.odb && $(KIT_LANE_ORFS) run RUN_SCRIPT=$(KIT_SCRIPTS)/kit_eco_hold.tcl RUN_LOG_NAME_STEM=6_2_kit_hold)
	$(call flow_stage,$(KIT_LANE_RESULTS)/6_final.hash,$(KIT_LANE_FINAL_INPUTS),$(KIT_LANE_RESULTS)/6_final.odb,rm -f $(KIT_LANE_RESULTS)/6_final.odb && cp $(KIT_LANE_RESULTS)/6_1_fill.sdc $(KIT_LANE_RESULTS)/6_final.sdc && $(KIT_LANE_ORFS) do-6_report)
	$(call flow_stage,$(KIT_LANE_RESULTS)/6_final_gds.hash,$(KIT_LANE_GDS_INPUTS),$(KIT_LANE_RESULTS)/6_final.gds,rm -f $(KIT_LANE_RESULTS)/6_final.gds && $(KIT_LANE_ORFS) do-gds)
	$(call flow_stage,$(KIT_LANE_RESULTS)/6_views.hash,$(KIT_LANE_VIEWS_INPUTS),$(KIT_LANE_RESULTS)/shg_lane_fast.lib,grep -v '^set_driving_cell' $(KIT_LANE_RESULTS)/6_final.sdc > $(KIT_LANE_RESULTS)/6_views.sdc && rm -f $(KIT_LANE_RESULTS)/shg_lane.lef $(KIT_LANE_RESULTS)/shg_lane_*.lib && $(call kit_lane_view,slow,SS) && $(call kit_lane_view,typical,TT) && $(call kit_lane_view,fast,FF))
	$(call kit_count,frozen $(LANE_RESULTS)/6_final.odb kit_eco $(KIT_LANE_RESULTS)/6_final.odb,kit_eco,$(LANE_RESULTS)/6_final.odb $(KIT_LANE_RESULTS)/6_final.odb,$(KIT_LANE_RESULTS)/kit_changes.txt)

# TOP
# The top's ECO times the lanes from the ECO'd lane's views, whose outline
# and pins must be the frozen lane's.
KIT_TOP_CONFIG := $(FLOW_ROOT)/flow/shg_top/kit_eco.mk
KIT_TOP_RESULTS := $(FLOW_BUILD)/results/asap7/shg_top/kit_eco
KIT_TOP_ORFS = $(FLOW_ORFS) DESIGN_CONFIG=$(KIT_TOP_CONFIG) $(KIT_SETTINGS) NUM_CORES=$(TOP_THREADS) \
  SHG_RTL_DIR=$(abspath $(TOP_RTL_DIR)) SHG_SDC=$(abspath $(TOP_SDC))
KIT_TOP_ECO_INPUTS = $(KIT_TOP_CONFIG) "{KIT ECO}" -stamp $(KIT_DIR)/kit.hash \
  -stamp $(TOP_RESULTS)/6_final.hash -stamp $(KIT_LANE_RESULTS)/6_views.hash -file $(KIT_SCRIPTS)/kit_eco.tcl
# The second stage repairs slew, setup and hold on the kit ECO's own
# extraction and routes its changed nets alone, with the top's repair ECO
# (top_eco.tcl), since a route of every signal net from new global routes
# moves the top's setup as well as its hold (run 71). The banned cells join
# the flow's list of cells not to use.
KIT_TOP_HOLD_INPUTS = $(KIT_TOP_CONFIG) "{KIT ECO}" -stamp $(KIT_TOP_RESULTS)/6_1_kit_eco.hash \
  -file $(KIT_SCRIPTS)/top_eco.tcl -file $(KIT_SCRIPTS)/hold_trim.tcl -file $(KIT_SCRIPTS)/top_flat_names.tcl \
  -stamp $(KIT_DIR)/kit.hash \
  -text 'pass 6_1_kit_eco 6_2_kit_hold'
# The third stage mends the setup misses that the second left, as in the
# frozen flow (top_eco_last.tcl), with the banned cells kept out too.
KIT_TOP_LAST_INPUTS = $(KIT_TOP_CONFIG) "{KIT ECO}" -stamp $(KIT_TOP_RESULTS)/6_2_kit_hold.hash \
  -file $(KIT_SCRIPTS)/top_eco_last.tcl -file $(KIT_SCRIPTS)/top_eco.tcl -file $(KIT_SCRIPTS)/hold_trim.tcl \
  -file $(KIT_SCRIPTS)/port_registers.tcl \
  -file $(KIT_SCRIPTS)/top_flat_names.tcl -file $(TOP_SDC) -file $(FLOW_ROOT)/flow/shg_top/eco.mk \
  -stamp $(KIT_DIR)/kit.hash -text 'last 6_2_kit_hold 6_1_fill'
KIT_BANNED = $(shell cut -d' ' -f1 $(KIT_DIR)/cell_swaps.txt)
KIT_TOP_FINAL_INPUTS = $(FLOW_ROOT)/flow/shg_top/route.mk FINISHING \
  -stamp $(KIT_TOP_RESULTS)/6_3_kit_last.hash -file $(KIT_SCRIPTS)/lane_final_timing.tcl \
  -file $(KIT_SCRIPTS)/top_layer_rc.tcl
KIT_TOP_GDS_INPUTS = $(FLOW_ROOT)/flow/shg_top/route.mk FINISHING -stamp $(KIT_TOP_RESULTS)/6_final.hash \
  -stamp $(KIT_LANE_RESULTS)/6_final_gds.hash

.PHONY: top-kit-eco
top-kit-eco: lane-kit-eco top-final
	@cmp $(LANE_RESULTS)/shg_lane.lef $(KIT_LANE_RESULTS)/shg_lane.lef || \
	  { echo "The ECO'd lane's LEF differs from the frozen lane's, which the top holds."; exit 1; }
	$(call flow_stage,$(KIT_TOP_RESULTS)/6_1_kit_eco.hash,$(KIT_TOP_ECO_INPUTS),$(KIT_TOP_RESULTS)/6_1_kit_eco.odb,$(call kit_copy_frozen,$(TOP_RESULTS),$(KIT_TOP_RESULTS)) && $(KIT_TOP_ORFS) run RUN_SCRIPT=$(KIT_SCRIPTS)/kit_eco.tcl RUN_LOG_NAME_STEM=6_1_kit_eco)
	$(call flow_stage,$(KIT_TOP_RESULTS)/6_2_kit_hold.hash,$(KIT_TOP_HOLD_INPUTS),$(KIT_TOP_RESULTS)/6_2_kit_hold.odb,rm -f $(KIT_TOP_RESULTS)/6_2_kit_hold.odb && $(KIT_TOP_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE) $(KIT_BANNED)' SHG_ECO_INPUT=6_1_kit_eco SHG_ECO_OUTPUT=6_2_kit_hold SHG_ECO_STEM=6_2_kit_hold run RUN_SCRIPT=$(KIT_SCRIPTS)/top_eco.tcl RUN_LOG_NAME_STEM=6_2_kit_hold)
	$(call flow_stage,$(KIT_TOP_RESULTS)/6_3_kit_last.hash,$(KIT_TOP_LAST_INPUTS),$(KIT_TOP_RESULTS)/6_1_fill.odb,rm -f $(KIT_TOP_RESULTS)/6_1_fill.odb && $(KIT_TOP_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE) $(KIT_BANNED)' SHG_ECO_INPUT=6_2_kit_hold SHG_ECO_OUTPUT=6_1_fill SHG_ECO_STEM=6_3_kit_last run RUN_SCRIPT=$(KIT_SCRIPTS)/top_eco_last.tcl RUN_LOG_NAME_STEM=6_3_kit_last)
	$(call flow_stage,$(KIT_TOP_RESULTS)/6_final.hash,$(KIT_TOP_FINAL_INPUTS),$(KIT_TOP_RESULTS)/6_final.odb,rm -f $(KIT_TOP_RESULTS)/6_final.odb && cp $(KIT_TOP_RESULTS)/6_1_fill.sdc $(KIT_TOP_RESULTS)/6_final.sdc && $(KIT_TOP_ORFS) do-6_report)
	$(call flow_stage,$(KIT_TOP_RESULTS)/6_final_gds.hash,$(KIT_TOP_GDS_INPUTS),$(KIT_TOP_RESULTS)/6_final.gds,rm -f $(KIT_TOP_RESULTS)/6_final.gds && $(KIT_TOP_ORFS) do-gds)
	$(call kit_count,frozen $(TOP_RESULTS)/6_final.odb kit_eco $(KIT_TOP_RESULTS)/6_final.odb,kit_eco,$(TOP_RESULTS)/6_final.odb $(KIT_TOP_RESULTS)/6_final.odb,$(KIT_TOP_RESULTS)/kit_changes.txt)

# SIGN-OFF OF THE ECO'D LEVELS
# Each runs the command on its own configuration, with the frozen limits.
# The top's levels check needs the ECO'd lane's own run.
.PHONY: lane-kit-signoff top-kit-signoff
lane-kit-signoff: lane-kit-eco lane-signoff
	$(SIGNOFF) run signoff/shg_lane_eco.toml -j $(SIGNOFF_JOBS) --record --out build/signoff/shg_lane_eco

top-kit-signoff: top-kit-eco lane-kit-signoff top-bumps
	$(SIGNOFF) run signoff/shg_top_eco.toml -j $(SIGNOFF_JOBS) --record --out build/signoff/shg_top_eco
