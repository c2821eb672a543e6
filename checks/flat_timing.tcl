# Flat timing of the engine in one mode and corner

set check_name flat_timing
source [file join [file dirname [info script]] load_design.tcl]
puts "flat_timing: [file tail $::env(CHECK_SDC)] at the $::env(CHECK_CORNER) corner"

proc number {value what} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    check_fail "no $what ($value)"
  }
  return $value
}

# Take the worst slacks
set out [open $::env(CHECK_REPORT) w]
set setup [number [worst_slack -max] "setup slack"]
set hold [number [worst_slack -min] "hold slack"]
puts $out [format "setup_wns_ps %.4f" $setup]
puts $out [format "setup_tns_ps %.4f" [number [total_negative_slack -max] "setup total"]]
puts $out [format "hold_wns_ps %.4f" $hold]
puts $out [format "hold_tns_ps %.4f" [number [total_negative_slack -min] "hold total"]]
puts [format "flat_timing: worst setup %.1f ps, worst hold %.1f ps" $setup $hold]

# Take the worst slacks between registers, which leave the port budgets out
foreach {delay figure} {max setup min hold} {
  set path [lindex [find_timing_paths -path_delay $delay -from [all_registers] -to [all_registers -data_pins] \
    -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} {
    check_fail "no $figure path between registers"
  }
  set slack [number [get_property $path slack] "$figure slack between registers"]
  puts $out [format "${figure}_wns_registers_ps %.4f" $slack]
  puts [format "flat_timing: worst $figure between registers %.1f ps, to %s" $slack \
    [get_full_name [get_property $path endpoint]]]
}

# Name and show the worst paths
foreach {delay figure} {max setup min hold} {
  set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] 0]
  set ends [lmap end {startpoint endpoint} {get_full_name [get_property $path $end]}]
  puts $out "${figure}_worst_path [join $ends { }]"
  puts "flat_timing: worst $figure path from [join $ends { to }]"
  report_checks -path_delay $delay -sort_by_slack -group_path_count 1 -endpoint_path_count 1 -digits 1
}

# Measure the spread of the core clock's arrivals
# An arrival is taken midway between early and late, which takes the derates
# back out. A pin whose rise comes after its fall sits behind an odd number of
# inversions, where the edges would be mixed up, so it stops the check.
if {[info exists ::env(CHECK_SKEW_CLOCK)]} {
  set clock [get_clocks $::env(CHECK_SKEW_CLOCK)]
  set period [get_property $clock period]
  set memories [dict create]
  foreach cell [get_cells -hierarchical -filter "is_memory || is_macro"] {
    dict set memories [get_full_name $cell] 1
  }
  set latencies [dict create registers {} srams {}]
  set counts [dict create top 0 blocks 0]
  set faults {}
  foreach {edge offset} [list rise 0.0 fall [expr {$period / 2.0}]] {
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
      set name [get_full_name $pin]
      set early [get_property $pin arrival_min_$edge]
      set late [get_property $pin arrival_max_$edge]
      if {![string is double -strict $early] || ![string is double -strict $late]} {
        lappend faults "$name has no arrival"
        continue
      }
      set rise [get_property $pin arrival_min_rise]
      set fall [get_property $pin arrival_min_fall]
      if {[string is double -strict $rise] && [string is double -strict $fall] && $rise > $fall} {
        lappend faults "$name takes an inverted clock"
        continue
      }
      set latency [expr {($early + $late) / 2.0 - $offset}]
      set kind [expr {[dict exists $memories [get_full_name [get_property $pin instance]]] ? "srams" : "registers"}]
      dict lappend latencies $kind [list $latency $name]
      dict incr counts [expr {[string match u_slice*/* $name] ? "blocks" : "top"}]
    }
  }
  if {[llength $faults]} {
    check_fail "[llength $faults] clock pins cannot be measured, such as [lrange $faults 0 2]"
  }
  set registers [lsort -real -index 0 [dict get $latencies registers]]
  set all [lsort -real -index 0 [concat $registers [dict get $latencies srams]]]
  if {[llength $registers] == 0} {
    check_fail "no register on $::env(CHECK_SKEW_CLOCK)"
  }
  lassign [lindex $registers 0] register_low register_low_pin
  lassign [lindex $registers end] register_high register_high_pin
  lassign [lindex $all 0] low low_pin
  lassign [lindex $all end] high high_pin
  puts [format "flat_timing: %d register and %d SRAM clock pins on %s, %d in the top and %d in blocks" \
    [llength $registers] [llength [dict get $latencies srams]] $::env(CHECK_SKEW_CLOCK) \
    [dict get $counts top] [dict get $counts blocks]]
  puts [format "flat_timing: registers from %.1f ps (%s) to %.1f ps (%s), skew %.1f ps" \
    $register_low $register_low_pin $register_high $register_high_pin [expr {$register_high - $register_low}]]
  puts [format "flat_timing: with SRAMs from %.1f ps (%s) to %.1f ps (%s), skew %.1f ps" \
    $low $low_pin $high $high_pin [expr {$high - $low}]]
  puts $out [format "skew_registers_ps %.4f" [expr {$register_high - $register_low}]]
  puts $out [format "skew_with_srams_ps %.4f" [expr {$high - $low}]]
  puts $out [format "latency_min_ps %.4f" $low]
  puts $out [format "latency_max_ps %.4f" $high]
  puts $out "skew_pair $low_pin $high_pin"
  puts $out "register_pins [llength $registers]"
  puts $out "sram_pins [llength [dict get $latencies srams]]"
}
close $out
