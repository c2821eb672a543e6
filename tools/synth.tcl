# Synthesis of one level

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out

# Read the slow corner, RVT first so that it sets the units and the default cells
foreach vt $::env(SYNTH_VT) {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] {
      read_liberty $lib
    }
  }
}

# Read the macros last, since their Liberty is in ns
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

# Keep cells that layout can't use or scan can't swap out of the netlist
# DFFHQx4 and DFFLQx4 have no scan twin, and the SDF cells are added by scan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}

# Keep registers as the RTL names them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Gate enabled registers with the kit's clock gate
# SYNTH_UNGATED names registers whose enable arrives late from a port, and
# whose gate's early clock would leave it too little time; they keep their
# multiplexers.
set ungated [expr {[info exists ::env(SYNTH_UNGATED)] ? $::env(SYNTH_UNGATED) : {}}]
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8 {*}[expr {[llength $ungated] ? [list -except $ungated] : {}}]

# Leave the clock tree's depth out of the port paths
# Port delays count from the mean clock arrival at the registers, not from the clock pin.
set_layout_estimate -figures {latency 0}

set_thread_count $::env(NUM_CORES)

# Read the design
set blackboxes {}
foreach box [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : {}}] {
  lappend blackboxes -blackbox $box
}
set defines {}
foreach define [expr {[info exists ::env(SYNTH_DEFINES)] ? $::env(SYNTH_DEFINES) : {}}] {
  lappend defines -define $define
}
read_rtl -top $top {*}$blackboxes {*}$defines {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build with stages and hints for the equivalence checker
file delete -force $out/stages $out/hints
synthesize -stages $out/stages
write_hints $out/hints
write_netlist $out/synth.v
write_reference $out/reference.v
write_register_record $out/registers.tsv

# Write reports
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt

# Count cells by threshold voltage
set counts [dict create R 0 L 0 SL 0 macro 0]
set total 0
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
    dict incr counts $vt
  } else {
    dict incr counts macro
  }
  incr total
}
set report [open $out/vt.txt w]
puts $report "cells $total"
dict for {vt count} $counts {
  puts $report "$vt $count"
}
close $report
puts [format "Synthesis: %d cells, %d RVT, %d LVT, %d SLVT, %d macros" $total \
  [dict get $counts R] [dict get $counts L] [dict get $counts SL] [dict get $counts macro]]

# Fail when SLVT goes over the leakage budget of 32% of instances
set slvt_share [expr {$total ? 100.0 * [dict get $counts SL] / $total : 0.0}]
if {$slvt_share > 32.0} {
  puts "ERROR: SLVT is [format %.1f $slvt_share]% of instances, over 32%"
  exit 1
}
