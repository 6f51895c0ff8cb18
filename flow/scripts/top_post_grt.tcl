# CLOCK BALANCE ON GLOBAL ROUTES
# The tree stage balances the lanes against the top's registers on
# placement estimates. On global routes the lane trunk read 210 ps later
# than its estimate and the register tree 76 ps later, so the balance is
# made again on the global routes, with the same buffers at the root.
set block [ord::get_db_block]

set file [open $::env(SHG_LANE_CLOCK_FILE)]
set lane_insertion [string trim [read $file]]
close $file
if { ![string is double -strict $lane_insertion] } {
  utl::error FLW 1011 "No clock arrival in $::env(SHG_LANE_CLOCK_FILE)."
}

set lane_iterms {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "shg_lane" } {
    lappend lane_iterms [$inst findITerm core_clk]
  }
}
set lane_pins [lmap iterm $lane_iterms { get_pins "[[$iterm getInst] getName]/core_clk" }]
set register_pins {}
foreach pin [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins] {
  if { [get_property [get_cells -of_objects $pin] ref_name] != "shg_lane" } {
    lappend register_pins $pin
  }
}

proc grt_mean_arrival { pins } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
  }
  return [expr { $sum / [llength $pins] }]
}

# The trunk entry is the buffer on the root's path towards the lane pins.
proc grt_trunk_entry { root_net lane_iterm } {
  set net [$lane_iterm getNet]
  set entry ""
  while { $net != $root_net } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      utl::error FLW 1012 "Lane clock pin is not driven from core_clk."
    }
    set entry [$driver getInst]
    set net [[$entry findITerm A] getNet]
  }
  return $entry
}

# Buffers go in at the root ahead of the trunk (direction 1) or ahead of
# everything else (direction -1). Returns their names, the last one nearest
# the root.
proc grt_insert_balance { block lane_iterm direction count round } {
  set dbu [$block getDbUnitsPerMicron]
  set names {}
  for { set k 0 } { $k < $count } { incr k } {
    # With a single load, insert_buffer can leave the port on a new net.
    set root_net [[$block findBTerm core_clk] getNet]
    set trunk_entry [grt_trunk_entry $root_net $lane_iterm]
    set iterms {}
    foreach iterm [$root_net getITerms] {
      if { [$iterm isInputSignal] && (($direction > 0) == ([$iterm getInst] == $trunk_entry)) } {
        lappend iterms $iterm
      }
    }
    lassign [[lindex $iterms 0] getAvgXY] found x y
    set name "clk_route_balance_${round}_$k"
    insert_buffer -net [$root_net getName] \
      -load_pins [lmap iterm $iterms { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }] \
      -buffer_cell $::env(SHG_BALANCE_BUFFER) -buffer_name $name -net_name "clknet_route_balance_${round}_$k" \
      -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
    # insert_buffer may add a number to the names given.
    set buffer [[[[lindex $iterms 0] getNet] getFirstOutput] getInst]
    [[$buffer findITerm A] getNet] setSigType CLOCK
    [[$buffer findITerm Y] getNet] setSigType CLOCK
    lappend names [$buffer getName]
  }
  return $names
}

# Takes a balance buffer out: its loads move to its input net.
proc grt_remove_balance { block name } {
  set buffer [$block findInst $name]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] != $buffer } {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

proc grt_difference { round lane_pins register_pins lane_insertion } {
  estimate_parasitics -global_routing
  set lane_arrival [expr { [grt_mean_arrival $lane_pins] + $lane_insertion }]
  set register_arrival [grt_mean_arrival $register_pins]
  utl::info FLW 1013 [format "Balance on global routes %d: lane registers %.1f ps, top registers %.1f ps" \
    $round $lane_arrival $register_arrival]
  return [expr { $register_arrival - $lane_arrival }]
}

# The first round adds one buffer and measures its delay on the routes,
# which came to 29 ps against 20 ps on placement estimates. Later rounds
# add or take out as many as the remaining difference needs.
set step [expr { double($::env(SHG_BALANCE_STEP)) }]
set difference [grt_difference 0 $lane_pins $register_pins $lane_insertion]
set per_buffer ""
set direction 0
set inserted {}
for { set round 1 } { $round <= 4 } { incr round } {
  if { $per_buffer == "" } {
    set count [expr { abs($difference) < $step / 2 ? 0 : 1 }]
  } else {
    set count [expr { int(round(abs($difference) / $per_buffer)) }]
  }
  if { $count == 0 } {
    break
  }
  set wanted [expr { $difference > 0 ? 1 : -1 }]

  # insert_buffer legalizes the new cell, which crashes unless the detailed
  # placer has run in this session.
  global_route -start_incremental
  detailed_placement
  if { $direction != 0 && $wanted != $direction } {
    set count [expr { min($count, [llength $inserted]) }]
    foreach name [lrange [lreverse $inserted] 0 [expr { $count - 1 }]] {
      grt_remove_balance $block $name
    }
    set inserted [lrange $inserted 0 end-$count]
    if { [llength $inserted] == 0 } {
      set direction 0
    }
  } else {
    set direction $wanted
    lappend inserted {*}[grt_insert_balance $block [lindex $lane_iterms 0] $direction $count $round]
  }
  detailed_placement
  # Where the global route had just converged, the rerouted clock nets could
  # leave a tile or two over, which stopped the stage (GRT-0116). The
  # detailed router takes such overflow.
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_balance.rpt

  set previous $difference
  set difference [grt_difference $round $lane_pins $register_pins $lane_insertion]
  if { $per_buffer == "" } {
    set per_buffer [expr { max(abs($difference - $previous), $step / 2) }]
  }
}
if { $round > 4 && abs($difference) > $per_buffer / 2 } {
  utl::warn FLW 1014 "Clock balance on global routes stopped after four rounds."
}
utl::info FLW 1015 "[llength $inserted] balance buffers added on global routes."
estimate_parasitics -global_routing

source $::env(SHG_FLOW_DIR)/scripts/top_clock_rehome.tcl
source $::env(SHG_FLOW_DIR)/scripts/top_grt_repair.tcl
