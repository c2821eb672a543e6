# Standard-cell power of a level under one activity

set check_name level_power
source [file join [file dirname [info script]] load_design.tcl]
puts "level_power: $::env(CHECK_TOP) under $::env(CHECK_SAIF)"

# Take the ports from the file
read_saif -scope $::env(CHECK_SCOPE) $::env(CHECK_SAIF)

# Take the registers from the RTL names that the netlist keeps
# Synthesis appends the register's kind to its RTL name (u_gate.enable$_DFF_P_), and a flop
# with QN alone holds the complement, so its high time is the RTL signal's low time.
source $::env(CHECK_ACTIVITY)
set clock $::env(CHECK_CLOCK)
proc annotate {pin toggles high} {
  global activity_cycles clock
  set_power_activity -pins $pin -activity [expr {$toggles / $activity_cycles}] -duty $high -clock $clock
}
set registers 0
set annotated 0
set register_names {}
foreach cell [all_registers -cells -edge_triggered] {
  if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
    continue
  }
  incr registers
  set name [string map {\\ ""} [get_full_name $cell]]
  dict set register_names $name 1
  regsub {\$_[A-Z0-9_]*$} $name {} base
  if {![info exists activity($base)]} {
    continue
  }
  lassign $activity($base) toggles high
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    annotate $pin $toggles [expr {[get_property $pin name] eq "QN" ? 1.0 - $high : $high}]
  }
  incr annotated
}

# Take the outputs of cells and macros that the RTL instantiates, such as clock gates
set scopes [dict create]
foreach name [array names activity] {
  dict set scopes [join [lrange [split $name .] 0 end-1] .] 1
}
set instantiated 0
foreach cell [get_cells *] {
  set name [string map {\\ ""} [get_full_name $cell]]
  if {![dict exists $scopes $name] || [dict exists $register_names $name]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set key $name.[string map {\\ ""} [get_property $pin name]]
    if {[info exists activity($key)]} {
      annotate $pin {*}$activity($key)
      incr instantiated
    }
  }
}
if {$registers == 0} {
  check_fail "no registers in $::env(CHECK_TOP)"
}
set coverage [expr {100.0 * $annotated / $registers}]
puts [format "level_power: %d of %d registers annotated (%.1f%%), %d outputs of instantiated cells" \
  $annotated $registers $coverage $instantiated]
if {$coverage < $::env(CHECK_MIN_COVERAGE)} {
  check_fail "the activity names too few registers, at least $::env(CHECK_MIN_COVERAGE)% needed"
}

# Sum the standard-cell groups
# Macros hold the SRAMs, and at the top also the hardened slices.
with_output_to_variable text {report_power -digits 4}
puts $text
set groups [dict create]
foreach line [split $text \n] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
    dict set groups $group $total
  }
}
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![dict exists $groups $group]} {
    check_fail "no $group line in the power report"
  }
}
set cells_mw [expr {1e3 * ([dict get $groups Sequential] + [dict get $groups Combinational] + [dict get $groups Clock])}]
puts [format "level_power: standard cells %.3f mW, macros %.3f mW, total %.3f mW" \
  $cells_mw [expr {1e3 * [dict get $groups Macro]}] [expr {1e3 * [dict get $groups Total]}]]
set out [open $::env(CHECK_REPORT) w]
puts $out [format "cell_power_mw %.6f" $cells_mw]
puts $out [format "register_coverage_pct %.2f" $coverage]
foreach group {Sequential Combinational Clock Macro} {
  puts $out [format "[string tolower $group]_mw %.6f" [expr {1e3 * [dict get $groups $group]}]]
}
close $out
