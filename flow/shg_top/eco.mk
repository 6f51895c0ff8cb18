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
# LAST
# The ECO's third stage (top_eco_last.tcl) mends what the second pass's
# route left, on its extraction: up to this many clock buffers of this cell
# in a row delay a late register's or clock gate's clock, while each raises
# the smaller of its setup slack at the slow corner and that of the paths
# from the registers behind it, until setup has this margin, with this
# margin of hold left at their inputs (ps). A clock gate becomes the gate
# cell named here while it takes buffers. Each BUFx2 of RVT added 16 to 20
# ps at SS beside a register of lane 7's link or the DMA in a development
# read of run 101's second pass; the margin covers the difference between
# the estimates of the few changed nets and their routes.
export SHG_ECO_SKEW_BUFFER = BUFx2_ASAP7_75t_R
export SHG_ECO_SKEW_GATE = ICGx2_ASAP7_75t_L
export SHG_ECO_SKEW_STAGES = 6
export SHG_ECO_LAST_SETUP_MARGIN = 10
export SHG_ECO_LAST_HOLD_MARGIN = 6
# A buffer also stays only where each register on a port path among those
# behind it stays within this window (ps) of the mean clock arrival at each
# corner loaded, or no further out than before: sign-off's 45.45 ps (5% of
# the period) less 5 ps for the routes of the changed nets and for the
# typical corner, which the stage does not load. A leaf whose registers see
# more than this clock slew (ps, at the slow corner) on the second pass's
# extraction keeps its pins, since the leaf is routed again: on run 108 a
# changed leaf reached 60.181 ps at TT, while the same second pass had
# every clock pin at 48.0 ps or less at TT (run 102).
export SHG_ECO_LAST_PORT_WINDOW = 40
export SHG_ECO_LAST_LEAF_SLEW = 45
