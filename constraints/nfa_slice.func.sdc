# Pattern slice, function mode

# Core clock
# A constraint file read ahead of this one can set core_period, in ps, to retime the core.
if {![info exists ::core_period]} {
  set ::core_period 694
}
create_clock -name clk -period $::core_period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so they get twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Hold scan_en low for function timing. The layout flow sets SCAN_EN_FREE
# instead, so that its repair also meets hold on the shift paths. scan_en then
# gets no budget, since it is static in function and its tree is timed in shift.
if {![info exists ::env(SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
  set scan_enable [get_ports scan_en]
} else {
  set scan_enable {}
}

# Port groups
set pair_inputs [get_ports {pair_valid pair_first pair_start pair_count[*] pair_byte0[*] pair_byte1[*]
  pair_delta[*] pair_flow[*] pair_offset[*] next_valid next_flow[*]}]
set pair_outputs [get_ports pair_credit]
set config_inputs [get_ports {cfg_valid cfg_addr[*] cfg_wdata[*] cfg_clear}]
set event_inputs [get_ports event_credit]
set event_outputs [get_ports {event_next event_valid event_flow[*] event_position[*] event_offset[*]}]
set control_inputs [get_ports {reset wake}]
set control_outputs [get_ports busy]
set scan_inputs [concat $scan_enable [get_ports {scan_in[*]}]]
set scan_outputs [get_ports {scan_out[*]}]

# Drivers and loads
# Timing views are written with timing_views set, so that no driver delay goes into their arcs.
if {![info exists ::timing_views] || !$::timing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Spine interface
# Every port is registered on both sides. At the base revision's 694 ps the
# spine's side takes 400 ps each way, which leaves the slice 274 ps after 20 ps
# of uncertainty. At a shorter period the spine's side is what the routed top
# takes, found at 666 ps as the port delay at which the slice's own check of a
# pin gives the slack that the top sees there on the slice's views. The latest
# input needs 359 ps (pair_byte1[5] of u_slice3), the latest output 348 ps
# (scan_out[2] of u_slice2), and the event outputs 428 ps (event_valid of
# u_slice0), because they cross the spine to the merge unit at its east end.
# Each is rounded up to 5 ps, and the slice keeps the rest of the period.
if {$::core_period < 694} {
  set spine_inputs 360
  set spine_outputs 350
  set spine_events 430
} else {
  set spine_inputs 400
  set spine_outputs 400
  set spine_events 400
}
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
foreach inputs [list $pair_inputs $config_inputs $event_inputs $control_inputs $scan_inputs] {
  set_input_delay {*}$outside -max $spine_inputs $inputs
  set_input_delay {*}$outside -min 0 $inputs
}
foreach {outputs budget} [list $pair_outputs $spine_outputs $event_outputs $spine_events \
  $control_outputs $spine_outputs $scan_outputs $spine_outputs] {
  set_output_delay {*}$outside -max $budget $outputs
  set_output_delay {*}$outside -min 0 $outputs
}
