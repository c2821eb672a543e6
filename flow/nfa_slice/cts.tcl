# Slice clock tree set-up

# Price clock wires on M5
# The platform prices them at 51 ohm/um, the figure of the lower layers, while
# the tree is routed on M4 to M6 and mostly on M5 at 19 ohm/um.
set_wire_rc -clock -layer M5

# Build the tree from LVT buffers
set_cts_config -buf_list $::env(CTS_BUFFERS)

# Clock the SRAMs ahead of their registers
# The router's tree options build this latency as skew on the SRAMs' own
# branch and then remove it, so that the pins are timed with the tree's delays.
set srams [get_cells -filter "is_memory"]
set sram_clocks [get_pins -of_objects $srams -filter "is_register_clock"]
if {[llength $sram_clocks] != [llength $srams]} {
  utl::error FLW 930 "Found [llength $sram_clocks] clock pins on [llength $srams] SRAMs"
}
set_clock_latency -$::env(SRAM_CLOCK_OFFSET) $sram_clocks
puts "Clock tree: [llength $sram_clocks] SRAM clock pins $::env(SRAM_CLOCK_OFFSET) ps ahead of the registers"
