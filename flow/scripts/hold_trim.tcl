# HOLD BUFFERS ON SETUP PATHS
# Sourced by the top's repair on global routes (top_grt_repair.tcl) and by
# the top's ECO (top_eco.tcl). Hold repair on earlier parasitics pads paths
# whose hold the later parasitics no longer need: on run 36 the DMA's input
# paths carried up to six hold buffers and missed setup by 171.7 ps at SS,
# while their hold slack was 62 ps at FF.
#
# hold_trim_run bypasses a hold buffer (a cell named hold<n>, as the
# resizer names them) whose output lies on a path within the setup margin
# of failing, where every path through it keeps the hold margin at each
# corner after losing the buffer's delay there (at most the trim delay of
# that corner, ps). Its loads move to its input net, and it is deleted.
# Candidates are taken worst setup first, and each one is judged on the
# timing after the bypasses before it. Returns the number bypassed.

# Worst slack through a pin at a corner, in ps (1e9 where no path passes).
# Slack properties and reports are in the libraries' unit, ps. An endpoint
# line ends in required, actual and slack, then (MET) or (VIOLATED); the
# endpoint's name is followed by its cell in brackets. A report that has
# neither such a line nor "No paths found" stops the stage.
proc hold_trim_slack_through { pin corner side } {
  with_output_to_variable text [list report_checks -through $pin -path_delay $side \
    -scenes $corner -format end -group_path_count 1 -endpoint_path_count 1]
  set found 1e9
  set lines 0
  foreach line [split $text "\n"] {
    if { [regexp {\s([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> required actual slack] } {
      set found [expr { min($found, $slack) }]
      incr lines
    }
  }
  if { $lines == 0 && ![string match "*No paths found*" $text] } {
    utl::error FLW 1010 "No slack read through [get_full_name $pin] at $corner: $text"
  }
  return $found
}

# Moves the loads of a buffer to its input net and deletes it. A buffer that
# drives a port stays.
proc hold_trim_bypass { inst } {
  set input NULL
  set output NULL
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] != "SIGNAL" } {
      continue
    }
    if { [$iterm isInputSignal] } {
      set input [$iterm getNet]
    } elseif { [$iterm isOutputSignal] } {
      set output [$iterm getNet]
    }
  }
  if { $input == "NULL" || $output == "NULL" || [llength [$output getBTerms]] > 0 } {
    return 0
  }
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] != $inst } {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  return 1
}

# trim_delays: a dict of corner to the most delay (ps) that one buffer takes
# from a path there. Margins in ps.
proc hold_trim_run { block trim_delays setup_margin hold_margin } {
  foreach corner $::env(CORNERS) {
    if { ![dict exists $trim_delays $corner] } {
      utl::error FLW 1007 "The hold trim gives no delay for the corner $corner."
    }
  }
  set candidates {}
  foreach inst [$block getInsts] {
    if { [regexp {(^|/)hold\d+$} [$inst getName]] } {
      set slack [get_property [get_pins [$inst getName]/Y] slack_max]
      if { $slack != "INF" && $slack < $setup_margin } {
        lappend candidates [list $slack [$inst getName]]
      }
    }
  }
  set trimmed 0
  foreach candidate [lsort -real -index 0 $candidates] {
    set name [lindex $candidate 1]
    set pin [get_pins $name/Y]
    set slack [get_property $pin slack_max]
    if { $slack == "INF" || $slack >= $setup_margin } {
      continue
    }
    set keeps 1
    foreach corner $::env(CORNERS) {
      if { [hold_trim_slack_through $pin $corner min] < [dict get $trim_delays $corner] + $hold_margin } {
        set keeps 0
        break
      }
    }
    if { $keeps && [hold_trim_bypass [$block findInst $name]] } {
      incr trimmed
    }
  }
  utl::info FLW 1008 "$trimmed of [llength $candidates] hold buffers on paths within the setup margin taken out."
  return $trimmed
}
