# REGISTERS MOVED TO NEARBY LEAVES
# Sourced by the top's global-route stage after the clock balance, with the
# global routes' parasitics estimated. On the global routes some leaf nets
# come out far later than the tree stage estimated: in run 33 lane 5's
# link registers were clocked at 799 ps at SS against a mean of about 600,
# with a clock slew of 176 ps at TT, and missed hold by up to 166 ps; and
# the registers on port paths spread over 76 ps against the 45 ps (5% of
# the period) that sign-off allows about their mean, u_dma/out_valid_q the
# latest. Each register on a port path of core_clk that lies too far from
# the port registers' mean, and each other register too late against the
# mean of all, moves to the nearest leaf net whose registers lie near that
# mean, behind the same clock gate, and the changed nets are routed again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc rehome_pin { iterm } {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc rehome_is_register { iterm } {
  return [expr { [[$iterm getMTerm] getName] == "CLK"
                 && [regexp {^(DFF|SDF|ASYNC_DFF)} [[[$iterm getInst] getMaster] getName]] }]
}

# The clock gate above a net (its instance name), or the root net; "" when the
# path holds an inverter or leaves the register tree (trunk, balance).
proc rehome_gate { net } {
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return "root [$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      return [$inst getName]
    }
    if { ![string match BUF* $master] || [string match clk_trunk* [$inst getName]]
         || [string match clk_route_balance* [$inst getName]] } {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Leaf nets: clock nets that drive registers. For each, its gate, the mean
# arrival of its registers (slow corner) and the centre of its driver.
proc rehome_leaves { } {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] != "CLOCK" || [$net getFirstOutput] == "NULL" } {
      continue
    }
    set arrivals {}
    foreach iterm [$net getITerms] {
      if { [rehome_is_register $iterm] } {
        lappend arrivals [get_property [rehome_pin $iterm] arrival_max_rise]
      }
    }
    if { $arrivals == {} } {
      continue
    }
    set gate [rehome_gate $net]
    if { $gate == "" } {
      continue
    }
    lassign [[$net getFirstOutput] getAvgXY] found x y
    set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
    dict set leaves [$net getName] [list $gate $mean $x $y [llength $arrivals]]
  }
  return $leaves
}

# Registers on port paths (port_registers.tcl).
source $::env(SHG_FLOW_DIR)/scripts/port_registers.tcl

proc rehome_mean { iterms } {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr { $sum + [get_property [rehome_pin $iterm] arrival_max_rise] }]
  }
  return [expr { $sum / [llength $iterms] }]
}

# Moves each of iterms whose arrival lies more than tolerance from target
# (only after it, with late_only) to the nearest leaf within reach (um)
# whose registers lie within half the tolerance of the target, and which
# has taken fewer than SHG_REHOME_LEAF_ADDS registers in this call, so
# that no leaf is loaded much beyond the tree builder's clusters. Returns
# the number moved.
proc rehome_registers { iterms target tolerance reach late_only label } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaves [rehome_leaves]
  set moved 0
  set stranded 0
  set adds {}
  foreach iterm $iterms {
    set arrival [get_property [rehome_pin $iterm] arrival_max_rise]
    if { abs($arrival - $target) <= $tolerance || ($late_only && $arrival < $target) } {
      continue
    }
    set net [$iterm getNet]
    if { ![dict exists $leaves [$net getName]] } {
      continue
    }
    set gate [lindex [dict get $leaves [$net getName]] 0]
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance [expr { $reach * $dbu }]
    dict for {name leaf} $leaves {
      lassign $leaf leaf_gate mean leaf_x leaf_y
      if { $leaf_gate != $gate || $name == [$net getName] || abs($mean - $target) > $tolerance / 2.0
           || ([dict exists $adds $name] && [dict get $adds $name] >= $::env(SHG_REHOME_LEAF_ADDS)) } {
        continue
      }
      set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
      if { $distance < $best_distance } {
        set best $name
        set best_distance $distance
      }
    }
    if { $best == "" } {
      incr stranded
      continue
    }
    $iterm disconnect
    $iterm connect [$block findNet $best]
    dict incr adds $best
    incr moved
    utl::info FLW 1032 [format "%s register %s at %.1f ps moved from %s to %s (%.1f ps, %.1f um)." \
      $label [[$iterm getInst] getName] $arrival [$net getName] $best \
      [lindex [dict get $leaves $best] 1] [expr { $best_distance / double($dbu) }]]
  }
  utl::info FLW 1031 [format "%d %s registers moved; %d more than %.0f ps from %.1f ps found no leaf within %d um." \
    $moved $label $stranded $tolerance $target $reach]
  return $moved
}

set rehome_registers_all {}
foreach pin [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if { [rehome_is_register $iterm] } {
    lappend rehome_registers_all $iterm
  }
}
set rehome_port_iterms {}
foreach iterm [shg_port_registers] {
  if { [lsearch -exact $rehome_registers_all $iterm] >= 0 } {
    lappend rehome_port_iterms $iterm
  }
}

for { set round 1 } { $round <= 2 } { incr round } {
  estimate_parasitics -global_routing
  set all_mean [rehome_mean $rehome_registers_all]
  set port_mean [rehome_mean $rehome_port_iterms]
  set port_arrivals [lmap iterm $rehome_port_iterms { get_property [rehome_pin $iterm] arrival_max_rise }]
  utl::info FLW 1033 [format "Clock round %d: %d registers at %.1f ps mean; %d port registers at %.1f ps mean, %.1f to %.1f ps." \
    $round [llength $rehome_registers_all] $all_mean [llength $rehome_port_iterms] $port_mean \
    [tcl::mathfunc::min {*}$port_arrivals] [tcl::mathfunc::max {*}$port_arrivals]]
  global_route -start_incremental
  set moved [rehome_registers $rehome_port_iterms $port_mean $::env(SHG_PORT_REGISTER_TOLERANCE) \
    $::env(SHG_REHOME_REACH) 0 port]
  incr moved [rehome_registers $rehome_registers_all $all_mean $::env(SHG_LATE_REGISTER_TOLERANCE) \
    $::env(SHG_REHOME_REACH) 1 late]
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_rehome.rpt
  utl::info FLW 1034 "Clock round $round: $moved registers moved to other leaves."
  if { $moved == 0 } {
    break
  }
}
estimate_parasitics -global_routing
set port_arrivals [lmap iterm $rehome_port_iterms { get_property [rehome_pin $iterm] arrival_max_rise }]
utl::info FLW 1035 [format "Port registers after moves: %.1f ps mean, %.1f to %.1f ps." \
  [rehome_mean $rehome_port_iterms] [tcl::mathfunc::min {*}$port_arrivals] [tcl::mathfunc::max {*}$port_arrivals]]
