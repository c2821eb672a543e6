# Slice macro stripes

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [$site getHeight]

# Find each group's macros by instance name
proc group_macro {block role group} {
  set found {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    if {[regexp "(^|\[./\])u_${role}_g\\\\?\\\[?${group}\\\\?\\\]?(\[./\]|$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "Expected one macro u_${role}_g${group}, found [llength $found]"
  }
  return [lindex $found 0]
}

# Keep the SRAM pins on the M4 tracks
# A macro stands on a row boundary, and its first pin must sit on an M4 track in
# the orientation that it takes.
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
lassign [$m4_grid getGridPatternY 0] track_origin track_count track_step
proc pin_on_track {master orient y} {
  upvar track_origin origin track_step step
  set box [lindex [[lindex [[$master findMTerm {rd_out[0]}] getMPins] 0] getGeometry] 0]
  set center [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$orient eq "MX"} {
    set center [expr {[$master getHeight] - $center}]
  }
  expr {($y + $center - $origin) % $step == 0}
}
proc row_on_track {master orient y direction} {
  upvar row_height row core_ly ly
  set y [expr {$ly + (($y - $ly) / $row) * $row}]
  while {![uplevel [list pin_on_track $master $orient $y]]} {
    incr y [expr {$direction * $row}]
  }
  return $y
}

# Rows from the spine-facing (south) edge inward
set sample [group_macro $block reach_b 0]
set master [$sample getMaster]
set macro_width [$master getWidth]
set macro_height [$master getHeight]
set b_y [row_on_track $master MX $core_ly 1]
set bands [expr {[row_on_track $master R0 [expr {$core_uy - $macro_height}] -1] - $b_y - 2 * $macro_height}]
set a_y [row_on_track $master R0 [expr {$b_y + $macro_height + round($::env(VECTOR_BAND_SHARE) * $bands)}] 1]
set context_y [row_on_track $master R0 [expr {$core_uy - $macro_height}] -1]
if {$a_y + $macro_height > $context_y} {
  utl::error FLW 902 "The core is too low for three macro rows"
}

# Count the stripes, one for each group
set stripes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {(^|[./])u_reach_b_g} [$inst getName]]} {
    incr stripes
  }
}

# Widen every channel by whole sites where the core is wider than its stripes
# Fewer stripes carry the same buses between the bands, so each channel takes a
# share of the spare width. The stripe pitch is no multiple of the site, so
# macros stand on the manufacturing grid only.
set site_width [$site getWidth]
set stripe_width [expr {round($::env(MACRO_STRIPE_WIDTH) * $dbu)}]
set spare [expr {max(0, ($core_ux - $core_lx - $stripes * $stripe_width) / $stripes / $site_width) * $site_width}]
set stripe_width [expr {$stripe_width + $spare}]
set channel [expr {$stripe_width - $macro_width}]
puts [format "Stripes: %d of %.3f um, with channels of %.3f um" $stripes \
  [expr {double($stripe_width) / $dbu}] [expr {double($channel) / $dbu}]]

# Place each stripe's macros behind its channel on the pin side
for {set group 0} {$group < $stripes} {incr group} {
  set x [expr {$core_lx + $group * $stripe_width + $channel}]
  if {$x + $macro_width > $core_ux} {
    utl::error FLW 903 "Stripe $group does not fit in the core"
  }
  foreach {role y orient} [list reach_b $b_y MX reach_a $a_y R0 context $context_y R0] {
    set inst [group_macro $block $role $group]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts [format "Macro %-40s %s at %8.3f %8.3f" [$inst getName] $orient \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}

puts [format "Bands: vector %.3f um high, context %.3f um high" \
  [expr {double($a_y - $b_y - $macro_height) / $dbu}] \
  [expr {double($context_y - $a_y - $macro_height) / $dbu}]]

# Keep cells out of the A row's channels
# Each A macro's 256 read pins leave its west edge into the channel, and the
# buses between the two bands pass there too, so the global placer leaves the
# channel's tracks to the wires. Repair may still use them, since the blockage
# is soft.
set row_halo [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
for {set group 0} {$group < $stripes} {incr group} {
  set x [expr {$core_lx + $group * $stripe_width}]
  set blockage [odb::dbBlockage_create $block $x [expr {$a_y - $row_halo}] \
    [expr {$x + $channel}] [expr {$a_y + $macro_height + $row_halo}]]
  $blockage setSoft
}
puts "Channels: soft placement blockages in the $stripes channels of the A row"
