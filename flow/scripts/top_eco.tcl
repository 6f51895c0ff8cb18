# PASSES
# The ECO runs twice (route.mk): the first pass repairs the routed top
# (SHG_ECO_INPUT 5_route) on its extraction and, with thousands of changed
# nets, routes every signal net again; the second repairs what that route
# left, on the first pass's own extraction, and routes its few changed
# nets alone. SHG_ECO_OUTPUT names the database written, SHG_ECO_STEM the
# reports and parasitics.
set eco_input $::env(SHG_ECO_INPUT)
set eco_stem $::env(SHG_ECO_STEM)

# PARASITICS
# Extraction orders every wire again and drops the routed patches (all
# 39,121 on the lane), after which the router's first pass counted 331,720
# markers. The routed top is therefore extracted in a session of its own,
# and this session extracts only after its database is written.
set routed_spef $::env(OBJECTS_DIR)/${eco_stem}_routed.spef
set extraction $::env(OBJECTS_DIR)/${eco_stem}_extract.tcl
set flat_names $::env(SHG_FLOW_DIR)/scripts/top_flat_names.tcl
set file [open $extraction w]
puts $file "source \$::env(SCRIPTS_DIR)/load.tcl
load_design $eco_input.odb $eco_input.sdc
source $flat_names
shg_flat_clone_names \[ord::get_db_block\]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file \$::env(RCX_RULES)
write_spef $routed_spef"
close $file
exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $extraction >@ stdout 2>@ stderr

source $::env(SCRIPTS_DIR)/load.tcl
load_design $eco_input.odb $eco_input.sdc
source $flat_names
shg_flat_clone_names [ord::get_db_block]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
proc eco_read_parasitics { spef } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Worst slack in ps, and the pins over their slew limit with the worst slew.
proc eco_figures { } {
  set figures {}
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    set setup [expr { [sta::worst_slack_scene $scene max] * 1e12 }]
    set hold [expr { [sta::worst_slack_scene $scene min] * 1e12 }]
    with_output_to_variable text [list report_check_types -max_slew -scenes $corner]
    if { ![regexp -line {^\S+\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)} $text -> limit slew slack] } {
      utl::error FLW 1001 "No max slew check at $corner: $text"
    }
    with_output_to_variable text [list report_check_types -max_slew -violators -scenes $corner]
    set over [regexp -all -line {VIOLATED} $text]
    dict set figures $corner [list $setup $hold $over $slew $limit]
  }
  return $figures
}

eco_read_parasitics $routed_spef
set before [eco_figures]

# SNAPSHOT
# Masters, places and pins as routed, to find what the repair touched. Fill
# comes out first, so that the counts below are of repair cells only.
remove_fillers
proc eco_net_pins { net } {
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
    dict set routed_pins [$net getName] [eco_net_pins $net]
  }
}
set counts {}
proc eco_count { step } {
  global block counts routed_masters
  dict set counts $step [expr { [llength [$block getInsts]] - [dict size $routed_masters] \
    - [tcl::mathop::+ 0 {*}[dict values $counts]] }]
}

# REPAIR
# Every net keeps its extracted parasitics until the repair changes it, and
# the changed nets are estimated on Steiner trees. Incremental global
# routing during the repair, as in the lane's ECO, stopped setup repair in
# its first move at the top (GRT-0703, a pin without a route segment, on
# run 29), even on fresh global routes. Global routing later routes only
# the nets whose wires the repair takes off and leaves the others alone.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
est::set_parasitics_src placement

# REGISTERS ON UPPER CLOCK NETS
# On run 36 three of lane 5's link registers hung on an upper tree net that
# also drives nine leaf buffers, about 100 um from its driver, and saw a
# clock slew of 167 ps at TT against 60 ps. Each register on a clock net
# that also drives clock buffers moves to the output of the nearest of them.
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set registers {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if { [[$iterm getMTerm] getName] == "CLK" && [regexp {^(DFF|SDF)} [$master getName]] } {
      lappend registers $iterm
    } elseif { [string match BUF* [$master getName]] } {
      lappend buffers [$iterm getInst]
    }
  }
  if { $registers == {} || $buffers == {} } {
    continue
  }
  foreach iterm $registers {
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach buffer $buffers {
      lassign [$buffer getLocation] buffer_x buffer_y
      set distance [expr { abs($buffer_x - $x) + abs($buffer_y - $y) }]
      if { $best == "" || $distance < $best_distance } {
        set best $buffer
        set best_distance $distance
      }
    }
    set leaf [[$best findITerm Y] getNet]
    $iterm disconnect
    $iterm connect $leaf
    utl::info FLW 1009 "[[$iterm getInst] getName] moved from [$net getName] to [$leaf getName]."
  }
}

repair_design -slew_margin $::env(SHG_ECO_SLEW_MARGIN) -cap_margin $::env(SHG_ECO_CAP_MARGIN) \
  -verbose
eco_count slew

# An output that a flop or gate drives directly gets a buffer of its own
# beside the pin, because sign-off wants one at every port that switches.
# Tie cells stay as they are.
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set port_master [[ord::get_db] findMaster $::env(SHG_ECO_PORT_BUFFER)]
foreach port [$block getBTerms] {
  set net [$port getNet]
  if { [$port getIoType] != "OUTPUT" || $net == "NULL" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    continue
  }
  set master [[$driver getInst] getMaster]
  if { [get_property [lindex [get_lib_cells */[$master getName]] 0] is_buffer] } {
    continue
  }
  set inputs 0
  foreach mterm [$master getMTerms] {
    incr inputs [expr { [$mterm getIoType] == "INPUT" && [$mterm getSigType] == "SIGNAL" }]
  }
  if { $inputs == 0 } {
    continue
  }
  set box [$port getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set x [expr { min(max($x, [$core xMin]), [$core xMax] - [$port_master getWidth]) }]
  set y [expr { min(max($y, [$core yMin]), [$core yMax] - [$port_master getHeight]) }]
  insert_buffer -load_pins [get_ports [$port getName]] -buffer_cell $::env(SHG_ECO_PORT_BUFFER) \
    -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
    -buffer_name "output_[string map {[ _ ] _} [$port getName]]"
  utl::info FLW 1002 "[$port getName] was driven by [[$driver getInst] getName]\
    ([$master getName]) and now has a buffer."
}
eco_count ports

# HOLD BUFFERS ON SETUP PATHS
# Hold buffers on paths within the setup margin of failing come out where
# hold keeps its margin without them (hold_trim.tcl).
source $::env(SHG_FLOW_DIR)/scripts/hold_trim.tcl
hold_trim_run $block $::env(SHG_ECO_TRIM_DELAYS) $::env(SHG_ECO_SETUP_MARGIN) $::env(SHG_ECO_HOLD_MARGIN)
eco_count trim

# Setup repair keeps every buffer. In run 71 it took out place36580 on
# u_cfg_core's height to lane 6's link, which left a BUFx3 driving 222 um;
# on estimates that met setup, but routed it drove 50 fF with a 647 ps slew
# and the path missed by 125.3 ps.
repair_timing -setup -setup_margin $::env(SHG_ECO_SETUP_MARGIN) -skip_buffer_removal -verbose
eco_count setup
repair_timing -hold -setup_margin $::env(SHG_ECO_SETUP_MARGIN) \
  -hold_margin $::env(SHG_ECO_HOLD_MARGIN) -verbose
eco_count hold
# Slew and capacitance again, on the nets that the timing repair changed.
repair_design -slew_margin $::env(SHG_ECO_SLEW_MARGIN) -cap_margin $::env(SHG_ECO_CAP_MARGIN) \
  -verbose
eco_count recheck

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

# Wires go on every net with a new, resized or moved cell, or new pins.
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
  if { ![dict exists $routed_pins $name] || [dict get $routed_pins $name] != [eco_net_pins $net] } {
    dict set touched $name 1
  }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 1003 "$added cells added, $resized resized, $moved moved;\
  [dict size $touched] nets changed."
foreach {layer adjustment} $::env(SHG_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_${eco_stem}.rpt

# DETAILED ROUTE
# A route of the changed nets alone, around the kept wiring, converges on
# a few nets (the lane's repair ECO routes about a hundred, the kit ECO's
# hold stage fifteen) but stalled on thousands: on run 36 the top's ECO
# changed 8,521 nets and its router stayed at 1,760 markers (run 43), since
# the router's later passes do not rip up the old wiring around a marker.
# Up to SHG_ECO_INCREMENTAL_NETS changed nets are therefore routed alone
# first, for at most SHG_ECO_INCREMENTAL_PASSES passes. A pin without an
# access point (DRT-1231) stops the router; the net of that pin and the
# nets in the first pass's markers are then cleared and routed again, at
# most three times, as in the kit ECO's hold stage. Where that fails or
# leaves a marker, or with more changed nets, every signal net's wiring is
# taken off and the router works from the global routes, as in the flow's
# own detailed route. Placement, the lanes, the pins and the grid stay, and
# so does the wiring of every clock net that the ECO did not touch.
set_thread_count $::env(NUM_CORES)
proc eco_route_arguments { } {
  set arguments {}
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  return $arguments
}
set drc_report $::env(REPORTS_DIR)/${eco_stem}_drc.rpt
set route_mode full
set attempts 0
set cleared 0
if { [dict size $touched] <= $::env(SHG_ECO_INCREMENTAL_NETS) } {
  set route_mode incremental
  utl::info FLW 1041 "[dict size $touched] changed nets routed alone around the kept wiring."
  for { set attempt 1 } { 1 } { incr attempt } {
    set attempts $attempt
    file delete {*}[glob -nocomplain $drc_report-*.rpt]
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $drc_report -drc_report_iter_step 1 -verbose 1 \
        -droute_end_iter $::env(SHG_ECO_INCREMENTAL_PASSES) {*}[eco_route_arguments]
    } message]
    set output [utl::teeStringEnd]
    if { !$failed } {
      break
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
    if { $attempt == 3 || $pins == {} } {
      utl::warn FLW 1042 "Routing the changed nets alone stopped: $message"
      set route_mode full
      break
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
    set more 0
    foreach net [lsort -unique $nets] {
      if { $net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr more
      }
    }
    incr cleared $more
    utl::warn FLW 1043 "Detailed routing stopped on [expr { [llength $pins] / 2 }] pins without access point;\
      routing again with $more more nets cleared."
  }
  if { $route_mode == "incremental" && (![design_is_routed] || [drt::detailed_route_num_drvs] > 0) } {
    utl::warn FLW 1044 "Routing the changed nets alone left [drt::detailed_route_num_drvs] markers."
    set route_mode full
  }
}
if { $route_mode == "full" } {
  set cleared 0
  set clock_kept 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getWire] == "NULL" } {
      continue
    }
    if { [$net getSigType] == "CLOCK" } {
      incr clock_kept
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  utl::info FLW 1005 "Wiring of $cleared signal nets taken off, $clock_kept clock nets kept;\
    detailed routing from the global routes."
  set arguments [eco_route_arguments]
  append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  file delete {*}[glob -nocomplain $drc_report-*.rpt]
  detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1 {*}$arguments
  incr attempts
}
if { ![design_is_routed] } {
  utl::error FLW 1006 "The ECO left unrouted nets."
}
set markers [drt::detailed_route_num_drvs]

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/$::env(SHG_ECO_OUTPUT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(SHG_ECO_OUTPUT).sdc

# REPORT
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/${eco_stem}.spef
eco_read_parasitics $::env(OBJECTS_DIR)/${eco_stem}.spef
set after [eco_figures]
set report [open $::env(REPORTS_DIR)/${eco_stem}.rpt w]
puts $report "cells added        $added ([join [lmap {step count} $counts { format "%s %d" $step $count }] {, }])"
puts $report "added by master    [join [lmap {master count} [lsort -stride 2 -index 1 -integer -decreasing $added_masters] { format "%s %d" $master $count }] {, }]"
puts $report "cells resized      $resized"
puts $report "cells moved        $moved"
puts $report "nets changed       [dict size $touched]"
puts $report "route              $route_mode, $attempts attempts"
puts $report "nets rerouted      $cleared"
puts $report "router markers     $markers"
puts $report ""
puts $report [format "%-8s %-7s %10s %10s %10s %12s" corner stage "setup ps" "hold ps" "slew over" "worst slew"]
foreach corner $::env(CORNERS) {
  foreach stage {routed eco} figures [list $before $after] {
    lassign [dict get $figures $corner] setup hold over slew limit
    puts $report [format "%-8s %-7s %10.1f %10.1f %10d %7.1f/%.0f" $corner $stage $setup $hold $over $slew $limit]
  }
}
close $report
puts [exec cat $::env(REPORTS_DIR)/${eco_stem}.rpt]
