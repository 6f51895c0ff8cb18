# INPUTS
foreach name {ECO_FROZEN_DB ECO_BANNED ECO_FAULT_DB ECO_PLANTED} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "FAIL  inputs  $name is not set"
    exit 2
  }
}
foreach name {ECO_FROZEN_DB ECO_BANNED} {
  if { ![file isfile $::env($name)] } {
    puts "FAIL  inputs  $::env($name) is missing"
    exit 2
  }
}
set file [open $::env(ECO_BANNED)]
set banned [split [string trim [read $file]] "\n"]
close $file

read_db $::env(ECO_FROZEN_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]

# BANNED SWAP
# The first cell that has a banned twin in another Vt, which has the same
# footprint, takes that twin. Names with escapes are passed over, so that the
# fault's report can be searched for the name.
set swapped ""
set cells {}
foreach inst [$block getInsts] {
  lappend cells [list [$inst getName] $inst]
}
foreach entry [lsort -index 0 $cells] {
  set inst [lindex $entry 1]
  set master [[$inst getMaster] getName]
  if { ![regexp {^[A-Za-z0-9_/]+$} [$inst getName]] || $master in $banned || ![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem vt] } {
    continue
  }
  foreach twin [list ${stem}SL ${stem}R ${stem}L] {
    if { $twin in $banned && [[ord::get_db] findMaster $twin] != "NULL" } {
      $inst swapMaster [[ord::get_db] findMaster $twin]
      set swapped "[$inst getName] $master $twin"
      break
    }
  }
  if { $swapped != "" } {
    break
  }
}
if { $swapped == "" } {
  puts "FAIL  fault  no cell has a banned twin"
  exit 2
}

# MACRO MOVE
# The first macro moves 20 sites towards the middle of the core.
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros [list [$inst getName] $inst]
  }
}
if { [llength $macros] == 0 } {
  puts "FAIL  fault  no macro to move"
  exit 2
}
set macro [lindex [lsort -index 0 $macros] 0 1]
set step [expr { 20 * [[lindex [$block getRows] 0] getSpacing] }]
lassign [$macro getLocation] x y
if { [[$macro getBBox] xMin] + [[$macro getBBox] xMax] > [$core xMin] + [$core xMax] } {
  set step [expr { -$step }]
}
set status [$macro getPlacementStatus]
$macro setPlacementStatus PLACED
$macro setLocation [expr { $x + $step }] $y
$macro setPlacementStatus $status

write_db $::env(ECO_FAULT_DB)
set file [open $::env(ECO_PLANTED) w]
puts $file "swapped $swapped"
puts $file "moved [$macro getName] $step"
close $file
puts "swapped $swapped"
puts "moved [$macro getName] by $step dbu"
