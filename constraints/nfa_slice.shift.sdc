# Pattern slice, scan shift mode

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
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

# Hold scan_en high for shifting, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# Port groups
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set spine_inputs [delete_from_list [all_inputs] [concat [get_ports clk] $scan_inputs]]
set spine_outputs [delete_from_list [all_outputs] $scan_outputs]

# Drivers and loads
# Timing views are written with timing_views set, so that no driver delay goes into their arcs.
if {![info exists ::timing_views] || !$::timing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Scan and spine ports, 2 ns each way
set shift_side 2000
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
foreach inputs [list $scan_inputs $spine_inputs] {
  set_input_delay {*}$outside -max $shift_side $inputs
  set_input_delay {*}$outside -min 0 $inputs
}
foreach outputs [list $scan_outputs $spine_outputs] {
  set_output_delay {*}$outside -max $shift_side $outputs
  set_output_delay {*}$outside -min 0 $outputs
}
