# Slice ECO, first round

source [file join [file dirname [info script]] load.tcl]

# Repair setup at the revision's period
# Cells are only sized, swapped to another threshold or buffered: the repair
# swaps no pins, clones and rebuilds no logic, removes no buffer, moves no cell
# and leaves the clock tree alone.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_remap \
  -skip_buffer_removal -skip_cell_moves -skip_placing_again -skip_last_gasp -verbose
eco_timing "after setup repair"

# Repair hold at the fast corner
# Ends that meet the margin get no padding, which would only add to the touched cells.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only -skip_cell_moves -skip_placing_again -verbose
eco_timing "after hold repair"

source [file join [file dirname [info script]] finish.tcl]
