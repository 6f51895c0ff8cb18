set out $::env(HANDOFF_OUT)
set design $::env(HANDOFF_DESIGN)
set variant $::env(HANDOFF_VARIANT)
set rules $::env(HANDOFF_RCX_RULES)
set corners {
  slow    "SS, 0.63 V, 100 C"
  typical "TT"
  fast    "FF"
}
set variant_text [dict get {
  base    "frozen design"
  kit_eco "design after the kit-update ECO"
} $variant]

# FILES AND WHAT THEY ARE
set files [list \
  $design.odb "OpenROAD database of the routed $variant_text, filled" \
  $design.gds "GDS of the same layout, with the cells' layouts merged" \
  $design.lef "abstract: outline, pins, and each used routing layer blocked over the whole block" \
  $design.v "netlist without fill, decap and tap cells, as timed" \
  ${design}_physical.v "netlist with every cell, fill, decap and tap included, and the supply connections" \
  $design.pins "placed signal pins in edge order: side, layer and centre in um" \
  constraints/$design.func.sdc "committed SDC of the func mode, which sources /opt/signoff/sdc.tcl for its port budgets" \
  constraints/$design.shift.sdc "committed SDC of the shift mode, likewise" \
  $design.func.sdc "the func SDC as read on this layout at SS, port budgets referred to the chosen register clock pin" \
  $design.shift.sdc "the shift SDC as read on this layout at SS, likewise"]
foreach {corner text} $corners {
  lappend files ${design}_$corner.lib \
    "timing model at $text, func mode, clock source latency zero, no port driving cell"
}
foreach {corner text} $corners {
  lappend files ${design}_$corner.spef "parasitics for $text"
}

# CHECK
set missing {}
foreach {file text} $files {
  if { ![file isfile $out/$file] || [file size $out/$file] == 0 } {
    lappend missing $file
  }
}
set listed [dict keys $files]
set unlisted {}
foreach path [glob -nocomplain -directory $out * constraints/*] {
  set file [string range $path [string length $out/] end]
  if { [file isfile $path] && $file ni $listed && $file != "MANIFEST" } {
    lappend unlisted $file
  }
}
if { [llength $missing] > 0 || [llength $unlisted] > 0 } {
  puts stderr "Hand-off $out is incomplete. Missing or empty: [join $missing {, }]. Not described: [join $unlisted {, }]."
  exit 1
}

# MANIFEST
set output [open $out/MANIFEST.part w]
puts $output "$design, $variant_text"
puts $output "Written [clock format [clock seconds] -format {%Y-%m-%d %H:%M UTC} -gmt 1] by $::env(HANDOFF_COMMAND)"
puts $output "Source: $::env(HANDOFF_SOURCE) (6_final.odb, 6_final.gds, 6_final.sdc)"
puts $output ""
puts $output "Parasitics: OpenROAD extract_parasitics with the rules $rules"
puts $output "(sha256 [lindex [exec sha256sum $rules] 0]). ASAP7 has one rule set, so the three"
puts $output "SPEF files hold the same values."
puts $output "Liberty: write_timing_model in one OpenROAD session a corner, from the flow's final"
puts $output "SDC without set_driving_cell, with the SPEF of that corner. The bank macro"
puts $output "fakeram_256x64 has the kit's typical view only, with a 10% derate at every corner,"
puts $output "so every figure that rests on it is an estimate."
if { [info exists ::env(HANDOFF_LANE_VIEWS)] && $::env(HANDOFF_LANE_VIEWS) != "" } {
  puts $output "Lanes timed on: $::env(HANDOFF_LANE_VIEWS)/shg_lane_{slow,typical,fast}.lib"
}
puts $output ""
puts $output [format "%-34s %12s  %-64s  %s" file bytes sha256 contents]
foreach {file text} $files {
  set digest [lindex [exec sha256sum $out/$file] 0]
  puts $output [format "%-34s %12d  %-64s  %s" $file [file size $out/$file] $digest $text]
}
close $output
file rename -force $out/MANIFEST.part $out/MANIFEST
