source $::env(SHG_PIN_ORDER)
source $::env(SHG_FLOW_DIR)/scripts/pin_place.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_ly [expr { [$die yMin] / double($dbu) }]
set die_uy [expr { [$die yMax] / double($dbu) }]
set core_lx [expr { [$core xMin] / double($dbu) }]
set core_ux [expr { [$core xMax] / double($dbu) }]

# LANES
# One row, lane 0 in the west, all R0 so that the processor ports keep the
# processors' order along the edge. Lanes go by the number that ends their
# instance name, whatever generate block holds them.
set lanes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "shg_lane" } {
    regexp {([0-9]+)$} [$inst getName] -> index
    lappend lanes [list $index $inst]
  }
}
set lanes [lsort -integer -index 0 $lanes]
lassign $::env(SHG_LANE_ORIGIN) x y
foreach lane $lanes {
  set inst [lindex $lane 1]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  $inst setPlacementStatus FIRM
  set x [expr { $x + $::env(SHG_LANE_PITCH) }]
}

set layer M5
set length 0.192
set size [list 0.024 $length]
set tracks [free_pin_tracks $block $layer $::env(SHG_M5_STRAPS)]
set south_y [expr { $die_ly + $length / 2 }]

# Places a port on the edge right beside the lane pin that its net reaches,
# or on the nearest free track where a top-level strap takes that one.
# Where ::after_x is set, only tracks east of it are taken, so that a
# lane's ports keep their order along the edge however the straps fall.
# Returns 0 when the net reaches no lane.
proc place_beside_lane_pin { bterm tracks y layer size } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set lane_pin ""
  foreach iterm [[$bterm getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] getName] == "shg_lane" } {
      set lane_pin $iterm
    }
  }
  if { $lane_pin == "" } {
    return 0
  }
  set box [$lane_pin getBBox]
  set target [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  set below [lsearch -sorted -real -bisect $tracks $target]
  set first 0
  if { $::after_x != "" } {
    set first [expr { [lsearch -sorted -real -bisect $tracks $::after_x] + 1 }]
    set below [expr { max($below, $first - 1) }]
  }
  set above [expr { $below + 1 }]
  while { 1 } {
    set low [expr { $below >= $first ? [lindex $tracks $below] : "" }]
    set high [lindex $tracks $above]
    if { $low != "" && ![dict exists $::used $low] &&
         ($high == "" || $target - $low <= $high - $target || [dict exists $::used $high]) } {
      set x $low
      break
    }
    if { $high != "" && ![dict exists $::used $high] } {
      set x $high
      break
    }
    if { $low == "" && $high == "" } {
      utl::error FLW 944 "No free track left for [$bterm getName]."
    }
    incr below -1
    incr above
  }
  dict set ::used $x 1
  if { $::after_x != "" } {
    set ::after_x $x
  }
  place_pin -pin_name [$bterm getName] -layer $layer -location [list $x $y] -pin_size $size
  return 1
}

# PROCESSOR PORTS
# Each sp<i>_ pin stands below its lane pin.
set ::used {}
foreach lane $lanes {
  lassign $lane index inst
  set ::after_x -1.0
  foreach bterm [ordered_bterms $block $::processor_port_order "sp${index}_"] {
    if { ![place_beside_lane_pin $bterm $tracks $south_y $layer $size] } {
      utl::error FLW 942 "[$bterm getName] does not reach [$inst getName] directly."
    }
  }
}

# DMA PORTS
set first_lane_x [lindex $::env(SHG_LANE_ORIGIN) 0]
place_edge_pins [ordered_bterms $block $::dma_port_order] $tracks \
  [expr { $core_lx + 1.0 }] [expr { $first_lane_x - 1.0 }] $south_y $layer $size

# NORTH EDGE
# The lanes' own scan ports stand above their lane pins, the rest in order.
set centre [expr { ($core_lx + $core_ux) / 2 }]
set north_y [expr { $die_uy - $length / 2 }]
set ::used {}
set ::after_x ""
set top_scan {}
foreach bterm [ordered_bterms $block $::top_north_east_order] {
  if { ![place_beside_lane_pin $bterm $tracks $north_y $layer $size] } {
    lappend top_scan $bterm
  }
}
set free {}
foreach x $tracks {
  if { ![dict exists $::used $x] } {
    lappend free $x
  }
}
place_edge_pins [ordered_bterms $block $::top_north_west_order] $free \
  [expr { $core_lx + 1.0 }] [expr { $core_lx + 100.0 }] $north_y $layer $size
place_edge_pins [ordered_bterms $block $::top_north_centre_order] $free \
  [expr { $centre - 0.8 }] [expr { $centre + 0.8 }] $north_y $layer $size
place_edge_pins $top_scan $free \
  [expr { $centre + 2.0 }] [expr { $centre + 60.0 }] $north_y $layer $size

check_all_pins_placed $block
