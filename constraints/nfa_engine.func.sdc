# Engine constraints, functional mode

# Clocks
# A constraint file read ahead of this one can set core_period, in ps, to retime the core.
if {![info exists ::core_period]} {
  set ::core_period 694
}
create_clock -name clk -period $::core_period [get_ports clk]
create_clock -name hclk -period 1250 [get_ports hclk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Mode
# Hold scan_en low for functional timing. The layout flow sets SCAN_EN_FREE instead, so that its repair also meets hold on the shift paths.
if {![info exists ::env(SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Port groups
set ingress_inputs [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tuser[*] s_axis_tvalid}]
set ingress_outputs [get_ports s_axis_tready]
set match_inputs [get_ports m_axis_tready]
set match_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid}]
set ahb_inputs [get_ports {ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_burst[*] ahb_prot[*] ahb_wdata[*] ahb_ready}]
set ahb_outputs [get_ports {ahb_readyout ahb_rdata[*] ahb_resp}]
set core_chains {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend core_chains $chain
}
set core_scan_inputs [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set fabric_scan_inputs [get_ports {scan_in[35]}]
set core_scan_outputs [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set fabric_scan_outputs [get_ports {scan_out[35]}]

# Drivers
# Timing views are written with timing_views set, so that no driver delay goes into their arcs.
if {![info exists ::timing_views] || !$::timing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Loads
set_load 4 [all_outputs]
set_load 10 $ahb_outputs

# Port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Ingress
set_input_delay {*}$core -max 300 $ingress_inputs
set_input_delay {*}$core -min 0 $ingress_inputs
set_output_delay {*}$core -max 270 $ingress_outputs
set_output_delay {*}$core -min 0 $ingress_outputs

# Match events
set_output_delay {*}$core -max 270 $match_outputs
set_output_delay {*}$core -min 0 $match_outputs
set_input_delay {*}$core -max 300 $match_inputs
set_input_delay {*}$core -min 0 $match_inputs

# AHB-Lite
set_input_delay {*}$fabric -max 600 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 600 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Scan
# Scan ports carry no functional data, so their inputs get a token budget here
set_input_delay {*}$core -max 50 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_input_delay {*}$fabric -max 50 $fabric_scan_inputs
set_input_delay {*}$fabric -min 0 $fabric_scan_inputs

# The scan outputs only need to settle within the cycle in this mode, and the shift mode times them against the tester, so they get a token output delay of 20 ps.
set_output_delay {*}$core -max 20 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_output_delay {*}$fabric -max 20 $fabric_scan_outputs
set_output_delay {*}$fabric -min 0 $fabric_scan_outputs

# Resets
# hresetn is released synchronously after a rising edge of hclk, as AHB-Lite requires, and the slave takes it as a synchronous reset, so it gets the bus's input budget.
set_input_delay {*}$fabric -max 600 [get_ports hresetn]
set_input_delay {*}$fabric -min 0 [get_ports hresetn]
# rst_n is asynchronous and reaches only reset synchronizers of the core domain, which clear at once and release on clk, so it is bounded by one core period and has no hold check.
set_max_delay $::core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Clock crossings
# clk and hclk are asynchronous, and every path between them ends in a synchronizer or in data that a synchronized request or acknowledge qualifies, so each direction is bounded by one core period with no hold check.
set_max_delay $::core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay $::core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
