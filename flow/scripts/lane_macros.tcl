set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr { [$core xMin] / double($dbu) }]
set core_ux [expr { [$core xMax] / double($dbu) }]
set core_uy [expr { [$core yMax] / double($dbu) }]

# BANKS
set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeram_256x64" } {
    lappend banks [list [$inst getName] $inst]
  }
}
if { [llength $banks] != 4 } {
  utl::error FLW 911 "Expected four fakeram_256x64 banks, found [llength $banks]."
}
set banks [lsort -dictionary -index 0 $banks]

# Two columns flush with the north corners of the core. The west pair is
# mirrored so that every pin (M4, on the macro's left edge) faces the centre
# channel. Flush edges leave no short rows beside a bank without a tap.
# Stacked without a gap, the top pins of the lower bank lay within M4
# spacing of the upper bank, and the router left two spacing errors there.
set master [[lindex $banks 0 1] getMaster]
set bank_width [expr { [$master getWidth] / double($dbu) }]
set bank_height [expr { [$master getHeight] / double($dbu) }]
set gap $::env(SHG_BANK_GAP)
set lower_y [expr { $core_uy - 2 * $bank_height - $gap }]
set places [list \
  [list $core_lx [expr { $core_uy - $bank_height }] MY] \
  [list $core_lx $lower_y MY] \
  [list [expr { $core_ux - $bank_width }] [expr { $core_uy - $bank_height }] R0] \
  [list [expr { $core_ux - $bank_width }] $lower_y R0]]

foreach bank $banks place $places {
  lassign $place x y orientation
  place_macro -macro_name [lindex $bank 0] -location [list $x $y] -orientation $orientation
  [lindex $bank 1] setPlacementStatus FIRM
  puts [format "Bank %s at %.3f %.3f %s" [lindex $bank 0] $x $y $orientation]
}

# KEEP-OUTS
# A hard blockage around each bank keeps the global placer out of the halo
# too, where tapcell only cuts the rows.
set halo [expr { round($::env(SHG_MACRO_HALO) * $dbu) }]
foreach bank $banks {
  set box [[lindex $bank 1] getBBox]
  odb::dbBlockage_create $block \
    [expr { max([$box xMin] - $halo, [$core xMin]) }] [expr { max([$box yMin] - $halo, [$core yMin]) }] \
    [expr { min([$box xMax] + $halo, [$core xMax]) }] [expr { min([$box yMax] + $halo, [$core yMax]) }]
}
