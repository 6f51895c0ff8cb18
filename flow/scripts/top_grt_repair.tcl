# REPAIR ON GLOBAL ROUTES
# Sourced at the end of the top's global-route stage, after the clock
# balance. The tree stage repairs on placement estimates, and the routed
# top (run 33) then left 1,887 pins over the slew limit, setup at -203.6 ps
# on the west band's long routes to ports 6 and 7, and hold at -166.2 ps.
# Its ECO on the routed database repaired most of that (1,663 slew buffers,
# 106 hold buffers), but the changed nets then cost the detailed router a
# new first pass with 55,505 markers. Repaired here, the new cells are
# routed with everything else by the one detailed route, and the ECO keeps
# only what the extracted wires add.
#
# The repair reads the global routes' parasitics, and each net that it
# changes is routed again incrementally. With the changed nets estimated on
# Steiner trees instead, a trial on the lane's global routes read
# setup 22 ps worse once they were routed (Steiner trees gave those nets
# about half the wire capacitance of their global routes), and took no less
# time.
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Worst setup and hold (ps) and the pins over their slew limit, per corner.
proc grt_figures { label } {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    set setup [expr { [sta::worst_slack_scene $scene max] * 1e12 }]
    set hold [expr { [sta::worst_slack_scene $scene min] * 1e12 }]
    with_output_to_variable text [list report_check_types -max_slew -violators -scenes $corner]
    set over [regexp -all -line {VIOLATED} $text]
    utl::info FLW 1021 [format "Repair on global routes, %-7s %-5s setup %8.1f ps, hold %8.1f ps, %5d slew faults" \
      $label $corner $setup $hold $over]
  }
}

proc grt_cells { } {
  return [llength [[ord::get_db_block] getInsts]]
}

set start_cells [grt_cells]
set start_time [clock seconds]
# Netlist edits by odb (the clock balance and the register moves) leave
# their nets marked in the estimator, and the repair then stops at once
# (EST-0104, inconsistent parasitics state). Only an estimate on placement
# clears those marks, so one runs ahead of the estimate on global routes.
estimate_parasitics -placement
estimate_parasitics -global_routing
grt_figures before

# Each repair step is legalised and its nets routed again before the next,
# and setup is repaired once more after hold. In run 35 one legalisation
# after all three steps cost 156 ps of setup, 31 ps of hold and 162 slew
# faults, which no later step on the global routes saw. A repair cell that
# the resizer put in a channel between lanes moves up into the strip first,
# as the cells of placement and the tree do (top_channel_cells.tcl).
source $::env(SHG_FLOW_DIR)/scripts/top_channel_cells.tcl
proc grt_legalise { name } {
  global_route -start_incremental
  set moved [top_move_channel_cells [ord::get_db_block]]
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_$name.rpt
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  utl::info FLW 1024 "Repair step $name legalised; $moved cells moved from the channels into the strip."
}

repair_design -slew_margin $::env(SHG_GRT_SLEW_MARGIN) -cap_margin $::env(SHG_GRT_CAP_MARGIN) -verbose
grt_legalise design
set design_cells [grt_cells]
grt_figures design

# The tree stage's hold repair worked on placement estimates. Its buffers on
# paths that now miss setup come out where hold keeps its margin without
# them (hold_trim.tcl), before setup and hold are repaired on the global
# routes. The bypassed nets are routed again incrementally. On a copy of
# run 36's routed top, the same bypass took setup at SS from -192.4 to
# -75.4 ps with hold unchanged.
source $::env(SHG_FLOW_DIR)/scripts/hold_trim.tcl
global_route -start_incremental
set trimmed [hold_trim_run $block $::env(SHG_GRT_TRIM_DELAYS) $::env(SHG_GRT_SETUP_MARGIN) \
  $::env(SHG_GRT_HOLD_MARGIN)]
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_trim.rpt
estimate_parasitics -placement
estimate_parasitics -global_routing
set trim_cells [grt_cells]
grt_figures trim
repair_timing -setup -setup_margin $::env(SHG_GRT_SETUP_MARGIN) -verbose
grt_legalise setup
set setup_cells [grt_cells]
grt_figures setup
# Hold repair stops with an error once it has added its share of buffers
# (RSZ-0060); what it added stays, and the ECO takes the rest.
if { [catch { repair_timing -hold -setup_margin $::env(SHG_GRT_SETUP_MARGIN) \
  -hold_margin $::env(SHG_GRT_HOLD_MARGIN) -max_buffer_percent 20 -verbose } message] } {
  if { ![string match *RSZ-0060* $message] } {
    error $message
  }
  utl::warn FLW 1023 "Hold repair on global routes stopped at its buffer limit: $message"
}
grt_legalise hold
set hold_cells [grt_cells]
grt_figures hold
repair_timing -setup -setup_margin $::env(SHG_GRT_SETUP_MARGIN) -verbose
grt_legalise final
grt_figures routed
utl::info FLW 1022 [format "Repair on global routes: %d cells added (design %d, hold buffers out %d, setup %d, hold %d, setup again %d) in %d s." \
  [expr { [grt_cells] - $start_cells }] [expr { $design_cells - $start_cells }] $trimmed \
  [expr { $setup_cells - $trim_cells }] [expr { $hold_cells - $setup_cells }] \
  [expr { [grt_cells] - $hold_cells }] [expr { [clock seconds] - $start_time }]]
