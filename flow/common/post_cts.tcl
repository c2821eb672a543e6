# Timing repair after the clock tree

# Time the ports against the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
estimate_parasitics -placement

# Repair setup and hold at both corners
repair_timing_helper

# Legalize what the repair added
detailed_placement
check_placement -verbose
estimate_parasitics -placement
