set failures 0
proc verdict { ok item detail } {
  puts [format "%-5s %-10s %s" [expr { $ok ? "PASS" : "FAIL" }] $item $detail]
  if { !$ok } {
    incr ::failures
  }
}

# INPUTS
foreach name {ECO_DB ECO_FROZEN_DB} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "FAIL  inputs     $name is not set"
    exit 2
  }
  if { ![file isfile $::env($name)] } {
    puts "FAIL  inputs     $::env($name) is missing"
    exit 2
  }
}
if { [file normalize $::env(ECO_DB)] == [file normalize $::env(ECO_FROZEN_DB)] } {
  puts "FAIL  inputs     the database is its own frozen start"
  exit 2
}

set frozen_db [odb::dbDatabase_create]
odb::read_db $frozen_db $::env(ECO_FROZEN_DB)
set frozen [[$frozen_db getChip] getBlock]
read_db $::env(ECO_DB)
set block [ord::get_db_block]
if { [$block getName] != [$frozen getName] } {
  puts "FAIL  inputs     [$block getName] is compared with a frozen [$frozen getName]"
  exit 2
}

proc box_text { box } {
  return "([$box xMin] [$box yMin]) ([$box xMax] [$box yMax])"
}

# OUTLINE
foreach area {Die Core} {
  set now [box_text [$block get${area}Area]]
  set was [box_text [$frozen get${area}Area]]
  verdict [expr { $now == $was }] [string tolower $area] \
    [expr { $now == $was ? "$now dbu as frozen" : "$now dbu, frozen $was" }]
}

# MACROS
proc macro_places { block } {
  set places {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $places
}
set now [macro_places $block]
set was [macro_places $frozen]
set differ {}
dict for {name place} $was {
  if { ![dict exists $now $name] } {
    lappend differ "$name removed"
  } elseif { [dict get $now $name] != $place } {
    lappend differ "$name at [dict get $now $name], frozen $place"
  }
}
dict for {name place} $now {
  if { ![dict exists $was $name] } {
    lappend differ "$name added at $place"
  }
}
verdict [expr { [dict size $was] > 0 && [llength $differ] == 0 }] "macros" \
  [expr { [llength $differ] ? [join [lrange $differ 0 3] "; "] : "[dict size $was] macros, master, place and orientation as frozen" }]

# PINS
# A pin is every shape of every pin of a block terminal, supply pins too.
proc pin_shapes { block } {
  set shapes {}
  foreach bterm [$block getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes "[[$box getTechLayer] getName] [box_text $box]"
      }
    }
    dict set shapes [$bterm getName] [lsort $boxes]
  }
  return $shapes
}
set now [pin_shapes $block]
set was [pin_shapes $frozen]
set differ {}
dict for {name boxes} $was {
  if { ![dict exists $now $name] } {
    lappend differ "$name removed"
  } elseif { [dict get $now $name] != $boxes } {
    lappend differ "$name at [lindex [dict get $now $name] 0], frozen [lindex $boxes 0]"
  }
}
dict for {name boxes} $now {
  if { ![dict exists $was $name] } {
    lappend differ "$name added"
  }
}
verdict [expr { [dict size $was] > 0 && [llength $differ] == 0 }] "pins" \
  [expr { [llength $differ] ? "[llength $differ] pins differ: [join [lrange $differ 0 3] "; "]" : "[dict size $was] pins, every shape as frozen" }]

puts [expr { $failures ? "FROZEN LAYOUT CHECK FAILED ($failures)" : "FROZEN LAYOUT CHECK PASSED" }]
exit [expr { $failures ? 1 : 0 }]
