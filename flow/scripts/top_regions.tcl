set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign $::env(SHG_FENCE_INSET) inset_x inset_y west_free

# LANES BY INDEX
set lanes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "shg_lane" } {
    regexp {([0-9]+)$} [$inst getName] -> index
    lappend lanes [list $index [$inst getBBox]]
  }
}
set lanes [lsort -integer -index 0 $lanes]
set strip_bottom [[lindex $lanes 0 1] yMax]
set west_edge [[lindex $lanes 0 1] xMin]

# FENCES
# Each crossbar slice, lane link and reset stage stands in the strip above
# its own lane, so that each slice taps the broadcast buses where they pass.
# The DMA slice, DMA, register file, CDC and reset synchronizer take the
# west band. The middle stages of the route distribution, the bus stages
# between lane pairs, the clock buffers and all repair buffers stay free,
# and the columns between fences leave them room.
# The boxes are snapped inward to whole sites and rows, which the legalizer
# and the placement check both need.
proc make_fence { block name x0 y0 x1 y1 } {
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set x0 [expr { [$core xMin] + $site_width * int(ceil(double($x0 - [$core xMin]) / $site_width)) }]
  set x1 [expr { [$core xMin] + $site_width * int(floor(double($x1 - [$core xMin]) / $site_width)) }]
  set y0 [expr { [$core yMin] + $row_height * int(ceil(double($y0 - [$core yMin]) / $row_height)) }]
  set y1 [expr { [$core yMin] + $row_height * int(floor(double($y1 - [$core yMin]) / $row_height)) }]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  return [odb::dbGroup_create $region $name]
}

set inset_x [expr { round($inset_x * $dbu) }]
set inset_y [expr { round($inset_y * $dbu) }]
set groups {}
foreach lane $lanes {
  lassign $lane index box
  set group [make_fence $block "lane_strip_$index" \
    [expr { [$box xMin] + $inset_x }] [expr { $strip_bottom + $inset_y }] \
    [expr { [$box xMax] - $inset_x }] [expr { [$core yMax] - $inset_y }]]
  lappend groups [list $group [list "u_xbar/g_port\\\[$index\\\]\\.g_on\\.u_slice/" "g_link\\\[$index\\\]" \
    "u_core_reset_tree/g_site\\\[$index\\\]"]]
}
# Each bus is registered where it enters the next lane pair, as the plan
# has it, and these registers stand in a column at that pair boundary. From
# there their beats reach the slices of the pair and the lanes' xin pins
# within half a cycle. Left free, the placer put them beside their sources,
# up to 350 um from the slices (run 84), and in a column at the middle of
# each pair their wires crossed the column's edges twice and global routing
# did not converge (run 85).
set hop_half [expr { round($::env(SHG_HOP_FENCE_WIDTH) * $dbu / 2) }]
set hop_groups {}
for { set boundary 0 } { 2 * $boundary + 2 < [llength $lanes] } { incr boundary } {
  set centre [expr { ([[lindex $lanes [expr { 2 * $boundary + 1 }] 1] xMax] + [[lindex $lanes [expr { 2 * $boundary + 2 }] 1] xMin]) / 2 }]
  lappend hop_groups [make_fence $block "pair_boundary_$boundary" \
    [expr { $centre - $hop_half }] [expr { $strip_bottom + $inset_y }] \
    [expr { $centre + $hop_half }] [expr { [$core yMax] - $inset_y }]]
}

set group [make_fence $block "west_band" \
  [expr { [$core xMin] + round($west_free * $dbu) }] [expr { [$core yMin] + $inset_y }] \
  [expr { $west_edge - round($west_free * $dbu) }] [expr { [$core yMax] - $inset_y }]]
lappend groups [list $group [list {u_xbar/g_port\[8\]\.g_on\.u_slice/} u_dma/ u_regs/ u_cfg_fab/ \
  u_cfg_core/ u_route/ u_core_reset_sync/ {u_core_reset_tree/g_site\[8\]}]]

# MEMBERS
# Instance names keep the netlist's escapes, which the patterns leave out.
set counts [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  set pair ""
  if { [regexp {^u_xbar/bus_data\[([0-9]+)\]} $name -> bit] } {
    set pair [expr { $bit / (9 * 128) }]
    set source [expr { $bit % (9 * 128) / 128 }]
  } else {
    regexp {^u_xbar/g_bus\[([0-9]+)\]\.g_pair\[([0-9]+)\]\.g_hop\.(valid|last)_q} $name -> source pair
  }
  if { $pair != "" } {
    set home [expr { $source == 8 ? 0 : $source / 2 }]
    set group [lindex $hop_groups [expr { $pair > $home ? $pair - 1 : $pair }]]
    $group addInst $inst
    dict incr counts [$group getName]
    continue
  }
  foreach entry $groups {
    lassign $entry group patterns
    foreach pattern $patterns {
      if { [regexp "^$pattern" $name] } {
        $group addInst $inst
        dict incr counts [$group getName]
        break
      }
    }
  }
}
foreach entry [concat $groups [lmap group $hop_groups { list $group {} }]] {
  set name [[lindex $entry 0] getName]
  if { ![dict exists $counts $name] } {
    utl::error FLW 951 "Fence $name has no cell."
  }
  utl::info FLW 952 [format "Fence %-12s %6d cells" $name [dict get $counts $name]]
}
