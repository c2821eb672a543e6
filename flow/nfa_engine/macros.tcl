# Engine macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

# Return the instances of a master whose names match a pattern, sorted by name
proc macros_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc snap {value origin pitch} {
  expr {$origin + round(($value - $origin) / $pitch) * $pitch}
}

# Place a macro, which place_macro aligns to the routing tracks, and return its box in microns
proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  set placed [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
  utl::report "Placed [$inst getName] ([[$inst getMaster] getName]) at [format {%.3f %.3f} {*}[lrange $placed 0 1]] $orientation"
  return $placed
}

# Slices
# The north pair stands in R0 and the south pair in MX, so that every slice's pins face the spine. The channels aim one M5 track under their width, since track alignment moves each slice by up to half a track.
set slice_channel [expr {$::env(SLICE_CHANNEL) - 0.048}]
set slices {}
foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
  set found [macros_of nfa_slice "*$name"]
  if {[llength $found] != 1} {
    utl::error FLW 941 "Expected one nfa_slice named $name, found [llength $found]"
  }
  lappend slices [lindex $found 0]
}
lassign [size_of [lindex $slices 0]] slice_width slice_height
set centre_x [expr {($core_left + $core_right) / 2.0}]
set west_x [expr {$centre_x - $slice_channel / 2.0 - $slice_width}]
set east_x [expr {$centre_x + $slice_channel / 2.0}]
set north_y [snap [expr {$core_top - $slice_height}] $core_bottom $row_height]
set south_y $core_bottom
set boxes {}
lappend boxes [place_fixed [lindex $slices 0] $west_x $north_y R0]
lappend boxes [place_fixed [lindex $slices 1] $east_x $north_y R0]
lappend boxes [place_fixed [lindex $slices 2] $west_x $south_y MX]
lappend boxes [place_fixed [lindex $slices 3] $east_x $south_y MX]

# Check the channels and the spine
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  if {$x0 < $core_left - 0.0005 || $x1 > $core_right + 0.0005 || $y0 < $core_bottom - 0.0005 || $y1 > $core_top + 0.0005} {
    utl::error FLW 942 "A slice at [format {%.3f %.3f} $x0 $y0] lies outside the core"
  }
}
foreach {west east} {0 1 2 3} {
  set channel [expr {[lindex $boxes $east 0] - [lindex $boxes $west 2]}]
  if {$channel > $::env(SLICE_CHANNEL) + 0.0005} {
    utl::error FLW 948 "The channel between slices $west and $east is [format %.3f $channel] um wide"
  }
  utl::report "Channel between slices $west and $east: [format %.3f $channel] um"
}
set spine_bottom [lindex $boxes 2 3]
set spine_top [lindex $boxes 0 1]
set spine_height [expr {$spine_top - $spine_bottom}]
if {$spine_height < $::env(SPINE_HEIGHT) - 1.0} {
  utl::error FLW 943 "The spine is only [format %.2f $spine_height] um high"
}
utl::report "Spine from y [format %.3f $spine_bottom] to [format %.3f $spine_top] ([format %.2f $spine_height] um)"

# SRAMs in the spine
# Every SRAM has its pins on its west edge (R0), so MY turns them east.
set spine_centre [expr {($spine_bottom + $spine_top) / 2.0}]
proc centred {centre height origin pitch} {
  snap [expr {$centre - $height / 2.0}] $origin $pitch
}

# Place the segment buffer banks at the west end with their pins facing each other, across a channel for the ingress registers and the read mux
set banks [macros_of fakeram_256x64 "u_buffer.*"]
if {[llength $banks] != 2} {
  utl::error FLW 944 "Expected two segment buffer banks, found [llength $banks]"
}
lassign [size_of [lindex $banks 0]] bank_width bank_height
set bank_channel 19.98
set bank_y [centred $spine_centre $bank_height $core_bottom $row_height]
# Keep the first bank 1 um off the core edge, where an M5 strap would meet the ends of its M4 supply bars and leave them without vias.
set bank0 [place_fixed [lindex $banks 0] [expr {$core_left + 1.0}] $bank_y MY]
set bank1 [place_fixed [lindex $banks 1] [expr {[lindex $bank0 2] + $bank_channel}] $bank_y R0]

# Place the flow table east of the banks, stacked, with its pins facing the normalizer
set tables [macros_of fakeram7_64x28 "u_flow_table.*"]
if {[llength $tables] != 2} {
  utl::error FLW 945 "Expected two flow table macros, found [llength $tables]"
}
lassign [size_of [lindex $tables 0]] table_width table_height
set table_x [expr {[lindex $bank1 2] + 10.0}]
set table_gap 2.16
set table_y [centred $spine_centre [expr {2 * $table_height + $table_gap}] $core_bottom $row_height]
place_fixed [lindex $tables 0] $table_x $table_y MY
place_fixed [lindex $tables 1] $table_x [snap [expr {$table_y + $table_height + $table_gap}] $core_bottom $row_height] MY

# Place the match queue at the east end with its pins facing the merge unit
set queues [macros_of fakeram_256x64 "u_merge.*"]
if {[llength $queues] != 1} {
  utl::error FLW 946 "Expected one match queue, found [llength $queues]"
}
set queue [place_fixed [lindex $queues 0] [expr {$core_right - $bank_width}] $bank_y R0]
if {[lindex $queue 2] > $core_right + 0.0005} {
  place_fixed [lindex $queues 0] [expr {$core_right - $bank_width - 0.048}] $bank_y R0
}

# Check that every macro is placed
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
    utl::error FLW 947 "Macro [$inst getName] is not placed"
  }
}
