# PARASITICS PER CORNER
# The final report reads the SPEF once. Read for each corner, fast-corner
# hold matches sign-off.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# TIMING
set report $::env(REPORTS_DIR)/6_timing.rpt
report_clock_latency -clocks core_clk -scenes slow > $report
report_clock_latency -clocks core_clk -scenes fast >> $report
foreach corner $::env(CORNERS) {
  foreach side {max min} {
    report_checks -path_delay $side -scenes $corner -format end -group_path_count 10 >> $report
    report_checks -path_delay $side -scenes $corner -fields {slew capacitance fanout} >> $report
  }
}
report_tns >> $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
