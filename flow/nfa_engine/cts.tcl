# Engine clock tree set-up

# Release the merge region
# Its cells are placed by now. Cells that join no group are legalized outside
# the region, so the tree buffers of the merge unit all stood at its two edges,
# 125 um apart, and its branch zig-zagged across it: the queue pointers were
# clocked 75 ps after the spine's mean (top-route-11).
set block [ord::get_db_block]
foreach group [$block getGroups] {
  if {[$group getName] eq "merge"} {
    utl::report "Clock tree: released the merge region's [llength [$group getInsts]] placed cells"
    odb::dbGroup_destroy $group
  }
}
foreach region [$block getRegions] {
  if {[$region getName] eq "merge"} {
    odb::dbRegion_destroy $region
  }
}
if {[llength [$block getRegions]] != 0} {
  utl::error FLW 933 "A placement region is left before the clock tree"
}

# Price clock wires on M5
set_wire_rc -clock -layer M5

# Build the trees from LVT buffers
set_cts_config -buf_list $::env(CTS_BUFFERS)

# Clock the SRAMs ahead of their registers
set srams [get_cells -filter "ref_name =~ fakeram*"]
set sram_clocks [get_pins -of_objects $srams -filter "is_register_clock"]
if {[llength $sram_clocks] != [llength $srams] || [llength $srams] == 0} {
  utl::error FLW 931 "Found [llength $sram_clocks] clock pins on [llength $srams] SRAMs"
}
set_clock_latency -$::env(SRAM_CLOCK_OFFSET) $sram_clocks
puts "Clock tree: [llength $sram_clocks] SRAM clock pins $::env(SRAM_CLOCK_OFFSET) ps ahead of the registers"

# Advance the slices' clock pins beyond their views' insertion
set slice_clocks [get_pins -of_objects [get_cells -filter "ref_name == nfa_slice"] -filter "name == clk"]
if {[llength $slice_clocks] != 4} {
  utl::error FLW 932 "Found [llength $slice_clocks] slice clock pins"
}
set_clock_latency -$::env(SLICE_CLOCK_ADVANCE) $slice_clocks
puts "Clock tree: [llength $slice_clocks] slice clock pins $::env(SLICE_CLOCK_ADVANCE) ps ahead of their views' insertion"
