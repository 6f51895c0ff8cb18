include $(dir $(lastword $(MAKEFILE_LIST)))route.mk

# KIT ECO
# The lanes are timed, and merged into the GDS, from the ECO'd lane.
export SHG_LANE_VIEWS = $(WORK_HOME)/results/$(PLATFORM)/shg_lane/kit_eco
# The kit update's files come from make kit-update. Its extraction rules
# are given on make's command line, since the platform sets RCX_RULES.
SHG_KIT_DIR ?= $(SHG_ROOT)/build/kit
export SHG_KIT_DIR
export LAYER_PARASITICS_FILE = $(SHG_KIT_DIR)/set_layer_rc.tcl
# Repair margins (ps, and percent of the Liberty limits), as in the top's
# repair ECO.
export SHG_ECO_SLEW_MARGIN = 10
export SHG_ECO_CAP_MARGIN = 10
export SHG_ECO_SETUP_MARGIN = 5
export SHG_ECO_HOLD_MARGIN = 6
