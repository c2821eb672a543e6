# Engine constraints, scan shift mode

# Clocks
# The function mode's core period bounds the resets and crossings below, and a
# constraint file read ahead of this one can set it, in ps.
if {![info exists ::core_period]} {
  set ::core_period 694
}
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Mode
# Hold scan_en high, since every flop shifts and every clock gate is open in this mode.
set_case_analysis 1 [get_ports scan_en]

# Port groups
set core_chains {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend core_chains $chain
}
set core_inputs [get_ports [concat {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tuser[*] s_axis_tvalid m_axis_tready} \
  [lmap chain $core_chains {format {scan_in[%d]} $chain}]]]
set core_outputs [get_ports [concat {s_axis_tready m_axis_tdata[*] m_axis_tvalid} \
  [lmap chain $core_chains {format {scan_out[%d]} $chain}]]]
set fabric_inputs [get_ports {hresetn ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_burst[*] ahb_prot[*] ahb_wdata[*] ahb_ready scan_in[35]}]
set fabric_outputs [get_ports {ahb_readyout ahb_rdata[*] ahb_resp scan_out[35]}]

# Drivers
# Timing views are written with timing_views set, so that no driver delay goes into their arcs.
if {![info exists ::timing_views] || !$::timing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Loads
set_load 4 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Core ports and chains
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Fabric ports and chain
set_input_delay {*}$fabric -max 2000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 2000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# Resets
# hresetn is released synchronously to hclk, as AHB-Lite requires, so it is a fabric input above.
# rst_n is asynchronous and reaches only reset synchronizers of the core domain, which clear at once and release on clk, so it is bounded by one core period and has no hold check.
set_max_delay $::core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Clock crossings
# No chain mixes clocks, and the functional crossings stay asynchronous while shifting, so each direction keeps the functional bound of one core period with no hold check.
set_max_delay $::core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay $::core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
