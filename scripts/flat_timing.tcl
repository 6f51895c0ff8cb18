set started [clock seconds]
set problems {}

# A problem that stops the run before any timing is judged.
proc problem { message } {
  lappend ::problems $message
  puts "PROBLEM $message"
}

proc stop_if_problems {} {
  if { [llength $::problems] } {
    puts "RESULT  cannot run: [llength $::problems] problem(s)"
    exit 2
  }
}

proc setting { name {default ""} } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  if { $default eq "" } {
    problem "$name is not set"
  }
  return $default
}

proc input_file { kind path } {
  if { ![file isfile $path] } {
    problem "$kind $path is missing"
    return 0
  }
  puts [format "read    %-8s %s" $kind $path]
  return 1
}

proc scan_log { file } {
  set log [open $file]
  set messages [lsearch -all -inline -regexp [split [read $log] "\n"] {^(Warning|Error)}]
  close $log
  foreach message [lrange $messages 0 9] {
    problem "[file tail $file]: $message"
  }
  if { [llength $messages] > 10 } {
    problem "[file tail $file]: [expr { [llength $messages] - 10 }] more messages"
  }
}

proc elapsed { step } {
  puts [format "time    %-24s %5d s" $step [expr { [clock seconds] - $::started }]]
}

proc ps { seconds } {
  return [format "%.1f" [sta::time_sta_ui $seconds]]
}

proc owner { name } {
  foreach lane $::found {
    if { [string first "$lane/" $name] == 0 } {
      return $lane
    }
  }
  return top
}

# The net of a driver pin. A top-level port has its net on the port's term.
proc driver_net { pin } {
  if { [$pin is_top_level_port] } {
    set term [$pin term]
    return [expr { $term eq "NULL" ? "NULL" : [$term net] }]
  }
  return [$pin net]
}

# A driver whose net leaves its lane is counted with the top, since the
# top's SPEF holds the outer part of that net.
proc driver_owner { pin } {
  set net [driver_net $pin]
  if { $net eq "NULL" || [[$net highest_connected_net] instance] eq [sta::top_instance] } {
    return top
  }
  return [owner [get_full_name $pin]]
}

proc load_count { pin } {
  if { [driver_net $pin] eq "NULL" } {
    return 0
  }
  set pins [$pin connected_pin_iterator]
  set loads 0
  while { [$pins has_next] } {
    if { [[$pins next] is_load] } {
      incr loads
    }
  }
  $pins finish
  return $loads
}

# Clock arrival at the register, counted from the clock's source pin.
proc register_arrival { check key } {
  if { ![dict exists $check $key] || ![llength [dict get $check $key]] } {
    return [list - ""]
  }
  set points [dict get $check $key]
  set first [lindex $points 0]
  set last [lindex $points end]
  return [list [expr { [dict get $last arrival] - [dict get $first arrival] }] [dict get $last pin]]
}

proc record { text } {
  puts $::summary $text
  puts $text
}

# A Tcl error leaves sta with status 1, which would read as a timing failure.
if { [catch {
  # INPUTS
  set mode [setting FLAT_MODE]
  set corner [setting FLAT_CORNER]
  set sdc [setting FLAT_SDC]
  set libraries [setting FLAT_LIBERTY]
  set top_netlist [setting FLAT_TOP_NETLIST]
  set lane_netlist [setting FLAT_LANE_NETLIST]
  set lane_spef [setting FLAT_LANE_SPEF]
  set lane_cell [setting FLAT_LANE_CELL shg_lane]
  set lane_names [setting FLAT_LANES]
  set report_dir [setting FLAT_REPORT_DIR]
  set typical_only [setting FLAT_TYPICAL_ONLY fakeram_256x64]
  set unannotated_limit [setting FLAT_UNANNOTATED_LIMIT 10]
  set estimate_top [expr { [setting FLAT_ESTIMATE_TOP 0] eq "1" }]
  if { $estimate_top } {
    set top_spef ""
  } else {
    set top_spef [setting FLAT_TOP_SPEF]
  }
  stop_if_problems
  if { $corner ni {slow fast} } {
    problem "corner $corner is neither slow nor fast"
  }
  file mkdir $report_dir
  puts "flat timing of mode $mode at the $corner corner"

  # LIBRARIES AND NETLISTS
  # The kit's standard cell views carry output-pin timing groups that OpenSTA
  # warns about by the hundred, so that message is kept quiet. So is the note
  # that core_clk and fab_clk share no period, because every path between them
  # is bounded by set_max_delay.
  suppress_msg 1212 1010
  foreach library $libraries {
    input_file liberty $library
  }
  input_file netlist $lane_netlist
  input_file netlist $top_netlist
  input_file sdc $sdc
  input_file spef $lane_spef
  if { $estimate_top } {
    puts "WARNING the top's SPEF is not read and its wires are estimated from fanout, so this run gives no pass"
  } else {
    input_file spef $top_spef
  }
  stop_if_problems
  foreach library $libraries {
    read_liberty $library
  }
  set_cmd_units -time ps -capacitance fF
  elapsed libraries

  log_begin $report_dir/read.log
  read_verilog $lane_netlist
  read_verilog $top_netlist
  link_design shg_top
  elapsed netlists

  # LANE INSTANCES
  set found {}
  foreach instance [get_cells -hierarchical -filter "ref_name == $lane_cell" *] {
    lappend found [get_full_name $instance]
  }
  set found [lsort $found]
  puts "lanes   [llength $found] instances of $lane_cell: [join $found { }]"
  foreach lane $found {
    if { $lane ni $lane_names } {
      problem "$lane is in the netlist, but no SPEF is read for it"
    }
  }
  foreach lane $lane_names {
    if { $lane ni $found } {
      problem "$lane is not an instance of $lane_cell in $top_netlist"
    }
  }
  if { ![llength $found] } {
    problem "$top_netlist holds no instance of $lane_cell"
  }

  # PARASITICS
  # The top goes first. Reading it replaces the whole network of every net it
  # names, while a lane read with -path adds its side of each port net to the
  # top's network.
  if { !$estimate_top } {
    read_spef $top_spef
  }
  set annotated_lanes {}
  foreach lane $found {
    if { $lane in $lane_names } {
      puts [format "read    %-8s %s into %s" spef $lane_spef $lane]
      read_spef -path $lane $lane_spef
      lappend annotated_lanes $lane
    }
  }
  log_end
  elapsed parasitics

  # Any message while the netlists and parasitics are read means that they
  # do not match each other.
  scan_log $report_dir/read.log

  # ANNOTATION
  # Every driver that has a load must be annotated, and every load of a
  # partly annotated driver too. Outputs without a net, like the clock tree's
  # dummy loads, are left out.
  report_parasitic_annotation -report_unannotated > $report_dir/annotation.rpt
  set owners [concat $found top]
  foreach owner $owners {
    set unannotated($owner) 0
    set partial($owner) 0
  }
  set estimated {}

  set report [open $report_dir/annotation.rpt]
  set section ""
  set listed(unannotated) 0
  set listed(partial) 0
  foreach line [split [read $report] "\n"] {
    if { [regexp {^Found (\d+) unannotated drivers\.$} $line -> count(unannotated)] } {
      set section unannotated
    } elseif { [regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count(partial)] } {
      set section partial
    } elseif { [regexp {^ (\S.*)$} $line -> name] && $section ne "" } {
      incr listed($section)
      set pin [sta::find_pin $name]
      if { $pin eq "NULL" } {
        problem "annotation report names $name, which is not a pin"
        continue
      }
      set owner [driver_owner $pin]
      if { $section eq "unannotated" } {
        set loads [load_count $pin]
        if { $loads } {
          incr unannotated($owner)
          if { $owner eq "top" } {
            lappend estimated [list [[driver_net $pin] highest_connected_net] $loads]
          }
        }
      }
    } elseif { [regexp {^  (\S.*)$} $line] && $section eq "partial" } {
      incr partial($owner)
    } elseif { $line ne "" } {
      problem "annotation report line not understood: $line"
    }
  }
  close $report
  foreach section {unannotated partial} {
    if { ![info exists count($section)] || $count($section) != $listed($section) } {
      problem "annotation report has no complete list of $section drivers"
    }
  }
  puts [format "%-18s %12s %14s" annotation "drivers" "partial loads"]
  foreach owner $owners {
    puts [format "%-18s %12d %14d" $owner $unannotated($owner) $partial($owner)]
    if { $owner eq "top" && $estimate_top } {
      continue
    }
    if { $unannotated($owner) + $partial($owner) > $unannotated_limit } {
      problem "$owner has [expr {$unannotated($owner) + $partial($owner)}] unannotated drivers or loads (limit $unannotated_limit), so a SPEF is missing or does not match the netlist"
    }
  }
  stop_if_problems
  elapsed annotation

  # TOP WIRE ESTIMATE
  # Only for development before the top is routed: each unannotated top net
  # gets the platform's signal wire capacitance over 5 um per pin.
  if { $estimate_top } {
    set nets_by_load {}
    foreach item $estimated {
      lassign $item net loads
      dict lappend nets_by_load $loads $net
    }
    dict for {loads nets} $nets_by_load {
      set_load [expr { 0.173 * 5.0 * ($loads + 1) }] $nets
    }
    puts "WARNING estimated wire capacitance on [llength [concat {*}[dict values $nets_by_load]]] top nets"
  }

  # CONSTRAINTS
  # The bank has only a typical view, so its cells carry 10% each way on top
  # of the 5% on-chip variation.
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  set bank_cells [get_lib_cells -quiet */$typical_only]
  if { [llength $bank_cells] != 1 } {
    problem "[llength $bank_cells] library cells match $typical_only"
  }
  stop_if_problems
  set_timing_derate -early 0.90 -cell_delay $bank_cells
  set_timing_derate -late 1.10 -cell_delay $bank_cells

  # A message while the SDC is read is an object that it names and the
  # netlist lacks, or a constraint that is dropped.
  set ::clock_tree_built 1
  log_begin $report_dir/constraints.log
  if { [catch { read_sdc $sdc } message] } {
    problem "$sdc: $message"
  }
  log_end
  scan_log $report_dir/constraints.log
  stop_if_problems
  set_propagated_clock [all_clocks]
  elapsed constraints

  # SLACK
  set check(max) setup
  set check(min) hold
  set figures {}
  foreach side {max min} {
    set worst [sta::worst_slack_cmd $side]
    if { abs($worst) > 1.0 } {
      problem "no constrained path for $check($side)"
      continue
    }
    dict set figures $side wns $worst
    dict set figures $side tns [sta::total_negative_slack_cmd $side]
    report_checks -path_delay $side -format full_clock_expanded -fields {slew capacitance fanout} \
      -group_path_count 5 > $report_dir/worst_$side.rpt
  }
  stop_if_problems
  elapsed slack

  # CROSSBAR
  # Lane registers launch into the strip through the lane's crossbar outputs,
  # and strip registers launch into the lanes through its crossbar inputs.
  # Credits travel the other way on the same ports and are included.
  package require json
  set crossbar_pins {}
  foreach lane $found {
    lappend crossbar_pins $lane/xout_* $lane/xin_*
  }
  set groups [dict create \
    "lane to strip" [get_pins -filter "direction == output" $crossbar_pins] \
    "strip to lane" [get_pins -filter "direction == input" $crossbar_pins]]

  set crossbar {}
  dict for {group pins} $groups {
    if { ![llength $pins] } {
      problem "no crossbar pins for $group"
      continue
    }
    foreach side {max min} {
      set file $report_dir/crossbar_[string map {" " _} $group]_$side
      report_checks -through $pins -path_delay $side -format json > $file.json
      report_checks -through $pins -path_delay $side -format full_clock_expanded > $file.rpt
      set stream [open $file.json]
      set checks [dict get [json::json2dict [read $stream]] checks]
      close $stream
      set worst ""
      foreach entry $checks {
        if { $worst eq "" || [dict get $entry slack] < [dict get $worst slack] } {
          set worst $entry
        }
      }
      if { $worst eq "" } {
        problem "no timed path for $group ($check($side))"
        continue
      }
      dict set crossbar $group $side [concat [dict get $worst slack] \
        [register_arrival $worst source_clock_path] [register_arrival $worst target_clock_path]]
    }
  }
  stop_if_problems
  elapsed crossbar

  # SUMMARY
  set judged [expr { $corner eq "slow" ? "max" : "min" }]
  set summary [open $report_dir/summary.txt w]
  record "flat timing, mode $mode, corner $corner"
  record "read    netlist  $top_netlist"
  record "read    netlist  $lane_netlist"
  if { $estimate_top } {
    record "read    spef     none for the top, whose wires are estimated"
  } else {
    record "read    spef     $top_spef"
  }
  record "read    spef     $lane_spef into [join $annotated_lanes { }]"
  record "read    sdc      $sdc"
  set directories [lsort -unique [lmap library $libraries { file dirname $library }]]
  record "read    liberty  [llength $libraries] files in [join $directories { }]: [join [lmap library $libraries { file tail $library }] { }]"
  record [format "%-8s %10s %12s  %s" check "wns ps" "tns ps" verdict]
  foreach side {max min} {
    set wns [dict get $figures $side wns]
    set state [expr { $side ne $judged ? "reported" : ($wns >= 0 ? "met" : "FAILED") }]
    record [format "%-8s %10s %12s  %s" $check($side) [ps $wns] [ps [dict get $figures $side tns]] $state]
  }
  record "crossbar: clock arrival from the clock pin to the launch and capture registers of the worst path, skew is capture minus launch"
  record [format "%-14s %-6s %9s %9s %9s %9s  %s" group check "slack ps" "launch ps" "capture ps" "skew ps" "launch / capture register"]
  dict for {group sides} $crossbar {
    dict for {side values} $sides {
      lassign $values slack launch_time launch capture_time capture
      set skew -
      if { $launch_time ne "-" && $capture_time ne "-" } {
        set skew [ps [expr { $capture_time - $launch_time }]]
        set launch_time [ps $launch_time]
        set capture_time [ps $capture_time]
      }
      record [format "%-14s %-6s %9s %9s %9s %9s  %s" $group $check($side) [ps $slack] \
        $launch_time $capture_time $skew "$launch / $capture"]
    }
  }
  set seconds [expr { [clock seconds] - $started }]
  record "run time $seconds s"

  # VERDICT
  set failed [expr { [dict get $figures $judged wns] < 0 }]
  if { $failed } {
    record "RESULT  FAIL: $check($judged) slack [ps [dict get $figures $judged wns]] ps at $corner in $mode"
    close $summary
    exit 1
  }
  if { $estimate_top } {
    record "RESULT  no pass: the top's wires are estimated"
    close $summary
    exit 2
  }
  record "RESULT  PASS: $check($judged) met at $corner in $mode"
  close $summary
  exit 0
} message] } {
  puts "RESULT  cannot run: $message"
  exit 2
}
