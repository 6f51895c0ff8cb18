# HOP REGISTERS
# The first hops east and west of an interior pair take the same beats, and
# opt_merge would make one register of the two. Each must stand at its own
# pair boundary (top_regions.tcl).
yosys proc
setattr -set keep 1 w:*g_hop.*_q %ci1 c:* %i
