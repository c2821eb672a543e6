# Utilization of the final outline

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "slice_utilization: [$block getName] from $::env(CHECK_ODB)"

proc area_of {master} {
  global dbu
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Sum the areas of the layout
# Fill and decap cells only take up free rows, so the placed cells leave them out.
set areas [dict create cells 0.0 taps 0.0 macros 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict set areas macros [expr {[dict get $areas macros] + [area_of $master]}]
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    dict set areas taps [expr {[dict get $areas taps] + [area_of $master]}]
  } elseif {[$master getType] ne "CORE_SPACER" && ![regexp {^(FILL|DECAP)} $name]} {
    dict set areas cells [expr {[dict get $areas cells] + [area_of $master]}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# Read the synthesized cell area from the outline record
set handle [open $::env(CHECK_OUTLINE)]
set record [read $handle]
close $handle
if {![regexp {"cell_area_um2": *([0-9.]+)} $record -> synthesized]} {
  puts "slice_utilization: no cell_area_um2 in $::env(CHECK_OUTLINE)"
  exit 1
}

# Report both utilizations on the final core
set fixed [expr {[dict get $areas taps] + [dict get $areas macros]}]
set outline [expr {100.0 * ($synthesized + $fixed) / $core_area}]
set placed [expr {100.0 * ([dict get $areas cells] + $fixed) / $core_area}]
puts [format "slice_utilization: core %.3f x %.3f um, %.1f um2" [expr {[$core dx] / double($dbu)}] \
  [expr {[$core dy] / double($dbu)}] $core_area]
puts [format "slice_utilization: macros %.1f um2, taps %.1f um2, synthesized cells %.1f um2, placed cells %.1f um2" \
  [dict get $areas macros] [dict get $areas taps] $synthesized [dict get $areas cells]]
puts [format "slice_utilization: synthesized cells on the final outline %.2f%%, placed %.2f%%" $outline $placed]
set out [open $::env(CHECK_REPORT) w]
puts $out [format "outline_utilization %.4f" $outline]
puts $out [format "placed_utilization %.4f" $placed]
puts $out [format "core_area_um2 %.3f" $core_area]
puts $out [format "synthesized_cell_area_um2 %.3f" $synthesized]
puts $out [format "placed_cell_area_um2 %.3f" [dict get $areas cells]]
puts $out [format "tap_area_um2 %.3f" [dict get $areas taps]]
puts $out [format "macro_area_um2 %.3f" [dict get $areas macros]]
close $out
