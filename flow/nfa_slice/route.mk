# Pattern slice, clock tree and routing

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Clock tree
# The SRAM clock pins run ahead of the registers that drive them, so that the
# SRAMs' 50 ps input hold is met by the tree. The offset is set for the slow
# corner, where the tree is built, and sized for hold at the fast corner. At
# 70 ps the routed slice kept 25 ps of SRAM input hold at FF, but the SRAMs'
# early branch then took the engine's flat skew to 120.8 ps at SS, so 55 ps
# trades some of that hold margin for skew.
export CTS_BUFFERS = BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_MAX_SKEW = 100
export SRAM_CLOCK_OFFSET = 55
export PRE_CTS_TCL = $(LEVEL_DIR)/cts.tcl
export POST_CTS_TCL = $(COMMON_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FUNC_SDC_FILE = $(SDC_FILE)

# Timing repair after the tree and at global route
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Global route
# The overflow still fell after the flow's 30 rounds, so the router gets 50.
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/grt.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose

# Reports come from the project's own script after each stage
export SKIP_REPORT_METRICS = 1
