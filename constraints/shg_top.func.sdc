# CLOCKS
set core_period 909.0
set fabric_period 2500.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fab_clk -period $fabric_period [get_ports fab_clk]
set_clock_uncertainty -setup 27.3 [get_clocks core_clk]
set_clock_uncertainty -hold 8.0 [get_clocks core_clk]
set_clock_uncertainty -setup 75.0 [get_clocks fab_clk]
set_clock_uncertainty -hold 8.0 [get_clocks fab_clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST CONTROL
# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# The reset bypass for scan is off in functional operation.
set_case_analysis 0 [get_ports test_mode]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fab_clk]

# Processor ports
set processor_budget [expr {0.4 * $core_period}]
set_input_delay {*}$core_outside -max $processor_budget [get_ports -filter "direction == input" sp*]
set_input_delay {*}$core_outside -min 0.0 [get_ports -filter "direction == input" sp*]
set_output_delay {*}$core_outside -max $processor_budget [get_ports -filter "direction == output" sp*]
set_output_delay {*}$core_outside -min 0.0 [get_ports -filter "direction == output" sp*]

# DMA streams
set dma_budget [expr {0.5 * $core_period}]
set_input_delay {*}$core_outside -max $dma_budget [get_ports -filter "direction == input" dma_*]
set_input_delay {*}$core_outside -min 0.0 [get_ports -filter "direction == input" dma_*]
set_output_delay {*}$core_outside -max $dma_budget [get_ports -filter "direction == output" dma_*]
set_output_delay {*}$core_outside -min 0.0 [get_ports -filter "direction == output" dma_*]

# AHB-Lite slave and fabric reset
set bus_budget [expr {0.5 * $fabric_period}]
set bus_inputs [get_ports -filter "direction == input" {ahb_h* fab_rst_n}]
set_input_delay {*}$fabric_outside -max $bus_budget $bus_inputs
set_input_delay {*}$fabric_outside -min 0.0 $bus_inputs
set_output_delay {*}$fabric_outside -max $bus_budget [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}]

# Scan chains
# Chains 0 to 35 shift on core_clk and chain 36 on fab_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set fabric_scan_budget [expr {0.4 * $fabric_period}]
set_input_delay {*}$core_outside -max $processor_budget [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max $processor_budget [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0.0 [get_ports $core_scan_out]
set_input_delay {*}$fabric_outside -max $fabric_scan_budget [get_ports {scan_in[36]}]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports {scan_in[36]}]
set_output_delay {*}$fabric_outside -max $fabric_scan_budget [get_ports {scan_out[36]}]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports {scan_out[36]}]

# CORE RESET
# The reset asserts through the synchronizer's clear into the registers that
# sample it, the reset tree's root and the DMA's port gate, which must see it
# at the next edge, so it is bounded to one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
# Release is resolved by the two synchronizer stages, so removal is not checked.
set_false_path -hold -from [get_ports core_rst_n]

# CLOCK DOMAIN CROSSINGS
# Every path between core_clk and fab_clk ends at a synchronizer's first
# stage or at a held copy whose capture follows a synchronized request.
# Each is bounded to one core period without clock latency, which keeps the
# request latency within the cycle counts of the register file and leaves the
# held data settled more than one fabric period before its request is seen.
set core_synchronizers [get_cells {u_cfg_core/u_req_sync/meta_q* u_cfg_core/u_seen_sync/meta_q* u_cfg_core/u_sts_ack_sync/meta_q*}]
set applied_config [get_cells {u_cfg_core/lane_enable* u_cfg_core/lane_height* u_cfg_core/lane_fill* u_cfg_core/route_request*}]
set fabric_synchronizers [get_cells {u_cfg_fab/u_ack_sync/meta_q* u_cfg_fab/u_ready_sync/meta_q* u_cfg_fab/u_sts_req_sync/meta_q*}]
set fabric_status [get_cells {u_cfg_fab/route_pending* u_cfg_fab/lane_idle* u_cfg_fab/lane_error* u_cfg_fab/lane_sheets*}]

# Request, reset-seen and status acknowledge levels into core_clk synchronizers.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks fab_clk] -to $core_synchronizers
# Synchronizer first stages have no meaningful hold check.
set_false_path -hold -from [get_clocks fab_clk] -to $core_synchronizers

# Held configuration copy, stable while the synchronized request captures it.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks fab_clk] -to $applied_config
# The held copy does not change around its capture edge.
set_false_path -hold -from [get_clocks fab_clk] -to $applied_config

# Acknowledge, core-ready and status request levels into fab_clk synchronizers.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to $fabric_synchronizers
# Synchronizer first stages have no meaningful hold check.
set_false_path -hold -from [get_clocks core_clk] -to $fabric_synchronizers

# Held status copy, stable while the synchronized request captures it.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to $fabric_status
# The held copy does not change around its capture edge.
set_false_path -hold -from [get_clocks core_clk] -to $fabric_status
