# REGISTERS ON PORT PATHS
# Sourced by the top's global-route stage (top_clock_rehome.tcl) and by the
# ECO's third stage (top_eco_last.tcl), which keep these registers' clock
# arrival within sign-off's window about the mean of all registers.

proc shg_port_is_register { iterm } {
  return [expr { [[$iterm getMTerm] getName] == "CLK"
                 && [regexp {^(DFF|SDF|ASYNC_DFF)} [[[$iterm getInst] getMaster] getName]] }]
}

# Registers on port paths: those that an input other than the clocks, the
# resets and the test ports reaches through logic, and those that reach an
# output other than scan_out. Traced on the netlist, stopping at registers,
# lanes and clock gates.
proc shg_port_is_stop { inst } {
  return [regexp {^(DFF|SDF|ASYNC_DFF|DLL|DHL|ICG|shg_lane)} [[$inst getMaster] getName]]
}

proc shg_port_registers { } {
  set block [ord::get_db_block]
  set registers {}
  set seen {}
  set nets {}
  foreach port [$block getBTerms] {
    set name [$port getName]
    if { [$port getIoType] == "INPUT" && [$port getSigType] == "SIGNAL"
         && ![regexp {^(scan_|test_mode|core_clk|fab_clk|.*rst_n)} $name] && [$port getNet] != "NULL" } {
      lappend nets [$port getNet]
    }
  }
  while { $nets != {} } {
    set nets [lassign $nets net]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [shg_port_is_stop $inst] } {
        set clock [$inst findITerm CLK]
        if { $clock != "NULL" } {
          dict set registers [$inst getName] $clock
        }
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend nets [$output getNet]
        }
      }
    }
  }
  set seen {}
  set nets {}
  foreach port [$block getBTerms] {
    if { [$port getIoType] == "OUTPUT" && ![string match scan_* [$port getName]] && [$port getNet] != "NULL" } {
      lappend nets [$port getNet]
    }
  }
  while { $nets != {} } {
    set nets [lassign $nets net]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    set inst [$driver getInst]
    if { [shg_port_is_stop $inst] } {
      set clock [$inst findITerm CLK]
      if { $clock != "NULL" } {
        dict set registers [$inst getName] $clock
      }
      continue
    }
    foreach input [$inst getITerms] {
      if { [$input isInputSignal] && [$input getNet] != "NULL" && [[$input getNet] getSigType] == "SIGNAL" } {
        lappend nets [$input getNet]
      }
    }
  }
  set iterms {}
  foreach iterm [dict values $registers] {
    if { [$iterm getNet] != "NULL" && [shg_port_is_register $iterm] } {
      lappend iterms $iterm
    }
  }
  return $iterms
}
