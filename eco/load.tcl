# ECO round set-up

# Load both corners and the routed database
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the extracted wires at each corner
# The kit has one RC corner, so the same file serves both.
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# Time the revision's period against the built tree
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
foreach sdc $::env(ECO_SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

proc eco_timing {when} {
  set setup [worst_slack -max -corner slow]
  set hold [worst_slack -min -corner fast]
  set failing [llength [find_timing_paths -path_delay max -corner slow -slack_max 0 \
    -group_path_count 100000 -endpoint_path_count 1]]
  puts [format "eco: %s, setup %.1f ps (TNS %.1f ps, %d endpoints) at SS, hold %.1f ps at FF" $when \
    $setup [total_negative_slack -max -corner slow] $failing $hold]
}
eco_timing "before the round"

# Take out the fill, and note every other cell's master and place
# Taps and endcaps stay, and count as untouched.
remove_fillers
set ::eco_before [dict create]
set ::eco_buffer_nets [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  dict set ::eco_before [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]

  # Note the nets of every buffer and inverter, which a repair may remove
  if {[regexp {^(BUF|HB[0-9]|INV)} $master]} {
    dict set ::eco_buffer_nets [$inst getName] [lmap iterm [$inst getITerms] {
      expr {[$iterm getNet] eq "NULL" ? [continue] : [[$iterm getNet] getName]}
    }]
  }
}
puts "eco: [dict size $::eco_before] instances before the round"

# Open an incremental global route over the routed nets
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
