# Engine outline from the slice abstract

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

# Read the slice size
set slice [[ord::get_db] findMaster nfa_slice]
if {$slice eq "NULL"} {
  utl::error FLW 940 "The slice abstract is not loaded"
}
set slice_width [expr {[$slice getWidth] / double($dbu)}]
set slice_height [expr {[$slice getHeight] / double($dbu)}]

# Size the core around two slices each way
# The channel gets 0.1 um beyond its 12 um, which the track alignment of the slices takes up.
set channel $::env(SLICE_CHANNEL)
set spine [expr {round($::env(SPINE_HEIGHT) / $row_height) * $row_height}]
set core_width [expr {ceil((2 * $slice_width + $channel + 0.1) / $site_width) * $site_width}]
set core_height [expr {ceil((2 * $slice_height + $spine) / $row_height) * $row_height}]
set margin_x [expr {round($::env(DIE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {round($::env(DIE_MARGIN) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

# Sum cell and macro area of the spine
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

# Report the derivation
puts [format "Outline: slice %.3f x %.3f um, channel %.3f um, spine %.3f um" $slice_width $slice_height $channel $spine]
puts [format "Outline: core %.3f x %.3f um, die %.3f x %.3f um, aspect %.2f" \
  $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "Outline: %d cells of %.1f um2 and %d macros of %.1f um2, %.1f%% of the core" \
  $cells $cell_area $macros $macro_area $utilization]

# Find the pin spans as shares of the die edges
set spine_low [expr {($margin_y + $slice_height) / $die_height}]
set spine_high [expr {($margin_y + $slice_height + $spine) / $die_height}]
set spine_centre [expr {($spine_low + $spine_high) / 2}]
set channel_low [expr {($die_width - $channel) / 2 / $die_width}]
set channel_high [expr {($die_width + $channel) / 2 / $die_width}]
set spine_span [format %.4f:%.4f $spine_low $spine_high]
set channel_span [format %.4f:%.4f $channel_low $channel_high]
set pins [list clk:left:[format %.4f:%.4f $spine_centre $spine_centre] hclk:top:0.5:0.5 \
  s_axis_*:left:$spine_span rst_n:left:$spine_span m_axis_*:right:$spine_span \
  ahb_*:top:$channel_span hresetn:top:$channel_span scan_*:top:$channel_span]
puts "Outline: spine pins at $spine_span of the height, channel pins at $channel_span of the width"

# Write the outline for the flow and for the floorplan check
set out [open $::env(OUTLINE_FILE) w]
puts $out [format "export DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts $out [format "export CHECK_UTILIZATION = %.1f:1" $utilization]
puts $out "export CHECK_PINS = $pins"
close $out
set out [open [file rootname $::env(OUTLINE_FILE)].json w]
puts $out [format {{"cells": %d, "cell_area_um2": %.3f, "macros": %d, "macro_area_um2": %.3f, "width_um": %.3f, "height_um": %.3f, "utilization_pct": %.3f, "die_width_um": %.3f, "die_height_um": %.3f, "slice_width_um": %.3f, "slice_height_um": %.3f, "channel_um": %.3f, "spine_um": %.3f}} \
  $cells $cell_area $macros $macro_area $core_width $core_height $utilization $die_width $die_height $slice_width $slice_height $channel $spine]
close $out
