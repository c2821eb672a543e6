# Slice pins on the spine-facing edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_lx [expr {[$die xMin] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_ly [expr {[$die yMin] / double($dbu)}]
set third [expr {($die_ux - $die_lx) / 3.0}]

# Put the clock pin at the centre of the south edge
place_pin -pin_name clk -layer M5 -location [list [expr {$die_lx + 1.5 * $third}] $die_ly] \
  -force_to_die_boundary

# Keep every other signal pin in the middle third
# A micron is kept from each end, so that no pin shape reaches past the third.
set names {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] eq "clk"} {
    continue
  }
  lappend names [$bterm getName]
}
set region [format "bottom:%.3f-%.3f" [expr {$die_lx + $third + 1.0}] [expr {$die_lx + 2.0 * $third - 1.0}]]
puts "Pins: [llength $names] signal pins on $region, clk at the centre"
set_io_pin_constraint -pin_names $names -region $region
