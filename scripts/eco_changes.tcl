# INPUTS
foreach name {ECO_LEVEL ECO_DB ECO_FROZEN_DB ECO_CHANGES} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "FAIL  inputs  $name is not set"
    exit 2
  }
}
foreach name {ECO_DB ECO_FROZEN_DB} {
  if { ![file isfile $::env($name)] } {
    puts "FAIL  inputs  $::env($name) is missing"
    exit 2
  }
}
set hardened {}
if { [info exists ::env(ECO_HARDENED)] } {
  set hardened $::env(ECO_HARDENED)
}

set frozen_db [odb::dbDatabase_create]
odb::read_db $frozen_db $::env(ECO_FROZEN_DB)
set frozen [[$frozen_db getChip] getBlock]
read_db $::env(ECO_DB)
set block [ord::get_db_block]
if { [$block getName] != $::env(ECO_LEVEL) || [$frozen getName] != $::env(ECO_LEVEL) } {
  puts "FAIL  inputs  $::env(ECO_LEVEL) expected, the database holds [$block getName] and its frozen start [$frozen getName]"
  exit 2
}

# INSTANCES
# Taps, fill and decap are physical only, and the ECO fills again, so they
# are not counted. Hardened blocks are counted apart, since the whole block
# counts their own cells once for each copy.
proc instances { block } {
  set cells {}
  set blocks 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]] } {
      continue
    }
    if { [$master getName] in $::hardened } {
      incr blocks
      continue
    }
    dict set cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
  }
  return [list $cells $blocks]
}
lassign [instances $frozen] was frozen_blocks
lassign [instances $block] now blocks
if { [dict size $was] == 0 } {
  puts "FAIL  inputs  the frozen $::env(ECO_LEVEL) has no cell"
  exit 2
}
if { $blocks != $frozen_blocks } {
  puts "FAIL  inputs  $blocks hardened blocks, frozen $frozen_blocks"
  exit 2
}

# CHANGES
# A cell whose master changed counts as resized, a Vt swap too, whether or
# not it also moved.
set counts {added 0 removed 0 resized 0 moved 0}
dict for {name cell} $was {
  if { ![dict exists $now $name] } {
    dict incr counts removed
    continue
  }
  lassign $cell master location orient
  lassign [dict get $now $name] now_master now_location now_orient
  if { $now_master != $master } {
    dict incr counts resized
  } elseif { $now_location != $location || $now_orient != $orient } {
    dict incr counts moved
  }
}
dict for {name cell} $now {
  if { ![dict exists $was $name] } {
    dict incr counts added
  }
}
set changed [tcl::mathop::+ {*}[dict values $counts]]

set file [open $::env(ECO_CHANGES) w]
puts $file "level\tfrozen\tadded\tremoved\tresized\tmoved\tchanged\tblocks"
puts $file [join [list $::env(ECO_LEVEL) [dict size $was] {*}[dict values $counts] $changed $blocks] "\t"]
close $file

puts [format "%-10s %8s %8s %8s %8s %8s %8s %7s" level frozen added removed resized moved changed share]
puts [format "%-10s %8d %8d %8d %8d %8d %8d %6.2f%%" $::env(ECO_LEVEL) [dict size $was] {*}[dict values $counts] \
  $changed [expr { 100.0 * $changed / [dict size $was] }]]
