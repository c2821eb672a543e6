# SLVT share of a level

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
puts "slvt_share: [$block getName] from $::env(CHECK_ODB)"

# Sort the instances
# Taps, fill and decap cells carry no logic, and macros and hardened blocks are no standard cells.
set kinds [dict create counted 0 slvt 0 taps 0 fill 0 decap 0 macros 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr kinds macros
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    dict incr kinds taps
  } elseif {[string match DECAP* $name]} {
    dict incr kinds decap
  } elseif {[$master getType] eq "CORE_SPACER" || [string match FILL* $name]} {
    dict incr kinds fill
  } else {
    dict incr kinds counted
    if {[string match *_SL $name]} {
      dict incr kinds slvt
    }
  }
}

# Write the share
set counted [dict get $kinds counted]
if {$counted == 0} {
  puts "slvt_share: no standard cells in $::env(CHECK_ODB)"
  exit 1
}
set share [expr {100.0 * [dict get $kinds slvt] / $counted}]
puts [format "slvt_share: %d SLVT of %d standard cells, %.2f%%" [dict get $kinds slvt] $counted $share]
puts [format "slvt_share: left out %d taps, %d fill, %d decap and %d macros or blocks" \
  [dict get $kinds taps] [dict get $kinds fill] [dict get $kinds decap] [dict get $kinds macros]]
set out [open $::env(CHECK_REPORT) w]
puts $out [format "slvt_share %.4f" $share]
puts $out "standard_cells $counted"
puts $out "slvt_cells [dict get $kinds slvt]"
close $out
