set block [ord::get_db_block]
source $::env(SHG_FLOW_DIR)/scripts/netlist_edit.tcl

proc scan_input_net { bterm } {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

proc scan_next_flop { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] == "SI" } {
      return [$iterm getInst]
    }
  }
  return ""
}

# The input that scan_out takes its chain from: the port itself, or the
# input of the flow's output buffer.
proc scan_output_sink { bterm } {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      return [[$iterm getInst] findITerm A]
    }
  }
  return ""
}

set first_stages [env_var_or_empty SHG_SYNC_FIRST_STAGE]
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
set links_before 0
set links_after 0

dict for {clock ports} $::env(SHG_SCAN_CHAINS) {
  foreach index $ports {
    # TRACE
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set head [scan_input_net $scan_in]
    set order {}
    set flop [scan_next_flop $head]
    while { $flop != "" } {
      lappend order $flop
      set flop [scan_next_flop [[$flop findITerm QN] getNet]]
    }
    if { [llength $order] == 0 } {
      utl::error FLW 941 "Chain $index has no flop after scan_in\[$index\]."
    }

    # GROUP BY LEAF CLOCK NET
    # A link between flops on one leaf net needs no hold buffer. Groups keep
    # the order of their mean position along the chain, so the chain still
    # follows the placement.
    set position 0
    set groups [dict create]
    foreach flop $order {
      dict lappend groups [[$flop findITerm CLK] getNet] [list $position $flop]
      incr position
    }
    set keyed {}
    dict for {net members} $groups {
      set sum 0
      foreach member $members {
        incr sum [lindex $member 0]
      }
      lappend keyed [list [expr { double($sum) / [llength $members] }] $members]
    }
    set new_order {}
    foreach group [lsort -real -index 0 $keyed] {
      foreach member [lindex $group 1] {
        lappend new_order [lindex $member 1]
      }
    }

    # A chain never ends on the first stage of a synchronizer.
    for { set tail [expr { [llength $new_order] - 1 }] } { $tail >= 0 } { incr tail -1 } {
      set matched 0
      foreach pattern $first_stages {
        if { [string match $pattern [[lindex $new_order $tail] getName]] } {
          set matched 1
        }
      }
      if { !$matched } {
        break
      }
    }
    if { $tail < 0 } {
      utl::error FLW 942 "Chain $index has only synchronizer first stages."
    }
    set new_order [concat [lreplace $new_order $tail $tail] [list [lindex $new_order $tail]]]

    # RESTITCH
    # Every output net is looked up before any input moves.
    set outputs {}
    foreach flop $new_order {
      set output [$flop findITerm QN]
      set net [$output getNet]
      if { $net == "NULL" } {
        set net [odb::dbNet_create $block "[$flop getName]_scan"]
        $output connect $net
      }
      lappend outputs $net
    }
    set sink [scan_output_sink $scan_out]
    set previous $head
    foreach flop $new_order net $outputs {
      reconnect_input [$flop findITerm SI] $previous
      set previous $net
    }
    if { $sink != "" } {
      reconnect_input $sink $previous
    } else {
      set old [$scan_out getNet]
      $scan_out disconnect
      $scan_out connect $previous
      drop_idle_tie $old
    }

    # LINKS BETWEEN LEAF NETS
    foreach list [list $order $new_order] count {links_before links_after} {
      for { set i 1 } { $i < [llength $list] } { incr i } {
        if { [[[lindex $list $i] findITerm CLK] getNet] != [[[lindex $list [expr { $i - 1 }]] findITerm CLK] getNet] } {
          incr $count
        }
      }
    }
    puts $chain_file "$clock $index [llength $new_order] [lmap flop $new_order { $flop getName }]"
  }
}
close $chain_file
utl::info FLW 943 "Scan links between leaf clock nets: $links_before before, $links_after after ordering by leaf."
