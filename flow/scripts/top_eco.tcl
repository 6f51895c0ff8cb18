# PASSES
# The ECO runs twice (route.mk): the first pass repairs the routed top
# (SHG_ECO_INPUT 5_route) on its extraction and, with thousands of changed
# nets, routes every signal net again; the second repairs what that route
# left, on the first pass's own extraction, and routes its few changed
# nets alone. SHG_ECO_OUTPUT names the database written, SHG_ECO_STEM the
# reports and parasitics.
#
# The detailed route and the final report run in sessions of their own
# (SHG_ECO_PHASE route or report, below): after a stop on a pin without an
# access point the router kept its marker count within the session, and
# every later route in it, incremental or full, ended on the same 1,859
# markers although the wiring had none (run 93, second pass).
set eco_input $::env(SHG_ECO_INPUT)
set eco_stem $::env(SHG_ECO_STEM)
set eco_phase repair
if { [info exists ::env(SHG_ECO_PHASE)] } {
  set eco_phase $::env(SHG_ECO_PHASE)
}
set eco_script [file normalize [info script]]
set flat_names $::env(SHG_FLOW_DIR)/scripts/top_flat_names.tcl
set drc_report $::env(REPORTS_DIR)/${eco_stem}_drc.rpt
set route_status $::env(OBJECTS_DIR)/${eco_stem}_route.status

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

proc eco_route_arguments { } {
  set arguments {}
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  return $arguments
}

# Runs this script again in a session of its own for one phase, with the
# environment given as name value pairs.
proc eco_session { phase args } {
  global eco_script
  set saved {}
  foreach { name value } [list SHG_ECO_PHASE $phase {*}$args] {
    if { [info exists ::env($name)] } {
      lappend saved [list $name 1 $::env($name)]
    } else {
      lappend saved [list $name 0 {}]
    }
    set ::env($name) $value
  }
  set failed [catch {
    exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $eco_script >@ stdout 2>@ stderr
  } message]
  foreach entry $saved {
    lassign $entry name existed value
    if { $existed } {
      set ::env($name) $value
    } else {
      unset ::env($name)
    }
  }
  if { $failed } {
    utl::error FLW 1045 "The ECO's $phase session failed: $message"
  }
}

# ROUTE SESSION
# One detailed route of the database that the repair session wrote after
# global routing (SHG_ECO_ROUTE_INPUT), in the mode given. A full route
# takes off the wiring of every signal net first and works from the global
# routes; the clock nets that the repair did not touch keep their wiring.
# After a stop on a pin without an access point, the nets of those pins and
# of the first pass's markers are cleared and the database is written for
# the next session to route again. A route that ends routed, and in the
# incremental mode without a marker, gets its fill and is written.
# The status file holds: outcome (done, retry, stopped or unrouted),
# markers, nets cleared.
if { $eco_phase == "route" } {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design $::env(SHG_ECO_ROUTE_INPUT).odb $::env(SHG_ECO_OUTPUT).sdc
  set block [ord::get_db_block]
  set mode $::env(SHG_ECO_ROUTE_MODE)
  set_thread_count $::env(NUM_CORES)
  set cleared 0
  set arguments [eco_route_arguments]
  if { $mode == "full" } {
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
    append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
    set step 5
  } else {
    lappend arguments -droute_end_iter $::env(SHG_ECO_INCREMENTAL_PASSES)
    set step 1
  }
  file delete {*}[glob -nocomplain $drc_report-*.rpt]
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $drc_report -drc_report_iter_step $step -verbose 1 {*}$arguments
  } message]
  set output [utl::teeStringEnd]
  set status [open $route_status w]
  if { $failed } {
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
    if { $mode == "full" || $pins == {} } {
      puts $status "stopped 0 0"
      close $status
      utl::warn FLW 1042 "Detailed routing stopped: $message"
      exit
    }
    set nets {}
    foreach { match pin } $pins {
      regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name
      set inst [$block findInst $inst_name]
      if { $inst == "NULL" || [$inst findITerm $term_name] == "NULL" } {
        utl::warn FLW 1025 "No pin $pin in the database."
        continue
      }
      lappend nets [[$inst findITerm $term_name] getNet]
    }
    if { [file exists $drc_report-1.rpt] } {
      set file [open $drc_report-1.rpt]
      foreach { match name } [regexp -all -inline {net:(\S+)} [read $file]] {
        lappend nets [$block findNet $name]
      }
      close $file
    }
    foreach net [lsort -unique $nets] {
      if { $net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    write_db $::env(RESULTS_DIR)/${eco_stem}_retry.odb
    puts $status "retry 0 $cleared"
    close $status
    utl::warn FLW 1043 "Detailed routing stopped on [expr { [llength $pins] / 2 }] pins without access point;\
      $cleared nets cleared for the next route."
    exit
  }
  set markers [drt::detailed_route_num_drvs]
  if { ![design_is_routed] } {
    puts $status "unrouted $markers $cleared"
    close $status
    exit
  }
  if { $mode == "incremental" && $markers > 0 } {
    puts $status "done $markers $cleared"
    close $status
    exit
  }
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  write_db $::env(RESULTS_DIR)/$::env(SHG_ECO_OUTPUT).odb
  puts $status "done $markers $cleared"
  close $status
  exit
}

# REPORT SESSION
# The routed and filled database is extracted and timed in a session of its
# own, and its figures are written for the repair session's report.
if { $eco_phase == "report" } {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design $::env(SHG_ECO_OUTPUT).odb $::env(SHG_ECO_OUTPUT).sdc
  source $flat_names
  shg_flat_clone_names [ord::get_db_block]
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/${eco_stem}.spef
  eco_read_parasitics $::env(OBJECTS_DIR)/${eco_stem}.spef
  set file [open $::env(OBJECTS_DIR)/${eco_stem}_figures.txt w]
  puts $file [eco_figures]
  close $file
  exit
}

# PARASITICS
# Extraction orders every wire again and drops the routed patches (all
# 39,121 on the lane), after which the router's first pass counted 331,720
# markers. The routed top is therefore extracted in a session of its own,
# and so is the repaired one, once it is routed (REPORT SESSION).
set routed_spef $::env(OBJECTS_DIR)/${eco_stem}_routed.spef
set extraction $::env(OBJECTS_DIR)/${eco_stem}_extract.tcl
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
# The third stage's skew buffers (top_eco_last.tcl) stand on leaf nets
# beside their registers and delay one register or clock gate each: they
# count as loads of the leaf, not as buffers of the tree, so that the kit
# ECO moves no register behind them.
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
    } elseif { [string match BUF* [$master getName]]
               && ![string match shg_skew_* [[$iterm getInst] getName]] } {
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

# LONG LEAF NETS
# The tree stage moves the clock buffers of the strip's lowest 50 um to
# 50 um above the lanes (top_post_cts.tcl), leaf buffers too, and global
# routing gives leaf nets the signal layers, so the leaves that reach back
# down to their registers ran on M2 and M3 beside the lanes' pins: on run
# 93, 953 register clock pins saw more than 60 ps of slew at TT (151.6 ps
# at most), all on the 126 leaf nets whose buffer stands more than 30 um
# from a register. A leaf net that reaches further than SHG_ECO_LEAF_REACH
# (um) from its buffer to a register, and whose registers see more than
# SHG_ECO_LEAF_SLEW (ps) of clock slew at the slow corner, gets a leaf
# buffer beside each group of its registers within SHG_ECO_LEAF_SPAN (um).
# The old leaf then drives buffers only and is routed as an upper clock
# net, on M4 and above. The registers gain a stage but lose the long wire:
# on run 93 a leaf buffer took 27 ps at SS and the wire of a leaf over
# 50 um another 18 to 26 ps on average, so only the slow leaves change.
set dbu [$block getDbUnitsPerMicron]
set leaf_master [[ord::get_db] findMaster $::env(SHG_ECO_LEAF_BUFFER)]
if { $leaf_master == "NULL" } {
  utl::error FLW 1049 "No master $::env(SHG_ECO_LEAF_BUFFER) for the leaf buffers."
}
set leaf_reach [expr { $::env(SHG_ECO_LEAF_REACH) * $dbu }]
set leaf_span [expr { $::env(SHG_ECO_LEAF_SPAN) * $dbu }]
set long_leaves {}
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" || [$net isSpecial] || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set driver ""
  set registers {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
      continue
    }
    set master [[$iterm getInst] getMaster]
    if { [[$iterm getMTerm] getName] == "CLK" && [regexp {^(DFF|SDF)} [$master getName]] } {
      lappend registers $iterm
      continue
    }
    # The tree's dummy loads (clkload, an inverter with its output open)
    # stay on the net.
    set open 1
    foreach other [[$iterm getInst] getITerms] {
      if { [$other isOutputSignal] && [$other getNet] != "NULL" } {
        set open 0
      }
    }
    if { !$open } {
      set leaf 0
      break
    }
  }
  if { !$leaf || $driver == "" || $registers == {}
       || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set reach 0
  foreach iterm $registers {
    lassign [$iterm getAvgXY] found x y
    set reach [expr { max($reach, abs($x - $driver_x) + abs($y - $driver_y)) }]
  }
  if { $reach <= $leaf_reach } {
    continue
  }
  set slew 0
  foreach iterm $registers {
    set pin [get_pins "[[$iterm getInst] getName]/CLK"]
    if { [llength $pin] != 1 } {
      utl::error FLW 1018 "No clock pin of [[$iterm getInst] getName] in the timer."
    }
    set slew [expr { max($slew, [get_property $pin slew_max]) }]
  }
  if { $slew > $::env(SHG_ECO_LEAF_SLEW) } {
    lappend long_leaves [list $net $registers $reach $slew]
  }
}
set leaf_buffers 0
set leaf_index 0
foreach entry $long_leaves {
  lassign $entry net registers reach slew
  set points {}
  foreach iterm $registers {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $x $y $iterm]
  }
  set groups {}
  set group {}
  foreach point [lsort -integer -index 0 $points] {
    lassign $point x y
    if { $group != {} } {
      set xs [lmap p [concat $group [list $point]] { lindex $p 0 }]
      set ys [lmap p [concat $group [list $point]] { lindex $p 1 }]
      if { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > $leaf_span
           || [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $leaf_span } {
        lappend groups $group
        set group {}
      }
    }
    lappend group $point
  }
  lappend groups $group
  foreach group $groups {
    set x [expr { round([tcl::mathop::+ {*}[lmap p $group { lindex $p 0 }]] / double([llength $group])) }]
    set y [expr { round([tcl::mathop::+ {*}[lmap p $group { lindex $p 1 }]] / double([llength $group])) }]
    # A later pass numbers its leaf buffers on from the earlier pass's.
    while { [$block findInst shg_leaf_buffer_$leaf_index] != "NULL"
            || [$block findNet shg_leaf_net_$leaf_index] != "NULL" } {
      incr leaf_index
    }
    set buffer [odb::dbInst_create $block $leaf_master shg_leaf_buffer_$leaf_index]
    set leaf [odb::dbNet_create $block shg_leaf_net_$leaf_index]
    if { $buffer == "NULL" || $leaf == "NULL" } {
      utl::error FLW 1004 "Cannot create leaf buffer shg_leaf_buffer_$leaf_index."
    }
    $buffer setLocation [expr { $x - [$leaf_master getWidth] / 2 }] [expr { $y - [$leaf_master getHeight] / 2 }]
    $buffer setPlacementStatus PLACED
    $leaf setSigType CLOCK
    foreach point $group {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $leaf
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    incr leaf_buffers
  }
  utl::info FLW 1019 "[$net getName]: [llength $registers] registers up to\
    [format %.1f [expr { $reach / $dbu }]] um from the buffer, clock slew up to [format %.1f $slew] ps,\
    now behind [llength $groups] leaf buffers."
}
utl::info FLW 1020 "[llength $long_leaves] long leaf nets, $leaf_buffers leaf buffers added."
eco_count leaves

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
# Cells that the repair left alone are locked, so only new, resized and
# moved cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] == "PLACED" && [dict exists $routed_masters $name]
       && [dict get $routed_masters $name] == [[$inst getMaster] getName]
       && [dict get $routed_places $name] == [$inst getLocation] } {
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
# The global routes are written with the SDC, and each route runs in a
# session of its own (ROUTE SESSION above).
orfs_write_sdc $::env(RESULTS_DIR)/$::env(SHG_ECO_OUTPUT).sdc
write_db $::env(RESULTS_DIR)/${eco_stem}_global.odb
proc eco_route { input mode } {
  global route_status
  file delete $route_status
  eco_session route SHG_ECO_ROUTE_INPUT $input SHG_ECO_ROUTE_MODE $mode
  if { ![file exists $route_status] } {
    utl::error FLW 1046 "The route session wrote no status."
  }
  set file [open $route_status]
  set line [string trim [read $file]]
  close $file
  if { ![regexp {^(done|retry|stopped|unrouted) (\d+) (\d+)$} $line -> outcome markers cleared] } {
    utl::error FLW 1047 "Unreadable route status: $line"
  }
  return [list $outcome $markers $cleared]
}
set route_mode full
set attempts 0
set cleared 0
set routed 0
file delete $::env(RESULTS_DIR)/$::env(SHG_ECO_OUTPUT).odb
if { [dict size $touched] <= $::env(SHG_ECO_INCREMENTAL_NETS) } {
  set route_mode incremental
  utl::info FLW 1041 "[dict size $touched] changed nets routed alone around the kept wiring."
  set input ${eco_stem}_global
  for { set attempt 1 } { $attempt <= 3 } { incr attempt } {
    set attempts $attempt
    lassign [eco_route $input incremental] outcome markers more
    incr cleared $more
    if { $outcome == "retry" } {
      set input ${eco_stem}_retry
      continue
    }
    if { $outcome == "done" && $markers == 0 } {
      set routed 1
    } else {
      utl::warn FLW 1044 "Routing the changed nets alone ended $outcome with $markers markers."
    }
    break
  }
  if { !$routed } {
    set route_mode full
  }
}
if { !$routed } {
  incr attempts
  lassign [eco_route ${eco_stem}_global full] outcome markers cleared
  if { $outcome != "done" } {
    utl::error FLW 1006 "The ECO's detailed route ended $outcome."
  }
}
if { ![file exists $::env(RESULTS_DIR)/$::env(SHG_ECO_OUTPUT).odb] } {
  utl::error FLW 1048 "The route session wrote no database."
}

# REPORT
eco_session report
set file [open $::env(OBJECTS_DIR)/${eco_stem}_figures.txt]
set after [read $file]
close $file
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
