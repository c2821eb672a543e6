# Placed slice with four planted floorplan and scan faults

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Match names with or without the brackets of an instance array
proc find_macro {block pattern} {
  foreach inst [$block getInsts] {
    set name [string map {\\ "" \[ "" \] ""} [$inst getName]]
    if {[[$inst getMaster] isBlock] && [string match $pattern $name]} {
      return $inst
    }
  }
  error "no macro $pattern"
}

# Turn a B reach mask to R0, which faces its read pins away from the vector band
set macro [find_macro $block *u_reach_b_g3.*]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setPlacementStatus FIRM
puts "fault: [$macro getName] turned to R0"

# Slide an A reach mask 6 um west into its neighbour's channel
set macro [find_macro $block *u_reach_a_g2.*]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation [expr {$x - 6 * $dbu}] $y
$macro setPlacementStatus FIRM
puts "fault: [$macro getName] moved 6 um west"

# Move pair_valid to the west end of the south edge
set bterm [$block findBTerm pair_valid]
set shape [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set layer [$shape getTechLayer]
set width [expr {[$shape xMax] - [$shape xMin]}]
set height [expr {[$shape yMax] - [$shape yMin]}]
foreach pin [$bterm getBPins] {
  odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer [expr {5 * $dbu}] 0 [expr {5 * $dbu + $width}] $height
$pin setPlacementStatus PLACED
puts "fault: pair_valid moved to x = 5 um"

# Cut scan chain 3 in the middle
set net [[$block findBTerm {scan_out[3]}] getNet]
set flops 0
while {$flops < 100} {
  set inst [[$net getFirstOutput] getInst]
  if {![string match SDF* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm A] getNet]
    continue
  }
  incr flops
  if {$flops < 100} {
    set net [[$inst findITerm SI] getNet]
  }
}
[$inst findITerm SI] disconnect
puts "fault: scan chain 3 cut at [$inst getName]"

write_db $::env(BAD_ODB)
