SHG_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SHG_RTL_DIR ?= $(SHG_ROOT)/rtl
SHG_SDC ?= $(SHG_ROOT)/constraints/shg_top.func.sdc

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = shg_top
export DESIGN_NICKNAME = shg_top
export VERILOG_FILES = $(sort $(wildcard $(SHG_RTL_DIR)/*.sv))
export SDC_FILE = $(SHG_SDC)
export SHG_FLOW_DIR = $(SHG_ROOT)/flow

# The lane is hardened once and placed eight times from its own views.
# Synthesis sees it as a black box from its RTL, so it needs no view yet,
# and reads the bank view only so that the lane files parse. Floorplan and
# placement read the placed lane's views; route.mk takes the routed lane's.
export SHG_LANE_VIEWS = $(WORK_HOME)/results/$(PLATFORM)/shg_lane/placed
export ADDITIONAL_LEFS = $(SHG_LANE_VIEWS)/shg_lane.lef
export ADDITIONAL_GDS = $(SHG_LANE_VIEWS)/6_final.gds
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SYNTH_BLACKBOXES = shg_lane

export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SHG_LANE_VIEWS)/shg_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SHG_LANE_VIEWS)/shg_lane_fast.lib

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Metrics reports time the whole top after every stage, about two minutes
# each.
export SKIP_REPORT_METRICS = 1

# SYNTHESIS
export SYNTH_SCRIPT = $(SHG_FLOW_DIR)/scripts/synth.tcl
export SYNTH_CANONICALIZE_TCL = $(SHG_FLOW_DIR)/scripts/top_hop_keep.tcl
export SYNTH_HDL_FRONTEND = slang
export SYNTH_REPEATABLE_BUILD = 1
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
# The mapping period is given here, so that an SDC edit restarts the flow
# after synthesis rather than before it.
export ABC_CLOCK_PERIOD_IN_PS = 909
export SHG_CLOCK_GATE = ICGx1_ASAP7_75t_L
export SHG_CLOCK_GATE_MIN_FLOPS = 4
export POST_SYNTH_TCL = $(SHG_FLOW_DIR)/scripts/flow_sdc.tcl

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(SHG_FLOW_DIR)/scripts/top_outline.tcl
export FOOTPRINT_TCL = $(SHG_FLOW_DIR)/scripts/top_floorplan.tcl
# The scan swap rebuilds every flop. It runs after the floorplan has written
# its SDC, so that exceptions that name flops still find them by name.
export POST_MACRO_PLACE_TCL = $(SHG_FLOW_DIR)/scripts/scan_swap.tcl
export PDN_TCL = $(SHG_FLOW_DIR)/scripts/top_pdn.tcl
export SHG_PIN_ORDER = $(SHG_FLOW_DIR)/pin_order.tcl

# Lanes in one row above the band of port buffers, the strip above them.
# The west band is 44 um wide (876 um outline, 4.0:1). At 30 um its cells
# filled half of their fence, and the detailed router's first pass left
# 300 to 550 markers in each 20 um of its height.
export SHG_WEST_BAND = 44.0
export SHG_LANE_GAP = 8.0
export SHG_SOUTH_BAND = 6.48
# The strip is 77.76 um deep (218 um outline, 3.9:1). At 69.12 um global
# routing of the crossbar's buses stayed 200 tracks over, in the strip above
# lanes 2 and 5, with M2 held back by half.
export SHG_STRIP_DEPTH = 77.76
export SHG_MACRO_HALO = 1.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export SHG_M5_STRAPS = 0.12 0.072 5.4 0.3

# PLACEMENT
# Fences keep each crossbar slice above its lane and the register file, CDC
# and DMA in the west band. They are drawn after the scan swap, which
# rebuilds every flop and would drop its group.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(SHG_FLOW_DIR)/scripts/top_regions.tcl
# Fences 40 um wide, centred on their lanes, and the west band's fence with
# a free column of 8 um on each side leave every cell inside within the
# detailed placer's reach of free rows, since global placement and the tree
# builder also put free cells in them.
export SHG_FENCE_INSET = 28.0 4.0 8.0
# The bus registers at each pair boundary take a column this wide (um) in
# the middle of the 64 um between the two lanes' fences, leaving 16 um free
# on each side.
export SHG_HOP_FENCE_WIDTH = 32.0
export POST_GLOBAL_PLACE_TCL = $(SHG_FLOW_DIR)/scripts/top_post_gpl.tcl
export SHG_SCAN_CHAINS = core_clk {32 33 34 35} fab_clk {36}
export SHG_SYNC_FIRST_STAGE = *meta_q*
# The strip's cells take 7% of its area. At a density of 0.60 they packed
# into its lower half, beside the lanes' pins, where the detailed router
# left most of its markers. At 0.35 (run 29) they still left the upper
# 28 um of the strip empty, and the router's markers in each 10 um square
# followed the cells' density there (correlation 0.82): squares of 30 to
# 42% held most of them, mostly M2 end-of-line and spacing at the cells'
# pins. So the cells are spread over the whole strip and keep a site free
# on both sides for pin access.
export PLACE_DENSITY = 0.30
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
# The detailed placer's improvement step ignores that padding: it left 210
# padding and 99 edge spacing faults, which stop the placement check
# (DPL-0033), for 0.4% of wire length.
export ENABLE_DPO = 0
export GPL_TIMING_DRIVEN = 1
# The placer's congestion estimate counts the lanes' blocked layers, so a
# quarter of its tiles overflow whatever the placement. Congestion is
# judged at global route instead.
export GPL_ROUTABILITY_DRIVEN = 0
export TNS_END_PERCENT = 100
