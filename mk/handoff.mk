# HAND-OFF VIEWS
# Each level and variant goes to build/handoff/LEVEL/VARIANT, with a MANIFEST
# that lists every file. The source folders can be set on the command line,
# for instance to a copy of a routed level.
HANDOFF_DIR := $(FLOW_ROOT)/build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_OPENROAD = openroad -exit -no_init -no_splash -threads $(HANDOFF_THREADS)
HANDOFF_SCRIPTS := $(FLOW_ROOT)/flow/scripts
HANDOFF_CORNERS := slow typical fast

HANDOFF_LANE_SOURCE ?= $(LANE_RESULTS)
HANDOFF_LANE_ECO_SOURCE ?= $(FLOW_BUILD)/results/asap7/shg_lane/kit_eco
HANDOFF_TOP_SOURCE ?= $(TOP_RESULTS)
HANDOFF_TOP_ECO_SOURCE ?= $(FLOW_BUILD)/results/asap7/shg_top/kit_eco

# The top is timed on the lane views of its own variant.
HANDOFF_TOP_LANE_VIEWS ?= $(HANDOFF_LANE_SOURCE)
HANDOFF_TOP_ECO_LANE_VIEWS ?= $(HANDOFF_LANE_ECO_SOURCE)

# The kit update raises the capacitance of M2 to M5 by 12%, so the ECO'd
# levels are extracted with the scaled rules that make kit-update writes.
HANDOFF_RCX_RULES ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
HANDOFF_ECO_RCX_RULES ?= $(FLOW_ROOT)/build/kit/rcx_patterns.rules

handoff_corner_tag = $(if $(filter slow,$(1)),SS,$(if $(filter typical,$(1)),TT,FF))
# $(call handoff_libs,CORNER,LANE VIEWS)
handoff_libs = $(call lane_view_libs,$(call handoff_corner_tag,$(1))) $(if $(2),$(2)/shg_lane_$(1).lib)

# $(call handoff_check,TARGET,SOURCE,RULES,LANE VIEWS)
# A variant that has not been built stops its target here.
define handoff_check
	@for file in $(2)/6_final.odb $(2)/6_final.gds $(2)/6_final.sdc $(3) \
	  $(if $(4),$(foreach corner,$(HANDOFF_CORNERS),$(4)/shg_lane_$(corner).lib)); do \
	  [ -s $$file ] || { echo "make $(1): $$file does not exist, so this variant has not been built or its folder is wrong." \
	    "Set the HANDOFF_*_SOURCE, HANDOFF_*_LANE_VIEWS or HANDOFF_*RCX_RULES variable to the right folder."; exit 1; }; \
	done
endef

# $(call handoff_views,DESIGN,VARIANT,SOURCE,RULES,LANE VIEWS,TARGET)
define handoff_views
	@echo "$(6): $(1) $(2) from $(3)"
	@rm -rf $(HANDOFF_DIR)/$(1)/$(2) $(HANDOFF_DIR)/logs/$(1)/$(2)
	@mkdir -p $(HANDOFF_DIR)/$(1)/$(2)/constraints $(HANDOFF_DIR)/logs/$(1)/$(2)
	@cp $(3)/6_final.odb $(HANDOFF_DIR)/$(1)/$(2)/$(1).odb
	@cp $(3)/6_final.gds $(HANDOFF_DIR)/$(1)/$(2)/$(1).gds
	@cp constraints/$(1).func.sdc constraints/$(1).shift.sdc $(HANDOFF_DIR)/$(1)/$(2)/constraints/
	@grep -v '^set_driving_cell' $(3)/6_final.sdc > $(HANDOFF_DIR)/logs/$(1)/$(2)/views.sdc

	@echo "$(6): netlists, abstract, pins and parasitics"
	@HANDOFF_DB=$(3)/6_final.odb HANDOFF_OUT=$(HANDOFF_DIR)/$(1)/$(2) HANDOFF_RCX_RULES=$(4) \
	  HANDOFF_CORNERS='$(HANDOFF_CORNERS)' \
	  $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/handoff_physical.tcl > $(HANDOFF_DIR)/logs/$(1)/$(2)/physical.log 2>&1 || \
	  { tail -5 $(HANDOFF_DIR)/logs/$(1)/$(2)/physical.log; exit 1; }

	@echo "$(6): Liberty at $(HANDOFF_CORNERS)"
	@$(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS='$(call handoff_libs,$(corner),$(5))' \
	  HANDOFF_DB=$(3)/6_final.odb HANDOFF_VIEWS_SDC=$(HANDOFF_DIR)/logs/$(1)/$(2)/views.sdc \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(2)/$(1)_$(corner).spef HANDOFF_LIB=$(HANDOFF_DIR)/$(1)/$(2)/$(1)_$(corner).lib \
	  $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/handoff_liberty.tcl > $(HANDOFF_DIR)/logs/$(1)/$(2)/liberty_$(corner).log 2>&1 || \
	  { tail -5 $(HANDOFF_DIR)/logs/$(1)/$(2)/liberty_$(corner).log; exit 1; };)

	@echo "$(6): SDC of func and shift"
	@$(foreach mode,func shift,HANDOFF_LIBS='$(call handoff_libs,slow,$(5))' HANDOFF_DB=$(3)/6_final.odb \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(2)/$(1)_slow.spef HANDOFF_MODE_SDC=constraints/$(1).$(mode).sdc \
	  HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/$(2)/$(1).$(mode).sdc \
	  $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/handoff_sdc.tcl > $(HANDOFF_DIR)/logs/$(1)/$(2)/sdc_$(mode).log 2>&1 || \
	  { tail -5 $(HANDOFF_DIR)/logs/$(1)/$(2)/sdc_$(mode).log; exit 1; };)

	@HANDOFF_OUT=$(HANDOFF_DIR)/$(1)/$(2) HANDOFF_DESIGN=$(1) HANDOFF_VARIANT=$(2) HANDOFF_SOURCE=$(3) \
	  HANDOFF_RCX_RULES=$(4) HANDOFF_LANE_VIEWS=$(5) HANDOFF_COMMAND='make $(6)' \
	  tclsh $(HANDOFF_SCRIPTS)/handoff_manifest.tcl
	@echo "$(6): $(HANDOFF_DIR)/$(1)/$(2)/MANIFEST"
endef

HANDOFF_INPUTS = $(HANDOFF_SCRIPTS)/handoff_physical.tcl $(HANDOFF_SCRIPTS)/handoff_liberty.tcl \
  $(HANDOFF_SCRIPTS)/handoff_sdc.tcl $(HANDOFF_SCRIPTS)/handoff_manifest.tcl
# $(call handoff_sources,DESIGN,SOURCE,RULES,LANE VIEWS)
handoff_sources = $(HANDOFF_INPUTS) constraints/$(1).func.sdc constraints/$(1).shift.sdc \
  $(wildcard $(2)/6_final.odb $(2)/6_final.gds $(2)/6_final.sdc $(3) \
  $(if $(4),$(foreach corner,$(HANDOFF_CORNERS),$(4)/shg_lane_$(corner).lib)))

.PHONY: handoff handoff-lane handoff-top handoff-lane-eco handoff-top-eco
.PHONY: handoff-source-lane handoff-source-top handoff-source-lane-eco handoff-source-top-eco
handoff: handoff-lane handoff-top handoff-lane-eco handoff-top-eco

handoff-lane: $(HANDOFF_DIR)/shg_lane/base/MANIFEST
handoff-source-lane:
	$(call handoff_check,handoff-lane,$(HANDOFF_LANE_SOURCE),$(HANDOFF_RCX_RULES))
$(HANDOFF_DIR)/shg_lane/base/MANIFEST: $(call handoff_sources,shg_lane,$(HANDOFF_LANE_SOURCE),$(HANDOFF_RCX_RULES)) \
  | handoff-source-lane
	$(call handoff_views,shg_lane,base,$(HANDOFF_LANE_SOURCE),$(HANDOFF_RCX_RULES),,handoff-lane)

handoff-top: $(HANDOFF_DIR)/shg_top/base/MANIFEST
handoff-source-top:
	$(call handoff_check,handoff-top,$(HANDOFF_TOP_SOURCE),$(HANDOFF_RCX_RULES),$(HANDOFF_TOP_LANE_VIEWS))
$(HANDOFF_DIR)/shg_top/base/MANIFEST: \
  $(call handoff_sources,shg_top,$(HANDOFF_TOP_SOURCE),$(HANDOFF_RCX_RULES),$(HANDOFF_TOP_LANE_VIEWS)) \
  | handoff-source-top
	$(call handoff_views,shg_top,base,$(HANDOFF_TOP_SOURCE),$(HANDOFF_RCX_RULES),$(HANDOFF_TOP_LANE_VIEWS),handoff-top)

handoff-lane-eco: $(HANDOFF_DIR)/shg_lane/kit_eco/MANIFEST
handoff-source-lane-eco:
	$(call handoff_check,handoff-lane-eco,$(HANDOFF_LANE_ECO_SOURCE),$(HANDOFF_ECO_RCX_RULES))
$(HANDOFF_DIR)/shg_lane/kit_eco/MANIFEST: \
  $(call handoff_sources,shg_lane,$(HANDOFF_LANE_ECO_SOURCE),$(HANDOFF_ECO_RCX_RULES)) \
  | handoff-source-lane-eco
	$(call handoff_views,shg_lane,kit_eco,$(HANDOFF_LANE_ECO_SOURCE),$(HANDOFF_ECO_RCX_RULES),,handoff-lane-eco)

handoff-top-eco: $(HANDOFF_DIR)/shg_top/kit_eco/MANIFEST
handoff-source-top-eco:
	$(call handoff_check,handoff-top-eco,$(HANDOFF_TOP_ECO_SOURCE),$(HANDOFF_ECO_RCX_RULES),$(HANDOFF_TOP_ECO_LANE_VIEWS))
$(HANDOFF_DIR)/shg_top/kit_eco/MANIFEST: \
  $(call handoff_sources,shg_top,$(HANDOFF_TOP_ECO_SOURCE),$(HANDOFF_ECO_RCX_RULES),$(HANDOFF_TOP_ECO_LANE_VIEWS)) \
  | handoff-source-top-eco
	$(call handoff_views,shg_top,kit_eco,$(HANDOFF_TOP_ECO_SOURCE),$(HANDOFF_ECO_RCX_RULES),$(HANDOFF_TOP_ECO_LANE_VIEWS),handoff-top-eco)
