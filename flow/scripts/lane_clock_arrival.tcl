# One corner a session, like the views, so the arrival is the slow corner's.
foreach library $::env(LANE_VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(LANE_VIEW_DB)
read_sdc $::env(LANE_VIEW_SDC)
read_spef $::env(LANE_VIEW_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# MEAN REGISTER ARRIVAL
# The top balances its registers against this, measured from the lane's
# clock pin with the lane's own parasitics and derates.
set sum 0.0
set count 0
foreach pin [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins] {
  set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
  incr count
}
if { $count == 0 } {
  utl::error FLW 991 "No register clock pin on core_clk."
}
set output [open $::env(LANE_CLOCK_FILE) w]
puts $output [format "%.1f" [expr { $sum / $count }]]
close $output
utl::info FLW 992 [format "Mean register clock arrival %.1f ps over %d registers." [expr { $sum / $count }] $count]
