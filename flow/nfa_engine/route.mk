# Engine top level, clock tree and routing

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Clock tree
# The slices' views carry their clock tree paths, which the tree builder takes
# as the insertion delay of each slice clock pin, so the trunk reaches the slice
# pins that much ahead of the spine's registers. The builder balances a
# slice to about its latest register, which left the slices' registers 20 to
# 40 ps after the spine's mean and moved the flat port reference, so the
# slice pins are advanced 20 ps more. The SRAMs get an early branch for their
# 50 ps input hold, 50 ps at SS, which keeps the flat skew including them
# under 120 ps.
export CTS_BUFFERS = BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
# The builder counts the slices' insertion into its skew. At 60 ps it left the
# east slices 16 ps later than the west ones and the slices' registers about
# 20 ps after the spine's mean, which moved the flat port reference.
export CTS_MAX_SKEW = 25
export SRAM_CLOCK_OFFSET = 50
export SLICE_CLOCK_ADVANCE = 20
export SRAM_CELLS = fakeram_256x64 fakeram7_64x28
export PRE_CTS_TCL = $(LEVEL_DIR)/cts.tcl
export POST_CTS_TCL = $(COMMON_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FUNC_SDC_FILE = $(SDC_FILE)

# Timing repair after the tree and at global route
# Hold inside a slice reads a few picoseconds worse flat than alone, which the
# top's own margin does not cover, so the slice keeps the same 10 ps.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/post_grt.tcl
export RECOVER_SETUP_MARGIN = 10
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose

# Final report and GDS
# The slices' GDS is merged in by the flow; their SRAMs have empty views.
export SKIP_REPORT_METRICS = 1
