read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set design [$block getName]
set out $::env(HANDOFF_OUT)
set dbu [$block getDbUnitsPerMicron]

# NETLISTS
# Fill, decap and tap cells are the masters of the spacer and well-tap
# classes. They have supply pins only, so the netlist that keeps them also
# carries the supplies.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { [$master getType] in {CORE_SPACER CORE_WELLTAP} } {
      lappend physical [$master getName]
    }
  }
}
set physical_count 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] in $physical } {
    incr physical_count
  }
}
utl::info FLW 1301 "$physical_count fill, decap and tap cells of [llength [$block getInsts]] instances."
write_verilog -remove_cells $physical $out/$design.v
write_verilog -include_pwr_gnd $out/${design}_physical.v

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $out/$design.lef

# PIN ORDER
# Pins are listed edge by edge, west to east along the south and north
# edges and south to north along the west and east edges.
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  set bpin [lindex [$bterm getBPins] 0]
  if { $bpin == "" } {
    utl::error FLW 1302 "[$bterm getName] has no placed pin."
  }
  set box [lindex [$bpin getBoxes] 0]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set distances [list \
    south [expr { $y - [$die yMin] }] north [expr { [$die yMax] - $y }] \
    west [expr { $x - [$die xMin] }] east [expr { [$die xMax] - $x }]]
  set side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  set position [expr { $side in {south north} ? $x : $y }]
  lappend pins [list [lsearch {south east north west} $side] $position [$bterm getName] \
    [string tolower [$bterm getIoType]] $side [[$box getTechLayer] getName] \
    [format %.3f [expr { double($x) / $dbu }]] [format %.3f [expr { double($y) / $dbu }]]]
}
set output [open $out/$design.pins w]
puts $output [format "%-28s %-7s %-6s %-6s %10s %10s" pin direction side layer x_um y_um]
foreach pin [lsort -integer -index 0 [lsort -integer -index 1 $pins]] {
  puts $output [format "%-28s %-7s %-6s %-6s %10s %10s" {*}[lrange $pin 2 end]]
}
close $output
utl::info FLW 1303 "[llength $pins] signal pins written in edge order."

# PARASITICS
# The platform has one rule set, so every corner gets the same extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
foreach corner $::env(HANDOFF_CORNERS) {
  write_spef $out/${design}_$corner.spef
}
