# Engine ECO, first round

source [file join [file dirname [info script]] load.tcl]

# Take out the hold buffers that setup needs and hold can spare
# The flow padded the inputs' hold against its own register mean, so at the
# fast corner they keep some 35 ps more than hold needs while setup at the
# slow corner misses. A buffer goes only while the hold through it keeps the
# margin and a buffer's worth of delay.
set hold_keep [expr {$::env(ECO_HOLD_MARGIN) + $::env(ECO_HOLD_BUFFER_PS)}]
set trimmed 0
set refused {}
# An end is a register pin or an output port.
foreach end [lmap path [find_timing_paths -path_delay max -corner slow -slack_max $::env(ECO_SETUP_MARGIN) \
  -group_path_count 100000 -endpoint_path_count 1] {get_full_name [get_property $path endpoint]}] {
  while {1} {
    set target [get_ports -quiet $end]
    if {$target eq ""} {
      set target [get_pins $end]
    }
    set path [lindex [find_timing_paths -path_delay max -corner slow -to $target -group_path_count 1] 0]
    if {$path eq "" || [get_property $path slack] >= $::env(ECO_SETUP_MARGIN)} {
      break
    }
    set victim {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[string first / [get_full_name $pin]] < 0 || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [get_property $pin instance]
      if {[string match hold* [get_full_name $inst]] && [string match BUF* [get_property $inst ref_name]] &&
          [lsearch -exact $refused [get_full_name $inst]] < 0 && [get_property $pin slack_min] > $hold_keep} {
        set victim [get_full_name $inst]
        break
      }
    }
    if {$victim eq {}} {
      break
    }
    remove_buffers $victim

    # Pass over a buffer that the resizer keeps
    # It keeps one that it takes for a feedthrough or a constrained buffer, and the loop would try it for ever.
    if {[get_cells -quiet $victim] ne ""} {
      lappend refused $victim
      continue
    }
    incr trimmed
  }
}
puts "eco: took out $trimmed hold buffers, and [llength $refused] could not be taken out"
eco_timing "after taking out hold buffers"

# Repair what setup still misses at the revision's period
# Cells are only sized, swapped to another threshold or buffered: no pin swaps,
# clones, rebuilt logic, cell moves or changes to the clock tree.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_remap \
  -skip_buffer_removal -skip_cell_moves -skip_placing_again -skip_last_gasp -verbose
eco_timing "after setup repair"

# Repair hold at the fast corner
# Ends that meet the margin get no padding, which would only add to the touched cells.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only -skip_cell_moves -skip_placing_again -verbose
eco_timing "after hold repair"

source [file join [file dirname [info script]] finish.tcl]
