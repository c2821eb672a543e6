# Congestion picture from a stage DEF and the global route's report

set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Drop the supply wires and pins, which would cover the markers
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    $net destroySWires
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}

# Hide the placement blockages, which would hide the cells
gui::set_display_controls "Blockages/*" visible false

# Mark each gcell edge that the router reported over capacity
set markers [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] congestion $::env(CONGESTION_REPORT)]
puts "congestion picture: [$markers getMarkerCount] overflowing gcell edges"
gui::select_marker_category $markers

# Draw the whole die
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -width 2400 $::env(PICTURE_FILE)
if {![file exists $::env(PICTURE_FILE)]} {
  puts "congestion picture: no image was written"
  exit 1
}
exit
