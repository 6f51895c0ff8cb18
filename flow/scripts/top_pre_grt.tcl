source $::env(SHG_FLOW_DIR)/scripts/lane_route_layers.tcl

# CHANNELS
# Timing repair after the tree put hold and repair buffers in the channels
# between lanes, beside cells of the west band at the same height. A net
# from there crosses a lane, where the top has no horizontal track, and
# global routing overflowed on it. Such cells move up into the strip
# before routing, and the legalizer places them there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lanes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "shg_lane" } {
    set box [$inst getBBox]
    lappend lanes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
set lanes [lsort -integer -index 0 $lanes]
set moved 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || [$inst isFixed] } {
    continue
  }
  lassign [$inst getLocation] x y
  for { set i 1 } { $i < [llength $lanes] } { incr i } {
    lassign [lindex $lanes [expr { $i - 1 }]] west_x0 west_x1 y0 y1
    set east_x0 [lindex $lanes $i 0]
    if { $x >= $west_x1 && $x < $east_x0 && $y >= $y0 && $y < $y1 } {
      $inst setLocation $x [expr { $y1 + round(1.0 * $dbu) }]
      incr moved
      break
    }
  }
}
utl::info FLW 956 "Moved $moved cells from the channels into the strip."
if { $moved > 0 } {
  detailed_placement
  check_placement
}
