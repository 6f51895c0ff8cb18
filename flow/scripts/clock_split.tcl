# UPPER CLOCK NETS SPLIT
# Sourced by top_post_cts.tcl once the tree, the lane trunk and the port
# budgets exist, before the late branches move and the balance.
#
# The register tree's last level of upper nets (clknet_<level>_<n>__leaf
# _core_clk_regs, which drive the leaf buffers) spans up to 170 um at the
# top, since the tree is centred on a bounding box that the west band
# stretches to the full height and its buffers move up out of the
# channels. On run 57's routed top one such net, clknet_4_0__leaf, clocked
# its loads from 507 to 619 ps at SS, 112 ps of the tree's spread inside one
# net, with the DMA at its far end. After the tree its loads spread over
# 74.6 ps on placement estimates.
#
# Where the worst of these nets spreads over more than
# SHG_CLOCK_SPLIT_SPREAD ps, each net of that level gets one buffer
# (SHG_TRUNK_BUFFER) for each group of its loads within
# SHG_CLOCK_SPLIT_REACH um of the group's furthest load from the driver, at
# the group's centre. Every net of the level is split, so that every leaf
# keeps the same number of levels above it, and each long wire then ends in
# a single buffer input instead of a cluster of leaf buffers.
proc split_load_iterms { net } {
  set iterms {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc split_spread { pins } {
  set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
  return [expr { [tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals] }]
}

set split_reach [expr { $::env(SHG_CLOCK_SPLIT_REACH) * $dbu }]
set split_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] == "CLOCK" && [regexp {^clknet_\d+_\d+__leaf_core_clk_regs$} [$net getName]] } {
    lappend split_nets [list $net [split_spread [lmap iterm [split_load_iterms $net] { iterm_pin $iterm }]]]
  }
}
if { $split_nets == {} } {
  utl::error FLW 978 "No upper clock net of the register tree found to split."
}
set split_worst [tcl::mathfunc::max {*}[lmap item $split_nets { lindex $item 1 }]]
utl::info FLW 978 [format "%d upper clock nets of the register tree, worst spread %.1f ps." \
  [llength $split_nets] $split_worst]
if { $split_worst > $::env(SHG_CLOCK_SPLIT_SPREAD) } {
  # insert_buffer legalizes the new cell, which needs the detailed placer
  # to have run in this session.
  detailed_placement
  set split_buffers 0
  foreach item $split_nets {
    set net [lindex $item 0]
    set left [split_load_iterms $net]
    set group_index 0
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    while { [llength $left] > 0 } {
      set seed_distance -1
      foreach iterm $left {
        lassign [$iterm getAvgXY] found x y
        set distance [expr { abs($x - $driver_x) + abs($y - $driver_y) }]
        if { $distance > $seed_distance } {
          set seed_distance $distance
          set seed_x $x
          set seed_y $y
        }
      }
      set group {}
      set rest {}
      set sum_x 0.0
      set sum_y 0.0
      foreach iterm $left {
        lassign [$iterm getAvgXY] found x y
        if { abs($x - $seed_x) <= $split_reach && abs($y - $seed_y) <= $split_reach } {
          lappend group $iterm
          set sum_x [expr { $sum_x + $x }]
          set sum_y [expr { $sum_y + $y }]
        } else {
          lappend rest $iterm
        }
      }
      set left $rest
      set name "clk_split_[$net getName]_$group_index"
      insert_buffer -net [$net getName] -load_pins [lmap iterm $group { iterm_pin $iterm }] \
        -buffer_cell $::env(SHG_TRUNK_BUFFER) -buffer_name $name -net_name "${name}_net" \
        -location [list [expr { $sum_x / [llength $group] / $dbu }] [expr { $sum_y / [llength $group] / $dbu }]]
      [[lindex $group 0] getNet] setSigType CLOCK
      incr group_index
      incr split_buffers
    }
  }
  detailed_placement
  estimate_parasitics -placement
  # The spread below each net, now over the loads of its new buffers.
  set spreads {}
  foreach item $split_nets {
    set net [lindex $item 0]
    set pins {}
    foreach buffer_input [split_load_iterms $net] {
      foreach iterm [split_load_iterms [[[$buffer_input getInst] findITerm Y] getNet]] {
        lappend pins [iterm_pin $iterm]
      }
    }
    lappend spreads [format "%s %.1f to %.1f ps" [$net getName] [lindex $item 1] [split_spread $pins]]
  }
  utl::info FLW 979 "$split_buffers buffers split the upper clock nets: [join $spreads {; }]."
}
