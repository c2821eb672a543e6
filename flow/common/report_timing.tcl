# Placed timing at the slow corner

source $::env(SCRIPTS_DIR)/util.tcl

# Load the slow corner alone
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)

# Time the function mode, with scan_en held low
unset -nocomplain ::env(SCAN_EN_FREE)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir [file dirname $::env(TIMING_REPORT)]
set out [open $::env(TIMING_REPORT) w]

# Summary figures
puts $out [format "wns %.1f ps" [worst_slack -max]]
puts $out [format "tns %.1f ps" [total_negative_slack -max]]
puts $out [format "hold wns %.1f ps (ideal clocks, before hold repair)" [worst_slack -min]]

# Count cells by kind and threshold voltage
set counts [dict create R 0 L 0 SL 0]
set cells 0
set flops 0
set scan 0
set gates 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  incr cells
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
    dict incr counts $vt
  }
  if {[regexp {^(DFF|SDF)} $name]} {
    incr flops
  }
  if {[regexp {^SDF} $name]} {
    incr scan
  }
  if {[regexp {^ICG} $name]} {
    incr gates
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
puts $out [format "cells %d (RVT %d, LVT %d, SLVT %d = %.1f%%), flops %d (%d scan), clock gates %d" \
  $cells [dict get $counts R] [dict get $counts L] [dict get $counts SL] \
  [expr {100.0 * [dict get $counts SL] / max($cells, 1)}] $flops $scan $gates]
puts $out [format "area cells %.1f um2, macros %.1f um2, core %.1f um2, utilization %.1f%%" \
  $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $out

# Worst paths, each endpoint once
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1 >> $::env(TIMING_REPORT)
report_checks -path_delay max -group_path_count 100 -format end >> $::env(TIMING_REPORT)
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(TIMING_REPORT)
