# HOLD REPAIR ON THE ROUTED KIT ECO
# The kit ECO routes every signal net again, which changes the coupling of
# the clock nets and of the short scan paths beside them, so its hold
# repair on Steiner estimates did not hold after the route (run 55: hold
# -1.8 ps at the fast corner on the kit's extracted parasitics). This stage
# repairs hold, with setup guarded, on the routed ECO's own extracted
# parasitics, places the new cells with every other cell locked, and routes
# the changed nets alone, as the lane's repair ECO does (eco_repair.tcl).
set kit_rules [file normalize $::env(SHG_KIT_DIR)/rcx_patterns.rules]
if { [file normalize $::env(RCX_RULES)] != $kit_rules } {
  utl::error FLW 1121 "RCX_RULES is $::env(RCX_RULES), not the kit update's $kit_rules."
}
set routed_spef $::env(OBJECTS_DIR)/6_1_kit_eco.spef
if { ![file exists $routed_spef] } {
  utl::error FLW 1122 "The kit ECO's extracted parasitics $routed_spef are missing."
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_kit_eco.odb 6_1_kit_eco.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set swaps {}
set file [open $::env(SHG_KIT_DIR)/cell_swaps.txt]
foreach line [split [read $file] "\n"] {
  if { [llength $line] == 4 } {
    dict set swaps [lindex $line 0] [lindex $line 1]
  }
}
close $file
foreach name [dict keys $swaps] {
  set cells [get_lib_cells -quiet */$name]
  if { $cells != {} } {
    set_dont_use $cells
  }
}
set block [ord::get_db_block]

proc hold_read_parasitics { spef } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Worst setup and hold slack in ps, hold endpoints under the margin, and the
# pins over their slew limit.
proc hold_figures { } {
  set figures {}
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    set setup [expr { [sta::worst_slack_scene $scene max] * 1e12 }]
    set hold [expr { [sta::worst_slack_scene $scene min] * 1e12 }]
    with_output_to_variable text [list report_check_types -max_slew -violators -scenes $corner]
    set slew_over [regexp -all -line {VIOLATED} $text]
    with_output_to_variable text [list report_check_types -max_capacitance -violators -scenes $corner]
    set cap_over [regexp -all -line {VIOLATED} $text]
    dict set figures $corner [list $setup $hold $slew_over $cap_over]
  }
  return $figures
}

proc hold_banned { } {
  global block swaps
  set count 0
  foreach inst [$block getInsts] {
    incr count [dict exists $swaps [[$inst getMaster] getName]]
  }
  return $count
}

hold_read_parasitics $routed_spef
set before [hold_figures]

# SNAPSHOT
# Fill comes out first, so that the counts below are of logic cells only.
remove_fillers
proc hold_net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set routed_masters {}
set routed_places {}
foreach inst [$block getInsts] {
  dict set routed_masters [$inst getName] [[$inst getMaster] getName]
  dict set routed_places [$inst getName] [$inst getLocation]
}
set routed_pins {}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set routed_pins [$net getName] [hold_net_pins $net]
  }
}

# REPAIR
# Every net keeps its extracted parasitics until the repair changes it, and
# changed nets are estimated from global routes of their own.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
est::set_parasitics_src placement
repair_timing -hold -setup_margin $::env(SHG_ECO_SETUP_MARGIN) \
  -hold_margin $::env(SHG_ECO_HOLD_MARGIN) -verbose

# PLACEMENT
# Cells that the repair left alone are locked, so only new and resized
# cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] == "PLACED" && [dict exists $routed_masters $name]
       && [dict get $routed_masters $name] == [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires come off every net with a new, resized or moved cell, or new pins.
set added 0
set added_masters {}
set resized 0
set moved 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $routed_masters $name] } {
    incr added
    dict incr added_masters [[$inst getMaster] getName]
  } elseif { [dict get $routed_masters $name] != [[$inst getMaster] getName] } {
    incr resized
  } elseif { [dict get $routed_places $name] != [$inst getLocation] } {
    incr moved
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && ![[$iterm getNet] isSpecial] } {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net isSpecial] } {
    continue
  }
  if { ![dict exists $routed_pins $name] || [dict get $routed_pins $name] != [hold_net_pins $net] } {
    dict set touched $name 1
  }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 1123 "$added cells added, $resized resized, $moved moved;\
  [dict size $touched] nets to route again."
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_kit_hold.rpt

# DETAILED ROUTE
# Only the changed nets lack wiring; the router keeps every other wire. As
# in the lane's repair ECO, a pin of an old net beside a new cell can lack
# an access point inside a window of a later pass, which stops the router
# (DRT-1231). It then starts again with the wires of those nets, and of
# every net in a marker of the first pass, taken off, at most three times.
set_thread_count $::env(NUM_CORES)
set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set drc_report $::env(REPORTS_DIR)/6_2_kit_hold_drc.rpt
for { set attempt 1 } { 1 } { incr attempt } {
  file delete {*}[glob -nocomplain $drc_report-*.rpt]
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $drc_report -drc_report_iter_step 1 -verbose 1 {*}$arguments
  } message]
  set output [utl::teeStringEnd]
  if { !$failed } {
    break
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
  if { $attempt == 3 || $pins == {} } {
    error $message
  }
  set nets {}
  foreach { match pin } $pins {
    regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name
    lappend nets [[[$block findInst $inst_name] findITerm $term_name] getNet]
  }
  if { [file exists $drc_report-1.rpt] } {
    set file [open $drc_report-1.rpt]
    foreach { match name } [regexp -all -inline {net:(\S+)} [read $file]] {
      lappend nets [$block findNet $name]
    }
    close $file
  }
  set cleared 0
  foreach net [lsort -unique $nets] {
    if { $net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      dict set touched [$net getName] 1
      incr cleared
    }
  }
  utl::warn FLW 1126 "Detailed routing stopped on [expr { [llength $pins] / 2 }] pins without access point;\
    routing again with $cleared more nets cleared."
}
if { ![design_is_routed] } {
  utl::error FLW 1124 "The hold repair left unrouted nets."
}
set markers [drt::detailed_route_num_drvs]

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

set banned [hold_banned]
if { $banned > 0 } {
  utl::error FLW 1125 "The hold repair placed $banned banned cells."
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# REPORT
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/6_2_kit_hold.spef
hold_read_parasitics $::env(OBJECTS_DIR)/6_2_kit_hold.spef
set after [hold_figures]
set report [open $::env(REPORTS_DIR)/6_2_kit_hold.rpt w]
puts $report "hold margin        $::env(SHG_ECO_HOLD_MARGIN) ps, setup guarded at $::env(SHG_ECO_SETUP_MARGIN) ps"
puts $report "cells added        $added"
puts $report "added by master    [join [lmap {master count} [lsort -stride 2 -index 1 -integer -decreasing $added_masters] { format "%s %d" $master $count }] {, }]"
puts $report "cells resized      $resized"
puts $report "cells moved        $moved"
puts $report "nets rerouted      [dict size $touched]"
puts $report "router attempts    $attempt"
puts $report "router markers     $markers"
puts $report "banned cells       $banned"
puts $report ""
puts $report [format "%-8s %-7s %10s %10s %10s %10s" corner stage "setup ps" "hold ps" "slew over" "cap over"]
foreach corner $::env(CORNERS) {
  foreach stage {routed repaired} figures [list $before $after] {
    lassign [dict get $figures $corner] setup hold slew_over cap_over
    puts $report [format "%-8s %-9s %8.1f %10.1f %10d %10d" $corner $stage $setup $hold $slew_over $cap_over]
  }
}
close $report
puts [exec cat $::env(REPORTS_DIR)/6_2_kit_hold.rpt]
