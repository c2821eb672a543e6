# Design of a timing or power session

proc check_fail {message} {
  puts "$::check_name: $message"
  exit 1
}

# Read the corner's Liberty and every level's netlist
# A hardened block is linked from the netlist that defines it, unless its Liberty stands in.
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(CHECK_TOP)

# Refuse cells that no Liberty describes
set cells [get_cells -hierarchical *]
set boxes {}
foreach cell $cells {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq ""} {
    lappend boxes [get_property $cell ref_name]
  }
}
if {[llength $boxes]} {
  check_fail "[llength $boxes] cells have no Liberty, such as [lrange [lsort -unique $boxes] 0 4]"
}
puts "$::check_name: [llength $cells] cells in $::env(CHECK_TOP)"

# Read each level's parasitics
# A block's file names its nets from the block's own top, so it is read under the instance's path.
read_spef $::env(CHECK_SPEF)
if {[info exists ::env(CHECK_BLOCK_SPEFS)]} {
  foreach {instance spef} $::env(CHECK_BLOCK_SPEFS) {
    read_spef -path $instance $spef
  }
}

# Constrain the mode against the built tree
# The port budgets follow the mean clock arrival, so the tree must be known when the SDC is read.
# CHECK_SDC may list several files, read in order, such as a period ahead of the mode's SDC.
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Refuse a file that missed its nets
# Unused inputs, tie cells and open outputs have no parasitics, so a few drivers may lack them.
with_output_to_variable text {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  check_fail "no count of unannotated drivers"
}
if {$unannotated > [llength $cells] / 200} {
  check_fail "$unannotated drivers have no parasitics"
}
puts "$::check_name: $unannotated drivers without parasitics"
