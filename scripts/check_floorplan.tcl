set failures 0
proc verdict { ok item detail } {
  puts [format "%-5s %-22s %s" [expr { $ok ? "PASS" : "FAIL" }] $item $detail]
  if { !$ok } {
    incr ::failures
  }
}

proc note { item detail } {
  puts [format "%-5s %-22s %s" INFO $item $detail]
}

# INPUTS
foreach name {CHECK_LEVEL CHECK_STAGE CHECK_DB CHECK_CONFIG CHECK_CHAINS CHECK_PIN_ORDER} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "FAIL  inputs                 $name is not set"
    exit 1
  }
  if { $name ni {CHECK_LEVEL CHECK_STAGE} && ![file isfile $::env($name)] } {
    puts "FAIL  inputs                 $::env($name) is missing"
    exit 1
  }
}
set level $::env(CHECK_LEVEL)
set stage $::env(CHECK_STAGE)
if { $stage ni {placed routed} } {
  puts "FAIL  inputs                 unknown stage $stage"
  exit 1
}

# TARGETS
# Lane utilization is held to 52% within 3 points on the placed database,
# before the clock tree and hold repair add their cells.
switch -- $level {
  shg_lane {
    set top_layer M6
    set supply_layer M6
    set chain_count 4
    set macro_master fakeram_256x64
    set macro_count 4
    set keepout 2.0
    set south_band 40.0
    set utilization {0.49 0.55}
    set south_pattern {^(ld|kn|dr)_}
  }
  shg_top {
    set top_layer M7
    set supply_layer M9
    set chain_count 5
    set macro_master shg_lane
    set macro_count 8
    set keepout 1.0
    set channel 10.0
    set aspect {3.7 4.3}
    set south_pattern {^(sp[0-9]+|dma)_}
  }
  default {
    puts "FAIL  inputs                 unknown level $level"
    exit 1
  }
}
set slvt_limit 0.25

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um { value } {
  return [expr { $value / double($::dbu) }]
}

# ROUTING LAYERS
set config [open $::env(CHECK_CONFIG)]
set setting ""
foreach line [split [read $config] "\n"] {
  regexp {^\s*export\s+MAX_ROUTING_LAYER\s*[:?]?=\s*(\S+)} $line -> setting
}
close $config
verdict [expr { $setting == $top_layer }] "routing layer setting" \
  "MAX_ROUTING_LAYER = $setting, target $top_layer"
set limit [[$tech findLayer $top_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getRoutingLevel] > $limit } {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
verdict [expr { [llength $high_pins] == 0 }] "signal pin layers" \
  "[llength $high_pins] signal pins above $top_layer [lrange $high_pins 0 4]"

# WIRE LAYERS
# Shapes are counted by layer, a via on its cut layer, and judged by the
# highest metal they touch. Supply nets may go up to the supply layer.
set via_layers {}
proc via_layer { via } {
  if { ![dict exists $::via_layers $via] } {
    foreach box [$via getBoxes] {
      if { [[$box getTechLayer] getType] == "CUT" } {
        set cut [[$box getTechLayer] getName]
      }
    }
    dict set ::via_layers $via [list $cut [[$via getTopLayer] getRoutingLevel]]
  }
  return [dict get $::via_layers $via]
}

set path_ops [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
  $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
set point_ops [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
set decoder [odb::dbWireDecoder]
set ceilings [dict create signal $limit supply [[$tech findLayer $supply_layer] getRoutingLevel]]
set shapes {signal 0 supply 0}
set high_signal {}
set high_supply {}
set wired_nets 0
foreach net [$block getNets] {
  set kind [expr { [$net getSigType] in {POWER GROUND} ? "supply" : "signal" }]
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [$box getTechVia]
        if { $via == "NULL" } {
          set via [$box getBlockVia]
        }
        lappend found {*}[via_layer $via]
      } else {
        lappend found [[$box getTechLayer] getName] [[$box getTechLayer] getRoutingLevel]
      }
    }
  }

  # A segment ends at every point after the first of a path. The decoder
  # gives a branch its starting point again.
  set wire [$net getWire]
  if { $wire != "NULL" } {
    if { $kind == "signal" } {
      incr wired_nets
    }
    $decoder begin $wire
    set points 0
    while { [set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
      if { $op in $path_ops } {
        set layer [$decoder getLayer]
        set points 0
      } elseif { $op in $point_ops } {
        if { $points } {
          lappend found [$layer getName] [$layer getRoutingLevel]
        }
        set points 1
      } elseif { $op == $odb::dbWireDecoder_VIA } {
        lappend found {*}[via_layer [$decoder getVia]]
        set layer [$decoder getLayer]
      } elseif { $op == $odb::dbWireDecoder_TECH_VIA } {
        lappend found {*}[via_layer [$decoder getTechVia]]
        set layer [$decoder getLayer]
      } elseif { $op == $odb::dbWireDecoder_RECT } {
        lappend found [$layer getName] [$layer getRoutingLevel]
      }
    }
  }

  foreach {name routing_level} $found {
    dict incr shapes $kind
    if { $routing_level > [dict get $ceilings $kind] } {
      dict incr high_$kind $name
    }
  }
}

foreach kind {signal supply} ceiling [list $top_layer $supply_layer] {
  set count 0
  set layers {}
  dict for {name shapes_above} [set high_$kind] {
    incr count $shapes_above
    lappend layers "$name $shapes_above"
  }
  set detail "[dict get $shapes $kind] shapes, $count above $ceiling"
  if { $kind == "signal" } {
    set detail "[dict get $shapes $kind] shapes on $wired_nets nets, $count above $ceiling"
  }
  if { $count } {
    append detail " ([join $layers ", "])"
  }
  if { [dict get $shapes $kind] > 0 } {
    verdict [expr { $count == 0 }] "$kind wire layers" $detail
  } elseif { $kind == "signal" && $stage == "placed" } {
    note "signal wire layers" "no signal wires before routing"
  } else {
    verdict 0 "$kind wire layers" "no $kind wires in a $stage database"
  }
}

# UTILIZATION
# Fill and decap are left out, so that the routed figure compares with the
# placed one.
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { [$master getType] != "CORE_SPACER" } {
    set cell_area [expr { $cell_area + $area }]
  }
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
verdict [expr { $unplaced == 0 }] "placement" "$unplaced instances unplaced"
set ratio [expr { ($cell_area + $macro_area) / $core_area }]
if { $stage == "routed" } {
  note "utilization" [format "%.1f%% of the core (standard cells %.1f%%, macros %.1f%%), judged when placed" \
    [expr { 100 * $ratio }] [expr { 100 * $cell_area / $core_area }] [expr { 100 * $macro_area / $core_area }]]
} elseif { [info exists utilization] } {
  lassign $utilization low high
  verdict [expr { $ratio >= $low && $ratio <= $high }] "utilization" \
    [format "%.1f%% of the core, target %.0f%% to %.0f%%" [expr { 100 * $ratio }] \
      [expr { 100 * $low }] [expr { 100 * $high }]]
}

# SLVT SHARE
# Tie cells are netlist cells and count. Taps, fill and decap are physical
# only and do not.
set counted 0
set slvt 0
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isCore] } {
    continue
  }
  if { [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} } {
    incr physical
    continue
  }
  incr counted
  if { [string match *_SL* [$master getName]] } {
    incr slvt
  }
}
set allowed [expr { int(floor($slvt_limit * $counted)) }]
verdict [expr { $counted > 0 && $slvt <= $allowed }] "SLVT share" \
  [format "%d of %d cells (%.1f%%), at most %d (%.0f%%), %d taps, fill and decap not counted" \
    $slvt $counted [expr { $counted ? 100.0 * $slvt / $counted : 0 }] $allowed [expr { 100 * $slvt_limit }] $physical]

if { [info exists aspect] } {
  set ratio [expr { double([$die dx]) / [$die dy] }]
  lassign $aspect low high
  verdict [expr { $ratio >= $low && $ratio <= $high }] "outline" \
    [format "%.1f x %.1f um, %.2f:1" [um [$die dx]] [um [$die dy]] $ratio]
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == $macro_master } {
    lappend macros $inst
  }
}
verdict [expr { [llength $macros] == $macro_count }] "macro count" \
  "[llength $macros] $macro_master, target $macro_count"

# A keep-out is a halo without rows. Cells are counted too once the
# database is legalized, since global placement lets a few stray into it.
set margin [expr { round($keepout * $dbu) - 1 }]
set legalized [expr { [catch { check_placement } message] == 0 }]
set open_halos {}
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set lx [expr { max([$box xMin] - $margin, [$core xMin]) }]
  set ly [expr { max([$box yMin] - $margin, [$core yMin]) }]
  set ux [expr { min([$box xMax] + $margin, [$core xMax]) }]
  set uy [expr { min([$box yMax] + $margin, [$core yMax]) }]
  foreach row [$block getRows] {
    set area [$row getBBox]
    if { [$area xMax] > $lx && [$area xMin] < $ux && [$area yMax] > $ly && [$area yMin] < $uy } {
      lappend open_halos [$macro getName]
      break
    }
  }
  if { !$legalized } {
    continue
  }
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set cell [$inst getBBox]
    if { [$cell xMax] > $lx && [$cell xMin] < $ux && [$cell yMax] > $ly && [$cell yMin] < $uy } {
      incr intruders
    }
  }
}
verdict [expr { [llength $open_halos] == 0 && $intruders == 0 }] "macro keep-outs" \
  [format "%d of %d macros without a %.1f um keep-out, %s" [llength $open_halos] [llength $macros] \
    $keepout [expr { $legalized ? "$intruders cells inside" : "cells not legalized yet" }]]

if { $level == "shg_lane" } {
  set misplaced {}
  foreach macro $macros {
    set box [$macro getBBox]
    set orient [$macro getOrient]
    if { [$box xMin] == [$core xMin] } {
      set side west
      set wanted MY
    } elseif { [$box xMax] == [$core xMax] } {
      set side east
      set wanted R0
    } else {
      lappend misplaced "[$macro getName] not flush with the west or east core edge"
      continue
    }
    if { $orient != $wanted } {
      lappend misplaced "[$macro getName] on the $side edge is $orient, not $wanted"
    }
    if { [um [expr { [$box yMin] - [$core yMin] }]] < $south_band } {
      lappend misplaced "[$macro getName] within $south_band um of the south core edge"
    }
  }
  verdict [expr { [llength $misplaced] == 0 }] "bank placement" \
    [expr { [llength $misplaced] ? [join $misplaced "; "] : "west pair MY, east pair R0, flush, north" }]
} else {
  set rows {}
  set lanes {}
  foreach macro $macros {
    lappend lanes [list [[$macro getBBox] xMin] $macro]
  }
  set gaps {}
  set previous ""
  set wrong {}
  foreach entry [lsort -integer -index 0 $lanes] {
    set box [[lindex $entry 1] getBBox]
    if { [[lindex $entry 1] getOrient] != "R0" } {
      lappend wrong [[lindex $entry 1] getName]
    }
    dict set rows [$box yMin] 1
    if { $previous != "" } {
      lappend gaps [um [expr { [$box xMin] - $previous }]]
    }
    set previous [$box xMax]
  }
  verdict [expr { [llength $wrong] == 0 && [dict size $rows] == 1 }] "lane placement" \
    "[dict size $rows] rows, not R0: [llength $wrong]"
  set widest [tcl::mathfunc::max {*}$gaps]
  verdict [expr { $widest <= $channel }] "channels" \
    [format "widest channel %.2f um, at most %.1f" $widest $channel]
}

# PINS
source $::env(CHECK_PIN_ORDER)
set sides {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set side none
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if { [$box yMin] == [$die yMin] } {
      set side south
    } elseif { [$box yMax] == [$die yMax] } {
      set side north
    } elseif { [$box xMin] == [$die xMin] } {
      set side west
    } elseif { [$box xMax] == [$die xMax] } {
      set side east
    }
  }
  dict set sides [$bterm getName] $side
}
set wrong {}
dict for {name side} $sides {
  set wanted [expr { [regexp $south_pattern $name] ? "south" : "north" }]
  if { $side != $wanted } {
    lappend wrong "$name on $side"
  }
}
verdict [expr { [llength $wrong] == 0 }] "pin sides" \
  [expr { [llength $wrong] ? "[llength $wrong] pins: [lrange $wrong 0 5]" : "[dict size $sides] pins, processor ports south, the rest north, none east or west" }]

if { $level == "shg_lane" } {
  set south [ordered_bterms $block $::processor_port_order]
} else {
  set south [ordered_bterms $block $::dma_port_order]
  for { set lane 0 } { $lane < $macro_count } { incr lane } {
    lappend south {*}[ordered_bterms $block $::processor_port_order "sp${lane}_"]
  }
}
set previous -1
set disorder {}
foreach bterm $south {
  set x [[$bterm getBBox] xMin]
  if { $x <= $previous } {
    lappend disorder [$bterm getName]
  }
  set previous $x
}
verdict [expr { [llength $disorder] == 0 }] "south pin order" \
  "[llength $south] pins, [llength $disorder] out of order [lrange $disorder 0 3]"

# SCAN CHAINS
proc is_buffer { inst } {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Loads of a net, looking through buffers.
proc loads_through_buffers { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_buffer $inst] } {
      lappend loads {*}[loads_through_buffers [[$inst findITerm Y] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc reaches_port { net bterm } {
  if { [lsearch -exact [$net getBTerms] $bterm] >= 0 } {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [is_buffer $inst] } {
      if { [reaches_port [[$inst findITerm Y] getNet] $bterm] } {
        return 1
      }
    }
  }
  return 0
}

# Port or clock-tree root that drives a pin, looking through buffers,
# inverters and clock gates.
proc source_of { iterm } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    return ""
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach driver [$net getITerms] {
    if { [$driver isOutputSignal] } {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if { [string match ICG* $master] } {
        return [source_of [$inst findITerm CLK]]
      }
      if { [regexp {^(BUF|HB|INV|CKINV)} $master] } {
        return [source_of [$inst findITerm A]]
      }
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
  }
  return ""
}

set chains {}
set file [open $::env(CHECK_CHAINS)]
foreach line [split [read $file] "\n"] {
  if { [string trim $line] != "" } {
    lappend chains $line
  }
}
close $file
verdict [expr { [llength $chains] == $chain_count }] "chain count" \
  "[llength $chains] chains, target $chain_count"

set chained {}
foreach line $chains {
  set clock [lindex $line 0]
  set index [lindex $line 1]
  set count [lindex $line 2]
  set names [lrange $line 3 end]
  set problems {}
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if { $scan_in == "NULL" || $scan_out == "NULL" } {
    verdict 0 "chain $index" "scan_in\[$index\] or scan_out\[$index\] missing"
    continue
  }
  set expected [loads_through_buffers [$scan_in getNet]]
  set length 0
  foreach name $names {
    set flop [$block findInst $name]
    if { $flop == "NULL" } {
      lappend problems "$name not in the database"
      break
    }
    set input [$flop findITerm SI]
    if { $input == "NULL" || [lsearch -exact $expected $input] < 0 } {
      lappend problems "SI of $name not driven by the previous link"
      break
    }
    if { [source_of [$flop findITerm CLK]] != $clock } {
      lappend problems "$name clocked from [source_of [$flop findITerm CLK]], not $clock"
    }
    if { [source_of [$flop findITerm SE]] != "scan_en" } {
      lappend problems "SE of $name not on scan_en"
    }
    dict set chained $name 1
    incr length
    set expected [loads_through_buffers [[$flop findITerm QN] getNet]]
  }
  if { ![reaches_port [[[$block findInst [lindex $names end]] findITerm QN] getNet] $scan_out] } {
    lappend problems "scan_out\[$index\] not driven by the last flop"
  }
  if { [string match *meta_q* [lindex $names end]] } {
    lappend problems "ends on a synchronizer first stage"
  }
  if { $length != $count || $length == 0 } {
    lappend problems "$length of $count flops traced"
  }
  verdict [expr { [llength $problems] == 0 }] "chain $index" \
    [expr { [llength $problems] ? [join [lrange $problems 0 2] "; "] : "$clock, $length flops, scan_in\[$index\] to scan_out\[$index\]" }]
}

set loose {}
set gates_off {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match SDF* $master] && ![dict exists $chained [$inst getName]] } {
    lappend loose [$inst getName]
  }
  if { [regexp {^DFFH} $master] } {
    lappend loose [$inst getName]
  }
  if { [string match ICG* $master] && [source_of [$inst findITerm SE]] != "scan_en" } {
    lappend gates_off [$inst getName]
  }
}
verdict [expr { [llength $loose] == 0 }] "flops on chains" \
  "[llength $loose] edge-triggered flops off every chain [lrange $loose 0 3]"
verdict [expr { [llength $gates_off] == 0 }] "clock gate test enable" \
  "[llength $gates_off] clock gates whose SE is not on scan_en"

puts [expr { $failures ? "FLOORPLAN CHECK FAILED ($failures)" : "FLOORPLAN CHECK PASSED" }]
exit [expr { $failures ? 1 : 0 }]
