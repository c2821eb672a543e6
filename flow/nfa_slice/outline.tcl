# Slice outline from the synthesized netlist

source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Sum cell and macro area
set cell_area 0.0
set macro_area 0.0
set macro_height 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set macro_height [expr {max($macro_height, [$master getHeight] / double($dbu))}]
    incr macros
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

# Count the stripes, one for each group's B reach mask
set stripes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {(^|[./])u_reach_b_g} [$inst getName]]} {
    incr stripes
  }
}
if {$stripes == 0 || $macros != 3 * $stripes} {
  utl::error FLW 904 "Found $macros macros for $stripes stripes of three"
}

# Estimate taps and solve for the height at the target utilization
# Taps stand every 50 um along a row on average, with an endcap at each end of
# every row piece. Rows that cross a macro row are cut into one piece per channel,
# and a core wider than its stripes gives the extra width to the channels.
set tap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {[$tap getWidth] * [$tap getHeight] / double($dbu) / $dbu}]
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set macro_rows_height [expr {3 * ($macro_height + 2 * $halo_y)}]
set utilization [expr {$::env(OUTLINE_UTILIZATION) / 100.0}]
set stripes_width [expr {ceil($stripes * $::env(MACRO_STRIPE_WIDTH) / $site_width) * $site_width}]
proc solve_height {width} {
  upvar stripes stripes stripes_width stripes_width tap_area tap_area halo_x halo_x row_height row_height
  upvar macro_rows_height macro_rows_height utilization utilization cell_area cell_area macro_area macro_area
  upvar channel channel taps_per_um taps_per_um taps_fixed taps_fixed
  set channel [expr {$::env(MACRO_CHANNEL_WIDTH) + ($width - $stripes_width) / $stripes}]
  set band_taps [expr {2 + $width / 50.0}]
  set channel_taps [expr {$stripes * (2 + ($channel - 2 * $halo_x) / 50.0)}]
  set taps_per_um [expr {$band_taps / $row_height * $tap_area}]
  set taps_fixed [expr {$macro_rows_height / $row_height * ($channel_taps - $band_taps) * $tap_area}]
  set height [expr {($cell_area + $macro_area + $taps_fixed) / ($utilization * $width - $taps_per_um)}]
  set rows [expr {round(ceil($height / $row_height) / double($::env(OUTLINE_ROW_MULTIPLE))) * $::env(OUTLINE_ROW_MULTIPLE)}]
  expr {$rows * $row_height}
}

# Widen the core past its stripes until it is near square
# Few stripes would otherwise give a tall slice. A square core of four stripes
# left its two bands a third denser in cell area than the base's, and its
# global route overflowed, so the core stops widening at OUTLINE_ASPECT_MAX.
set width $stripes_width
set height [solve_height $width]
while {$height > $::env(OUTLINE_ASPECT_MAX) * $width} {
  set width [expr {$width + $site_width}]
  set height [solve_height $width]
}
set tap_estimate [expr {$taps_fixed + $taps_per_um * $height}]
set reached [expr {100.0 * ($cell_area + $macro_area + $tap_estimate) / ($width * $height)}]

# Report the derivation
puts [format "Outline: %d cells of %.1f um2, %d macros of %.1f um2, taps about %.1f um2" \
  $cells $cell_area $macros $macro_area $tap_estimate]
puts [format "Outline: core %.3f um wide for %d stripes of %.3f um, %.3f um high for %.1f%% (%.2f%% reached)" \
  $width $stripes [expr {$width / $stripes}] $height $::env(OUTLINE_UTILIZATION) $reached]

# Write the outline for the flow and for the floorplan check
# The core keeps a margin inside the die, so that no rail reaches the edge and becomes a pin.
set margin $::env(OUTLINE_MARGIN)
set out [open $::env(OUTLINE_FILE) w]
puts $out [format "export DIE_AREA = 0 0 %.3f %.3f" [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
close $out
set out [open [file rootname $::env(OUTLINE_FILE)].json w]
puts $out [format {{"cells": %d, "cell_area_um2": %.3f, "macros": %d, "macro_area_um2": %.3f, "tap_area_estimate_um2": %.3f, "width_um": %.3f, "height_um": %.3f, "utilization_pct": %.3f}} \
  $cells $cell_area $macros $macro_area $tap_estimate $width $height $reached]
close $out
