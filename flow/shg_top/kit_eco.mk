include $(dir $(lastword $(MAKEFILE_LIST)))eco.mk

# KIT ECO
# The lanes are timed, and merged into the GDS, from the ECO'd lane.
export SHG_LANE_VIEWS = $(WORK_HOME)/results/$(PLATFORM)/shg_lane/kit_eco
# The kit update's files come from make kit-update. Its extraction rules
# are given on make's command line, since the platform sets RCX_RULES.
SHG_KIT_DIR ?= $(SHG_ROOT)/build/kit
export SHG_KIT_DIR
export LAYER_PARASITICS_FILE = $(SHG_KIT_DIR)/set_layer_rc.tcl
# Repair margins (ps, and percent of the Liberty limits) and the second
# pass's route come from the top's repair ECO (eco.mk): the kit ECO's
# second stage on the top is that ECO's script (top_eco.tcl), run on the
# kit ECO's route with the banned cells kept out (mk/kit.mk).
