# KIT FILES
# The kit update's rules must reach both the extraction and the flow's
# layer RC, which the platform would otherwise set.
set kit_rules [file normalize $::env(SHG_KIT_DIR)/rcx_patterns.rules]
set kit_layer_rc [file normalize $::env(SHG_KIT_DIR)/set_layer_rc.tcl]
if { [file normalize $::env(RCX_RULES)] != $kit_rules } {
  utl::error FLW 1101 "RCX_RULES is $::env(RCX_RULES), not the kit update's $kit_rules."
}
if { ![info exists ::env(LAYER_PARASITICS_FILE)]
     || [file normalize $::env(LAYER_PARASITICS_FILE)] != $kit_layer_rc } {
  utl::error FLW 1102 "LAYER_PARASITICS_FILE must be the kit update's $kit_layer_rc."
}

set swaps {}
set file [open $::env(SHG_KIT_DIR)/cell_swaps.txt]
foreach line [split [read $file] "\n"] {
  if { [llength $line] == 4 } {
    dict set swaps [lindex $line 0] [lrange $line 1 end]
  }
}
close $file

# PARASITICS
# Extraction orders every wire again and drops the routed patches, so the
# frozen database is extracted in a session of its own, as in the lane's
# repair ECO, and this session extracts only after its database is written.
set frozen_spef $::env(OBJECTS_DIR)/6_0_frozen.spef
set extraction $::env(OBJECTS_DIR)/6_0_frozen_extract.tcl
set file [open $extraction w]
puts $file "source \$::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_frozen.odb 6_0_frozen.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file \$::env(RCX_RULES)
write_spef $frozen_spef"
close $file
exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit $extraction >@ stdout 2>@ stderr

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_frozen.odb 6_0_frozen.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
foreach name [dict keys $swaps] {
  set cells [get_lib_cells -quiet */$name]
  if { $cells != {} } {
    set_dont_use $cells
  }
}
set db [ord::get_db]
set block [ord::get_db_block]

proc kit_read_parasitics { spef } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc kit_violators { check corner } {
  with_output_to_variable text [list report_check_types $check -violators -scenes $corner]
  return [regexp -all -line {VIOLATED} $text]
}

# Worst slack in ps, the worst slew against its limit, and the pins over
# their slew and capacitance limits.
proc kit_figures { } {
  set figures {}
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    set setup [expr { [sta::worst_slack_scene $scene max] * 1e12 }]
    set hold [expr { [sta::worst_slack_scene $scene min] * 1e12 }]
    with_output_to_variable text [list report_check_types -max_slew -scenes $corner]
    if { ![regexp -line {^\S+\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)} $text -> limit slew slack] } {
      utl::error FLW 1103 "No max slew check at $corner: $text"
    }
    dict set figures $corner [list $setup $hold [kit_violators -max_slew $corner] \
      [kit_violators -max_capacitance $corner] $slew $limit]
  }
  return $figures
}

proc kit_banned { } {
  global block swaps
  set counts {slvt_flop 0 aoi_oai_xp 0 aoi_oai_x1 0}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if { [dict exists $swaps $name] } {
      dict incr counts [lindex [dict get $swaps $name] 0]
    }
  }
  return $counts
}

kit_read_parasitics $frozen_spef
set before [kit_figures]
set banned_before [kit_banned]

# SNAPSHOT
# Masters, places and pins as frozen, to find what the ECO touched. Fill
# comes out first, so that the counts below are of logic cells only.
remove_fillers
proc kit_net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set frozen_masters {}
set frozen_places {}
foreach inst [$block getInsts] {
  dict set frozen_masters [$inst getName] [[$inst getMaster] getName]
  dict set frozen_places [$inst getName] [$inst getLocation]
}
set frozen_pins {}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set frozen_pins [$net getName] [kit_net_pins $net]
  }
}
set counts {}
proc kit_count { step } {
  global block counts frozen_masters
  dict set counts $step [expr { [llength [$block getInsts]] - [dict size $frozen_masters] \
    - [tcl::mathop::+ 0 {*}[dict values $counts]] }]
}

# Every net keeps its extracted parasitics until the ECO changes it, and
# changed nets are estimated on Steiner trees. Incremental global routing
# stays off, because on a routed top it stopped the repair at its first move
# (GRT-0703, a pin without a route segment, in the top's ECO trials).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
est::set_parasitics_src placement

# FLOP FLAVOUR
# A banned flop takes the flavour that most of the design's other flops
# have.
set flop_flavours {}
set flop_cells {}
dict for {name swap} $swaps {
  if { [lindex $swap 0] == "slvt_flop" } {
    foreach choice [split [lindex $swap 1] ,] {
      dict set flop_cells $choice 1
    }
  }
}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [dict exists $flop_cells $name] } {
    dict incr flop_flavours [lindex [split $name _] end]
  }
}
set flop_flavour [lindex [lsort -stride 2 -index 1 -integer -decreasing $flop_flavours] 0]
utl::info FLW 1104 "Flop flavours in the design: $flop_flavours"

proc kit_signal_mterm { master direction } {
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] == "SIGNAL" && [$mterm getIoType] == $direction } {
      return [$mterm getName]
    }
  }
  utl::error FLW 1105 "[$master getName] has no $direction signal pin."
}

# BANNED CELLS
# A flop is swapped to its twin in the other flavour. A banned AOI or OAI
# gate becomes the AND-OR or OR-AND cell of the same inputs, whose output
# feeds a new inverter placed beside it, since the kit has no larger AOI or
# OAI cell. The inverter joins the gate's fence, if it has one.
set flops_swapped 0
set gates_swapped 0
set inverters 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { ![dict exists $swaps $name] } {
    continue
  }
  lassign [dict get $swaps $name] kind replacement inverter
  if { $kind == "slvt_flop" } {
    set replacement [lsearch -inline [split $replacement ,] *_$flop_flavour]
  }
  if { $replacement == "" || $replacement == "-" } {
    utl::error FLW 1106 "No allowed cell replaces [$inst getName] ($name)."
  }
  set output [kit_signal_mterm [$inst getMaster] OUTPUT]
  set net [[$inst findITerm $output] getNet]
  if { ![$inst swapMaster [$db findMaster $replacement]] } {
    utl::error FLW 1107 "[$inst getName] cannot take $replacement in place of $name."
  }
  if { $kind == "slvt_flop" } {
    incr flops_swapped
    continue
  }
  incr gates_swapped
  if { $net == "NULL" } {
    continue
  }
  set inverter_master [$db findMaster $inverter]
  set inner [odb::dbNet_create $block "kit_net_$inverters"]
  set gate_output [$inst findITerm $output]
  $gate_output disconnect
  $gate_output connect $inner
  set cell [odb::dbInst_create $block $inverter_master "kit_inverter_$inverters"]
  [$cell findITerm [kit_signal_mterm $inverter_master INPUT]] connect $inner
  [$cell findITerm [kit_signal_mterm $inverter_master OUTPUT]] connect $net
  lassign [$inst getLocation] x y
  $cell setOrient [$inst getOrient]
  $cell setLocation [expr { $x + [[$inst getMaster] getWidth] }] $y
  $cell setPlacementStatus PLACED
  if { [$inst getGroup] != "NULL" } {
    [$inst getGroup] addInst $cell
  }
  incr inverters
}
utl::info FLW 1108 "$flops_swapped flops swapped to $flop_flavour, $gates_swapped AOI and OAI gates\
  swapped, $inverters inverters added."
kit_count kit

# REPAIR
repair_design -slew_margin $::env(SHG_ECO_SLEW_MARGIN) -cap_margin $::env(SHG_ECO_CAP_MARGIN) \
  -verbose
kit_count slew

repair_timing -setup -setup_margin $::env(SHG_ECO_SETUP_MARGIN) -verbose
kit_count setup
repair_timing -hold -setup_margin $::env(SHG_ECO_SETUP_MARGIN) \
  -hold_margin $::env(SHG_ECO_HOLD_MARGIN) -verbose
kit_count hold

# PLACEMENT
# Cells that the ECO left alone are locked, so only new and resized cells
# move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] == "PLACED" && [dict exists $frozen_masters $name]
       && [dict get $frozen_masters $name] == [[$inst getMaster] getName] } {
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
  if { ![dict exists $frozen_masters $name] } {
    incr added
    dict incr added_masters [[$inst getMaster] getName]
  } elseif { [dict get $frozen_masters $name] != [[$inst getMaster] getName] } {
    incr resized
  } elseif { [dict get $frozen_places $name] != [$inst getLocation] } {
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
  if { ![dict exists $frozen_pins $name] || [dict get $frozen_pins $name] != [kit_net_pins $net] } {
    dict set touched $name 1
  }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 1109 "$added cells added, $resized resized, $moved moved;\
  [dict size $touched] nets changed."
foreach {layer adjustment} $::env(SHG_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_kit_eco.rpt

# DETAILED ROUTE
# An incremental route of the changed nets alone did not converge: the
# lane's ECO stalled at 685 markers for 60 passes (run 42), and the top's
# repair ECO at 1,760 (run 43), since the router's later passes do not rip
# up the old wiring around a marker. Every signal net's wiring is therefore
# taken off and the router works from the global routes, as in the flow's
# own detailed route. Placement, the macros, the pins and the supply grid
# stay as frozen, and so does the wiring of every clock net that the ECO
# did not touch. Note that the clock nets' coupling still changes with the
# new signal wiring beside them (run 55).
set cleared 0
set routed 0
set clock_kept 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    incr routed
  }
  if { [$net getSigType] == "CLOCK" && [$net getWire] != "NULL" } {
    incr clock_kept
    continue
  }
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
utl::info FLW 1110 "Wiring of $cleared more signal nets taken off, $clock_kept clock nets kept;\
  $routed nets to route in detail."
set_thread_count $::env(NUM_CORES)
set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set drc_report $::env(REPORTS_DIR)/6_1_kit_eco_drc.rpt
file delete {*}[glob -nocomplain $drc_report-*.rpt]
detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1 {*}$arguments
if { ![design_is_routed] } {
  utl::error FLW 1111 "The ECO left unrouted nets."
}
set markers [drt::detailed_route_num_drvs]

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

set banned_after [kit_banned]
if { [tcl::mathop::+ {*}[dict values $banned_after]] > 0 } {
  utl::error FLW 1112 "Banned cells remain after the ECO: $banned_after"
}

# The hold repair on this database's own parasitics follows in a stage of
# its own (kit_eco_hold.tcl), which writes 6_1_fill.odb.
orfs_write_db $::env(RESULTS_DIR)/6_1_kit_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_kit_eco.sdc

# REPORT
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/6_1_kit_eco.spef
kit_read_parasitics $::env(OBJECTS_DIR)/6_1_kit_eco.spef
set after [kit_figures]
set report [open $::env(REPORTS_DIR)/6_1_kit_eco.rpt w]
puts $report "banned before      [join [lmap {kind count} $banned_before { format "%s %d" $kind $count }] {, }]"
puts $report "banned after       [join [lmap {kind count} $banned_after { format "%s %d" $kind $count }] {, }]"
puts $report "kit swaps          $flops_swapped flops to $flop_flavour, $gates_swapped AOI and OAI gates, $inverters inverters"
puts $report "cells added        $added ([join [lmap {step count} $counts { format "%s %d" $step $count }] {, }])"
puts $report "added by master    [join [lmap {master count} [lsort -stride 2 -index 1 -integer -decreasing $added_masters] { format "%s %d" $master $count }] {, }]"
puts $report "cells resized      $resized"
puts $report "cells moved        $moved"
puts $report "nets changed       [dict size $touched]"
puts $report "nets routed        $routed"
puts $report "router markers     $markers"
puts $report ""
puts $report [format "%-8s %-7s %10s %10s %10s %10s %12s" corner stage "setup ps" "hold ps" "slew over" "cap over" "worst slew"]
foreach corner $::env(CORNERS) {
  foreach stage {frozen eco} figures [list $before $after] {
    lassign [dict get $figures $corner] setup hold slew_over cap_over slew limit
    puts $report [format "%-8s %-7s %10.1f %10.1f %10d %10d %7.1f/%.0f" $corner $stage $setup $hold \
      $slew_over $cap_over $slew $limit]
  }
}
close $report
puts [exec cat $::env(REPORTS_DIR)/6_1_kit_eco.rpt]
