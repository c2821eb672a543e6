# Block abstract for one corner

# Load the one corner, so that its view gets its own clock-to-output
set corner $::env(ABSTRACT_CORNER)
set libs [dict get {slow SLOW_LIB_FILES typ TYP_LIB_FILES fast FAST_LIB_FILES} $corner]
foreach lib $::env($libs) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)

# Read the constraints without port drivers, which would go into every arc
set ::timing_views 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Time the routed block on its extracted wires and built tree
read_spef $::env(SPEF_FILE)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set name [[ord::get_db_block] getName]
write_timing_model -library_name ${name}_$corner $::env(ABSTRACT_DIR)/${name}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$name.lef
}
