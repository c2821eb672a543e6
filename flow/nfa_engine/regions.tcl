# Engine placement regions

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the spine between the slices and the match queue at its east end
set south_top 0
set north_bottom [[$block getDieArea] yMax]
set queue {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq "nfa_slice"} {
    if {[$inst getOrient] eq "R0"} {
      set north_bottom [expr {min($north_bottom, [$box yMin])}]
    } else {
      set south_top [expr {max($south_top, [$box yMax])}]
    }
  } elseif {$master eq "fakeram_256x64" && [string match u_merge.* [$inst getName]]} {
    set queue $box
  }
}
if {$queue eq {}} {
  utl::error FLW 950 "The match queue is not placed"
}

# Keep the merge unit's registers at the east end of the spine
# Its output stage takes m_axis_tready 300 ps into the cycle, so it must stand next to the match pins rather than between the slices that feed it.
set width [expr {round($::env(MERGE_REGION_WIDTH) * $dbu)}]
set x1 [$queue xMin]
set x0 [expr {$x1 - $width}]
set region [odb::dbRegion_create $block merge]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $x0 $south_top $x1 $north_bottom
set group [odb::dbGroup_create $region merge]
set members 0
foreach inst [$block getInsts] {
  if {[string match u_merge.* [$inst getName]] && ![[$inst getMaster] isBlock]} {
    $group addInst $inst
    incr members
  }
}
utl::report [format "Merge region x %.1f to %.1f um with %d cells" [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] $members]
