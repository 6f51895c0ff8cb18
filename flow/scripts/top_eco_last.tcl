# LAST VIOLATIONS
# The third stage of the top's ECO (route.mk). It reads the second pass's
# routed database (SHG_ECO_INPUT) with that pass's own extraction, mends
# the setup misses that the second pass left and routes its few changed
# nets alone; SHG_ECO_OUTPUT names the database written, SHG_ECO_STEM the
# reports. Detailed routing and the final extraction run in the route and
# report sessions of top_eco.tcl.
#
# Why a stage of its own: the second pass repairs on estimates for the nets
# that it changes, and on run 101 it met setup there (+5.3 ps at SS) while
# its routed top missed by 35.6 ps on the two configuration paths from
# u_cfg_core to lane 7's link. This stage changes few nets: the clock and
# scan pins of late registers and clock gates, with short nets beside them,
# and the cells that setup and hold repair size or add. New nets and the
# nets of repaired cells are estimated; the others keep their extraction,
# a leaf net that loses a register to a clock buffer too.
#
# USEFUL SKEW
# A register or clock gate whose data arrives late gets its clock later: a
# clock buffer (SHG_ECO_SKEW_BUFFER) beside it between its leaf net and its
# clock pin, up to SHG_ECO_SKEW_STAGES in a row, until its setup slack at
# the slow corner reaches SHG_ECO_LAST_SETUP_MARGIN. A buffer stays only
# where it raises the smaller of that slack and the worst slack of the
# paths from the registers that the pin clocks, and each of their inputs
# keeps SHG_ECO_LAST_HOLD_MARGIN of hold at each corner (ps). A clock gate
# first becomes SHG_ECO_SKEW_GATE, whose stronger output brings its
# registers' clock earlier, so that the buffer ahead of it moves the gate's
# own clock more than theirs; it stays so only with a buffer. On run 101's
# second pass the port-8 slice's gate as ICGx2 clocked its registers 9.7
# ps earlier, and with one buffer ahead its enable gained about 12 ps while
# the paths from its 129 registers kept 9.5 ps. A register's scan input,
# which its neighbour in the chain drives on the same leaf, gets a buffer
# of the same cell with each clock buffer, so its hold stays as it was: on
# run 105 two clock buffers beside lane 7's height_q[0] took 36.9 ps at FF
# once routed, and its scan input, left to hold repair on estimates,
# missed hold by 6.0 ps. Behind a clock gate the same holds for each scan
# input where a chain enters the gate's registers from a register that
# the gate does not clock: on run 108 nine such inputs behind the DMA's
# two later gates, left to hold repair on estimates, missed hold by up to
# 3.8 ps at FF. Those get matching buffers too; the scan inputs inside
# the group keep their timing, since both ends move together.
#
# PORT REGISTERS AND LEAVES
# Sign-off holds each register on a port path within 5% of the period
# (45.45 ps) of the mean clock arrival of all registers, at every corner.
# On run 108 a DMA register with two clock buffers stood 80.6 ps late at
# SS, and at FF 123 port registers behind the DMA's two later gates were
# out. A buffer is therefore kept only where every port register among
# the sinks stays within SHG_ECO_LAST_PORT_WINDOW (ps) of the mean, taken
# once at the start, at each corner loaded, or no further from it than
# before. The leaf net that loses a clock pin to a buffer is routed again:
# on run 108 one such leaf drove a register at 60.181 ps of clock slew at
# TT against sign-off's 60, while every clock pin of run 102, on the same
# second pass, stood at 48.0 ps or less. A leaf whose registers already see
# more than SHG_ECO_LAST_LEAF_SLEW (ps, at the slow corner) keeps its pins,
# and the stage reports the worst clock slew of the changed clock nets on
# the new global routes.
#
# The registers whose clock pins the SDC's port budgets name as their
# reference (the register nearest the mean) take no buffer, since that
# would move every budget in this stage while sign-off, reading the SDC
# again, picks another register.
#
# CONSTRAINTS
# Port budgets count from the registers' mean clock arrival, which the SDC
# finds once the tree is built, on the register that it then picks. The
# copy that the flow wrote names the register chosen at the tree stage, 17
# ps from the one that sign-off picked on run 101's layout. The committed
# SDC is therefore read again on the routed parasitics, as sign-off reads
# it, with scan enable and test mode left free as in the flow.
set eco_input $::env(SHG_ECO_INPUT)
set eco_stem $::env(SHG_ECO_STEM)
set eco_script $::env(SHG_FLOW_DIR)/scripts/top_eco.tcl
set route_status $::env(OBJECTS_DIR)/${eco_stem}_route.status
set input_spef $::env(OBJECTS_DIR)/${eco_input}.spef
set input_figures $::env(OBJECTS_DIR)/${eco_input}_figures.txt
foreach file [list $input_spef $input_figures] {
  if { ![file exists $file] } {
    utl::error FLW 1050 "The second pass's $file is missing."
  }
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design $eco_input.odb $eco_input.sdc
source $::env(SHG_FLOW_DIR)/scripts/top_flat_names.tcl
source $::env(SHG_FLOW_DIR)/scripts/hold_trim.tcl
source $::env(SHG_FLOW_DIR)/scripts/port_registers.tcl
shg_flat_clone_names [ord::get_db_block]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $input_spef
}
set ::clock_tree_built 1
source $::env(SHG_TOP_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
est::set_parasitics_src placement
set setup_margin $::env(SHG_ECO_LAST_SETUP_MARGIN)
set hold_margin $::env(SHG_ECO_LAST_HOLD_MARGIN)
set port_window $::env(SHG_ECO_LAST_PORT_WINDOW)
set leaf_slew_limit $::env(SHG_ECO_LAST_LEAF_SLEW)

# The mean clock arrival of core_clk's registers at each corner, as the
# SDC's port budgets take it (the sign-off SDC helper's measure), in ps,
# and core_clk's registers on port paths by instance.
lassign [::clock_arrival::measure core_clk] clock_name clock_pins clock_means
if { [dict size $clock_means] != [llength $::env(CORNERS)] } {
  utl::error FLW 1072 "Mean clock arrival found at [dict size $clock_means] corners, not at\
    [llength $::env(CORNERS)]: $clock_means"
}
set clock_means [dict map {corner seconds} $clock_means { sta::time_sta_ui $seconds }]
utl::info FLW 1073 "Mean register clock arrival:\
  [join [lmap {corner mean} $clock_means { format "%s %.1f ps" $corner $mean }] {, }]."
set clock_registers {}
foreach pin [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins] {
  dict set clock_registers [[sta::sta_to_db_inst [$pin instance]] getName] 1
}
set port_registers {}
foreach iterm [shg_port_registers] {
  if { [dict exists $clock_registers [[$iterm getInst] getName]] } {
    dict set port_registers [[$iterm getInst] getName] 1
  }
}
if { [dict size $port_registers] == 0 } {
  utl::error FLW 1074 "No register on a port path found."
}
# The registers whose clock the port budgets count from (at_mean_arrival
# in the SDC) keep their clock: a buffer there would move every budget.
set reference_registers {}
foreach key [array names ::clock_arrival::chosen] {
  dict set reference_registers [[sta::sta_to_db_inst [$::clock_arrival::chosen($key) instance]] getName] 1
}
if { [dict size $reference_registers] == 0 } {
  utl::error FLW 1081 "No reference register of the port budgets found."
}

# Worst slack in ps at an endpoint at the slow corner, read as
# hold_trim_slack_through reads a report.
proc last_endpoint_slack { pin } {
  with_output_to_variable text [list report_checks -to $pin -path_delay max \
    -scenes [lindex $::env(CORNERS) 0] -format end -group_path_count 1 -endpoint_path_count 1]
  if { ![regexp -line {\s([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+\((MET|VIOLATED)\)\s*$} $text \
      -> required actual slack] } {
    utl::error FLW 1070 "No setup slack read at [get_full_name $pin]: $text"
  }
  return $slack
}

# Worst slack in ps of the paths through any of the pins, at every corner
# for hold and at the slow one for setup.
proc last_slack { pins side } {
  set worst 1e9
  set corners [expr { $side == "max" ? [lindex $::env(CORNERS) 0] : $::env(CORNERS) }]
  foreach pin $pins {
    foreach corner $corners {
      set worst [expr { min($worst, [hold_trim_slack_through $pin $corner $side]) }]
    }
  }
  return $worst
}

# Endpoints under the setup margin at the slow corner, worst first, as
# {pin slack}. Times are in the SDC's unit, ps. An endpoint line of
# report_checks ends in required, actual, slack and (MET) or (VIOLATED).
proc last_setup_endpoints { margin } {
  with_output_to_variable text [list report_checks -path_delay max \
    -scenes [lindex $::env(CORNERS) 0] -format end -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $margin]
  set found {}
  foreach line [split $text "\n"] {
    if { [regexp {^(\S+)\s.*\s([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+\((MET|VIOLATED)\)\s*$} \
        $line -> pin required actual slack] } {
      lappend found [list $pin $slack]
    }
  }
  return $found
}

# SNAPSHOT
# Masters and places as routed, and each net's pins, to find what changed.
remove_fillers
proc last_net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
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
    dict set routed_pins [$net getName] [last_net_pins $net]
  }
}
set endpoints_before [last_setup_endpoints $setup_margin]
utl::info FLW 1051 "[llength $endpoints_before] endpoints under $setup_margin ps of setup slack at\
  the slow corner on the routed parasitics: [join [lmap entry $endpoints_before { join $entry { } }] {, }]."

# SLEW
# Slew and capacitance first, as in the ECO's passes: setup repair as the
# first repair of a session stopped in the global router, and a net's
# estimate stopped in the estimator (crashes in development reads of run
# 101's second pass).
repair_design -verbose

# USEFUL SKEW
# The clock pin that is delayed is the endpoint's own (a register) or the
# clock gate's. Its sinks are the registers that it clocks: the register
# itself, or those behind the gate's clock buffers.
proc last_is_register { cell } {
  return [regexp {^(DFF|SDF)} [get_property $cell ref_name]]
}
proc last_output { cell } {
  return [get_pins -of_objects $cell -filter "direction == output"]
}
proc last_sinks { cell } {
  if { [last_is_register $cell] } {
    return [list $cell]
  }
  set sinks {}
  set outputs [last_output $cell]
  while { $outputs != {} } {
    set outputs [lassign $outputs output]
    # The tree's dummy loads (clkload*) drive nothing.
    set net [get_nets -quiet -of_objects $output]
    if { $net == {} || $net == "NULL" } {
      continue
    }
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set load_cell [get_cells -of_objects $load]
      if { [last_is_register $load_cell] } {
        lappend sinks $load_cell
      } elseif { [regexp {^(BUF|INV)} [get_property $load_cell ref_name]] } {
        lappend outputs [last_output $load_cell]
      } else {
        utl::error FLW 1065 "[get_full_name $load_cell] behind [get_full_name $cell] is neither a register nor a buffer."
      }
    }
  }
  return $sinks
}
# The scan inputs where a chain enters the sinks from a register that is
# not one of them, as odb terminals; they get matching buffers.
proc last_entry_scan_pins { sinks } {
  set names {}
  foreach sink $sinks {
    dict set names [[sta::sta_to_db_inst $sink] getName] 1
  }
  set entries {}
  foreach sink $sinks {
    set iterm [[sta::sta_to_db_inst $sink] findITerm SI]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if { $driver == "NULL" || ![dict exists $names [[$driver getInst] getName]] } {
      lappend entries $iterm
    }
  }
  return $entries
}
# Data inputs or outputs of the sinks, scan enable included, and of the
# scan inputs only those where a chain enters the sinks.
proc last_sink_pins { sinks direction } {
  set entries {}
  foreach iterm [last_entry_scan_pins $sinks] {
    dict set entries [[$iterm getInst] getName] 1
  }
  set pins {}
  foreach sink $sinks {
    set name [[sta::sta_to_db_inst $sink] getName]
    foreach pin [get_pins -of_objects $sink -filter "direction == $direction"] {
      set lib_pin [get_property $pin lib_pin_name]
      if { $lib_pin != "CLK" && ($lib_pin != "SI" || [dict exists $entries $name])
           && [get_nets -quiet -of_objects $pin] != {} } {
        lappend pins $pin
      }
    }
  }
  return $pins
}
# How far each port register among the sinks stands from the mean clock
# arrival at each corner, in ps: {instance {corner ps}}.
proc last_port_offsets { sinks } {
  global port_registers clock_means clock_name
  set offsets {}
  foreach sink $sinks {
    set name [[sta::sta_to_db_inst $sink] getName]
    if { ![dict exists $port_registers $name] } {
      continue
    }
    set pin [get_pins -of_objects $sink -filter "lib_pin_name == CLK"]
    # The property brings the arrivals at the pin up to date.
    get_property $pin arrival_max_rise
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if { ![dict exists $arrivals $clock_name] } {
      utl::error FLW 1075 "No arrival of $clock_name at [get_full_name $pin]."
    }
    dict for {corner mean} $clock_means {
      if { ![dict exists $arrivals $clock_name $corner] } {
        utl::error FLW 1076 "No arrival at $corner at [get_full_name $pin]."
      }
      set arrival [sta::time_sta_ui [dict get $arrivals $clock_name $corner]]
      dict set offsets $name $corner [expr { abs($arrival - $mean) }]
    }
  }
  return $offsets
}
# The worst port offset after a change that leaves the window, where it
# is also further out than before; "" when none does.
proc last_port_breach { before after } {
  global port_window
  set breach ""
  dict for {name corners} $after {
    dict for {corner offset} $corners {
      if { $offset > $port_window && $offset > [dict get $before $name $corner] + 0.05
           && ($breach == "" || $offset > [lindex $breach 2]) } {
        set breach [list $name $corner $offset]
      }
    }
  }
  return $breach
}
# The worst clock slew at the registers of the net on a clock pin (ps).
proc last_leaf_slew { iterm } {
  set worst 0.0
  foreach other [[$iterm getNet] getITerms] {
    if { [$other isInputSignal] && [[$other getMTerm] getName] == "CLK" } {
      set pin [get_pins -quiet "[[$other getInst] getName]/CLK"]
      if { [llength $pin] != 1 } {
        utl::error FLW 1080 "No clock pin of [[$other getInst] getName] in the timer."
      }
      set worst [expr { max($worst, [get_property $pin slew_max]) }]
    }
  }
  return $worst
}

# A buffer of the skew cell beside the instance, put ahead of one of its
# pins on a net of its own, which is estimated. Returns the pin and what
# last_remove needs to undo it.
proc last_insert { inst iterm kind } {
  global block skew_master skew_index
  set old [$iterm getNet]
  # The kit ECO's third stage numbers on from the frozen flow's buffers.
  incr skew_index
  while { [$block findInst shg_skew_${kind}_buffer_$skew_index] != "NULL"
          || [$block findNet shg_skew_${kind}_net_$skew_index] != "NULL" } {
    incr skew_index
  }
  set buffer [odb::dbInst_create $block $skew_master shg_skew_${kind}_buffer_$skew_index]
  set net [odb::dbNet_create $block shg_skew_${kind}_net_$skew_index]
  if { $buffer == "NULL" || $net == "NULL" } {
    utl::error FLW 1053 "Cannot create skew buffer shg_skew_${kind}_buffer_$skew_index."
  }
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $net setSigType [$old getSigType]
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm A] connect $old
  [$buffer findITerm Y] connect $net
  est::estimate_parasitic_net [get_nets [$net getName]]
  return [list $iterm $buffer $net $old]
}
proc last_remove { iterm buffer net old } {
  $iterm disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  $iterm connect $old
}

set skew_master [[ord::get_db] findMaster $::env(SHG_ECO_SKEW_BUFFER)]
if { $skew_master == "NULL" } {
  utl::error FLW 1052 "No cell $::env(SHG_ECO_SKEW_BUFFER)."
}
set skew_index 0
set skew_buffers 0
set skew_report {}
foreach entry $endpoints_before {
  lassign $entry pin_name routed_slack
  set data_pin [get_pins -quiet $pin_name]
  if { [llength $data_pin] != 1 } {
    if { [llength [get_ports -quiet $pin_name]] == 1 } {
      utl::info FLW 1071 "Output $pin_name is left to setup repair."
      continue
    }
    utl::error FLW 1062 "Endpoint $pin_name not found."
  }
  set cell [get_cells -of_objects $data_pin]
  set inst [sta::sta_to_db_inst $cell]
  set inst_name [get_full_name $cell]
  set clock_pin [$inst findITerm CLK]
  if { $clock_pin == "NULL" || (![last_is_register $cell] && [$inst findITerm GCLK] == "NULL") } {
    utl::info FLW 1063 "$pin_name is neither a register's nor a clock gate's and is left to setup repair."
    continue
  }
  set sinks [last_sinks $cell]
  set inputs [last_sink_pins $sinks input]
  set outputs [last_sink_pins $sinks output]
  if { $inputs == {} || $outputs == {} } {
    utl::error FLW 1064 "$inst_name: no data input or output behind its clock pin."
  }
  set reference ""
  foreach sink $sinks {
    if { [dict exists $reference_registers [[sta::sta_to_db_inst $sink] getName]] } {
      set reference [get_full_name $sink]
    }
  }
  if { $reference != "" } {
    utl::info FLW 1082 "$inst_name: $reference is a reference register of the port budgets; left to setup repair."
    lappend skew_report [format "%s: no clock buffer (%s is a reference of the port budgets), setup %.1f ps" \
      [get_full_name $data_pin] $reference $routed_slack]
    continue
  }
  set leaf_slew [last_leaf_slew $clock_pin]
  if { $leaf_slew > $leaf_slew_limit } {
    utl::info FLW 1077 "$inst_name: its leaf [[$clock_pin getNet] getName] already sees\
      [format %.1f $leaf_slew] ps of clock slew; left to setup repair."
    lappend skew_report [format "%s: no clock buffer (leaf slew %.1f ps), setup %.1f ps" \
      [get_full_name $data_pin] $leaf_slew $routed_slack]
    continue
  }
  set entry_scan [last_entry_scan_pins $sinks]
  set offsets_before [last_port_offsets $sinks]
  set stages 0
  set gate_master ""
  if { ![last_is_register $cell] } {
    set gate_master [$inst getMaster]
    $inst swapMaster [[ord::get_db] findMaster $::env(SHG_ECO_SKEW_GATE)]
    sta::delays_invalid
  }
  set slack [last_endpoint_slack $data_pin]
  set launch [last_slack $outputs max]
  while { $stages < $::env(SHG_ECO_SKEW_STAGES) && $slack < $setup_margin } {
    set worst [expr { min($slack, $launch) }]
    set inserted [list [last_insert $inst $clock_pin clock]]
    foreach iterm $entry_scan {
      lappend inserted [last_insert [$iterm getInst] $iterm scan]
    }
    sta::delays_invalid
    set next_slack [last_endpoint_slack $data_pin]
    set next_launch [last_slack $outputs max]
    set hold [last_slack $inputs min]
    set breach [last_port_breach $offsets_before [last_port_offsets $sinks]]
    if { min($next_slack, $next_launch) <= $worst || $hold < $hold_margin || $breach != "" } {
      # Undone: the sinks' own paths cannot give up that much, or a port
      # register would leave the window.
      foreach entry [lreverse $inserted] {
        last_remove {*}$entry
      }
      sta::delays_invalid
      utl::info FLW 1054 "$inst_name: no further skew buffer; with one, setup [format %.1f $next_slack] ps,\
        the paths from its [llength $sinks] registers [format %.1f $next_launch] ps, hold at their inputs\
        [format %.1f $hold] ps[expr { $breach == "" ? "" : [format ", port register %s %.1f ps from the mean at %s" \
        [lindex $breach 0] [lindex $breach 2] [lindex $breach 1]] }]."
      break
    }
    set slack $next_slack
    set launch $next_launch
    incr stages
    incr skew_buffers [llength $inserted]
  }
  if { $gate_master != "" && $stages == 0 } {
    $inst swapMaster $gate_master
    sta::delays_invalid
  }
  set after [last_endpoint_slack $data_pin]
  set offsets [last_port_offsets $sinks]
  set offset_text ""
  if { [dict size $offsets] > 0 } {
    set offset_text [format ", %d port registers up to %.1f ps from the mean" [dict size $offsets] \
      [tcl::mathfunc::max {*}[concat {*}[lmap {name corners} $offsets { dict values $corners }]]]]
  }
  lappend skew_report [format "%s: %d clock buffers for %d registers%s, %d scan-input buffers each%s, setup %.1f -> %.1f ps" \
    [get_full_name $data_pin] $stages [llength $sinks] \
    [expr { $gate_master != "" && $stages > 0 ? " as $::env(SHG_ECO_SKEW_GATE)" : "" }] \
    [expr { $stages > 0 ? [llength $entry_scan] : 0 }] $offset_text $routed_slack $after]
  utl::info FLW 1055 "[lindex $skew_report end]."
}

# OTHER ENDPOINTS
# What skew leaves goes to setup repair on the routed parasitics, which
# keeps every buffer (top_eco.tcl, run 71).
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -verbose

# HOLD AND SLEW
# Hold is repaired to its margin, which also mends the scan inputs at the
# ends of the chains behind a clock gate with a later clock, and slew once
# more on what the repairs changed.
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose
repair_design -verbose

# PLACEMENT
# Cells that the stage left alone are locked, so only new and resized cells
# move.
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

# Wires come off every net with a new, resized or moved cell, or new pins.
set added {}
set resized 0
set moved 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $routed_masters $name] } {
    dict incr added [[$inst getMaster] getName]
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
  if { ![$net isSpecial] && (![dict exists $routed_pins $name]
       || [dict get $routed_pins $name] != [last_net_pins $net]) } {
    dict set touched $name 1
  }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
set added_count [tcl::mathop::+ 0 {*}[dict values $added]]
utl::info FLW 1056 "$added_count cells added ($skew_buffers skew buffers), $resized resized,\
  $moved moved; [dict size $touched] nets changed."
if { [dict size $touched] > $::env(SHG_ECO_INCREMENTAL_NETS) } {
  utl::error FLW 1057 "[dict size $touched] changed nets, more than the\
    $::env(SHG_ECO_INCREMENTAL_NETS) that are routed alone."
}
foreach {layer adjustment} $::env(SHG_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_${eco_stem}.rpt

# The changed clock nets' worst clock slew at a register on the new global
# routes, for the report (ps, the worse corner).
estimate_parasitics -global_routing
set clock_nets 0
set clock_slew 0.0
set clock_slew_pin ""
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  incr clock_nets
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] == "CLK" } {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/CLK"]
      if { [llength $pin] != 1 } {
        utl::error FLW 1078 "No clock pin of [[$iterm getInst] getName] in the timer."
      }
      set slew [get_property $pin slew_max]
      if { $slew > $clock_slew } {
        set clock_slew $slew
        set clock_slew_pin [get_full_name $pin]
      }
    }
  }
}
set clock_slew_text [format "%d changed clock nets, worst clock slew %.1f ps%s on global routes" \
  $clock_nets $clock_slew [expr { $clock_slew_pin == "" ? "" : " at $clock_slew_pin" }]]
utl::info FLW 1079 "$clock_slew_text."

# DETAILED ROUTE
# The changed nets are routed alone around the kept wiring in top_eco.tcl's
# route session, at most three times after stops on pins without an access
# point, as in the ECO's passes.
orfs_write_sdc $::env(RESULTS_DIR)/$::env(SHG_ECO_OUTPUT).sdc
write_db $::env(RESULTS_DIR)/${eco_stem}_global.odb
proc last_session { phase args } {
  global eco_script
  set command [list env SHG_ECO_PHASE=$phase SHG_ECO_INPUT=$::env(SHG_ECO_INPUT)]
  foreach { name value } $args {
    lappend command $name=$value
  }
  if { [catch { exec {*}$command $::env(OPENROAD_EXE) -no_init -no_splash -exit $eco_script \
      >@ stdout 2>@ stderr } message] } {
    utl::error FLW 1058 "The $phase session failed: $message"
  }
}
file delete $::env(RESULTS_DIR)/$::env(SHG_ECO_OUTPUT).odb
set input ${eco_stem}_global
set cleared 0
set routed 0
for { set attempt 1 } { $attempt <= 3 } { incr attempt } {
  file delete $route_status
  last_session route SHG_ECO_ROUTE_INPUT $input SHG_ECO_ROUTE_MODE incremental
  if { ![file exists $route_status] } {
    utl::error FLW 1059 "The route session wrote no status."
  }
  set file [open $route_status]
  set line [string trim [read $file]]
  close $file
  if { ![regexp {^(done|retry|stopped|unrouted) (\d+) (\d+)$} $line -> outcome markers more] } {
    utl::error FLW 1060 "Unreadable route status: $line"
  }
  incr cleared $more
  if { $outcome == "retry" } {
    set input ${eco_stem}_retry
    continue
  }
  if { $outcome == "done" && $markers == 0 } {
    set routed 1
  }
  break
}
if { !$routed || ![file exists $::env(RESULTS_DIR)/$::env(SHG_ECO_OUTPUT).odb] } {
  utl::error FLW 1061 "The changed nets did not route clean: $line after $attempt attempts."
}

# REPORT
last_session report
set file [open $::env(OBJECTS_DIR)/${eco_stem}_figures.txt]
set after [read $file]
close $file
set file [open $input_figures]
set before [read $file]
close $file
set report [open $::env(REPORTS_DIR)/${eco_stem}.rpt w]
puts $report "endpoints under    [llength $endpoints_before] ($setup_margin ps at the slow corner, routed)"
foreach line $skew_report {
  puts $report "  $line"
}
puts $report "cells added        $added_count ([join [lmap {master count} $added { format "%s %d" $master $count }] {, }])"
puts $report "skew buffers       $skew_buffers"
puts $report "cells resized      $resized"
puts $report "cells moved        $moved"
puts $report "nets changed       [dict size $touched]"
puts $report "clock nets         $clock_slew_text"
puts $report "route              incremental, $attempt attempts, $cleared nets cleared"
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
