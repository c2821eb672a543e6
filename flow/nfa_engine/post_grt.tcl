# Engine power recovery after global route

# Global route's repair sizes all cells together, on paths that met too, and
# took the top's SLVT share from 22% after the tree to 36.5% (top-route-13),
# over the 32% limit. Cells with slack to spare go back to slower flavours and
# smaller sizes here, keeping a setup reserve for detailed routing.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -recover_power 100 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
