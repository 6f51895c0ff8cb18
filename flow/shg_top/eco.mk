include $(dir $(lastword $(MAKEFILE_LIST)))route.mk

# ECO
# The routed top is repaired by top_eco.tcl on its extracted parasitics,
# with the margins below (ps, and percent of the Liberty limits).
# With 10% on slew and capacitance, 82 pins were still over the slew limit
# at SS once the repaired top was routed (run 43), so the top takes 20%.
export SHG_ECO_SLEW_MARGIN = 20
export SHG_ECO_CAP_MARGIN = 20
export SHG_ECO_SETUP_MARGIN = 5
export SHG_ECO_HOLD_MARGIN = 6
export SHG_ECO_PORT_BUFFER = BUFx2_ASAP7_75t_L
# The most delay (ps) that taking out one hold buffer removes from a path at
# each corner: a BUFx2 with its wire took up to 44 ps at SS and 20 ps at FF
# on run 36's DMA paths.
export SHG_ECO_TRIM_DELAYS = slow 50 fast 25
# Up to this many changed nets are routed alone around the kept wiring, for
# at most this many router passes, before the ECO falls back to routing
# every signal net from the global routes (top_eco.tcl). The lane's repair
# ECO converges on about a hundred nets in four passes; run 43 stalled on
# 8,521.
export SHG_ECO_INCREMENTAL_NETS = 2000
export SHG_ECO_INCREMENTAL_PASSES = 20
# Leaf nets that reach further than this (um) from their buffer to a
# register, with more clock slew than this (ps, at the slow corner) at a
# register, get a leaf buffer beside each group of their registers within
# the span (um) (top_eco.tcl, LONG LEAF NETS). On run 93 every register
# clock pin over 60 ps at TT hung on a leaf reaching more than 30 um and
# over 62 ps at SS; every leaf at 50 ps or less at SS stood at 47.5 ps or
# less at TT. The tree stage clusters 8 registers within 20 um.
export SHG_ECO_LEAF_BUFFER = BUFx12f_ASAP7_75t_L
export SHG_ECO_LEAF_REACH = 30
export SHG_ECO_LEAF_SLEW = 50
export SHG_ECO_LEAF_SPAN = 20
