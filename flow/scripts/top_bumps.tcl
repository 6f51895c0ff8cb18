read_db $::env(BUMP_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(BUMP_PLAN) pitch pad feed_step

# M9 STRAPS
proc strap_centres { block net_name dbu } {
  set centres {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] != "M9" } {
        continue
      }
      lappend centres [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
        [expr { [$box yMin] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
    }
  }
  if { [llength $centres] == 0 } {
    utl::error FLW 981 "$net_name has no M9 strap."
  }
  return [lsort -real -index 0 $centres]
}

# BUMPS
# The M9 straps of each rail stand half the bump pitch apart, so every
# second one carries a column of bumps. Rows are a pitch apart and the two
# rails are offset by half a pitch. Each bump feeds its strap at points a
# feed step apart under its pad.
set output [open $::env(BUMP_TOML) w]
puts $output "# Written by flow/scripts/top_bumps.tcl from the top's power grid (make top-bumps)."
puts $output "\[power\]"
foreach net {VDD VSS} first_row [list [expr { $pitch / 2.0 }] $pitch] {
  set points {}
  set bumps 0
  foreach strap [lmap {strap skipped} [strap_centres $block $net $dbu] { set strap }] {
    lassign $strap x strap_low strap_high
    for { set y $first_row } { $y + $pad / 2.0 <= $strap_high } { set y [expr { $y + $pitch }] } {
      if { $y - $pad / 2.0 < $strap_low } {
        continue
      }
      incr bumps
      for { set feed [expr { $y - $pad / 2.0 }] } { $feed <= $y + $pad / 2.0 + 1e-6 } \
          { set feed [expr { $feed + $feed_step }] } {
        lappend points [format {["M9", %.3f, %.3f]} $x $feed]
      }
    }
  }
  puts $output "sources.$net = \[\n  [join $points ",\n  "]\n\]"
  utl::info FLW 982 "$net: $bumps bumps, [llength $points] feed points."
}
close $output
