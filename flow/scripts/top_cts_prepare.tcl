# CLOCK WIRE ESTIMATE
# The tree is routed on M4 to M7, so it is sized with M5's values rather
# than the platform's 51 ohm/um.
set_wire_rc -clock -layer M5

# LANE CLOCK PINS
# The lanes get a balanced trunk of their own after the register tree is
# built. Left on core_clk, they would go on the tree builder's macro tree.
set ::top_lane_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] == "shg_lane" } {
    set pin [$inst findITerm core_clk]
    set net [$pin getNet]
    if { $net == "NULL" || [$net getName] != "core_clk" } {
      utl::error FLW 961 "Lane [$inst getName] is not clocked by core_clk."
    }
    $pin disconnect
    lappend ::top_lane_clock_pins $pin
  }
}
if { [llength $::top_lane_clock_pins] == 0 } {
  utl::error FLW 962 "No lane clock pin found."
}
utl::info FLW 963 "Took [llength $::top_lane_clock_pins] lane clock pins off core_clk."
