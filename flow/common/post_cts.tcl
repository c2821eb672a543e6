# Timing repair after the clock tree

# Time the ports against the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
estimate_parasitics -placement

# Find the scan enable tree
# The stitcher marks it untouchable so that placement's buffer removal keeps
# it. Cells have moved since it was built, and some of its leaves drove 461 ps
# of slew at SS in the routed slice.
set enable_tree {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match scan_en_tree_* [$inst getName]]} {
    lappend enable_tree $inst
  }
}
proc mark_enable_tree {tree value} {
  foreach inst $tree {
    $inst setDoNotTouch $value
    [[$inst findITerm Y] getNet] setDoNotTouch $value
  }
}

# Repair slew and capacitance with the tree released
# Routing adds to the placement estimate, so the repair keeps a 20% margin.
mark_enable_tree $enable_tree 0
repair_design -slew_margin 20 -cap_margin 20
mark_enable_tree $enable_tree 1
utl::report "Repaired slew with [llength $enable_tree] scan enable buffers released"

# Repair setup and hold at both corners with the tree kept
repair_timing_helper

# Legalize what the repair added
detailed_placement
check_placement -verbose
estimate_parasitics -placement
