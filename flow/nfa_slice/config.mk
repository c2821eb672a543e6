# Pattern slice

LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
COMMON_DIR := $(abspath $(LEVEL_DIR)/../common)
PROJECT_DIR ?= $(abspath $(LEVEL_DIR)/../..)
BUILD_DIR ?= $(PROJECT_DIR)/build/nfa_slice

export DESIGN_NAME = nfa_slice
export PLATFORM = asap7

# Libraries
# The SRAM has a typical view only, which serves both corners under its 10% derate.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS)

# Cells that repair may not use
# DFFHQx4 and DFFLQx4 have no scan twin. The platform sets its own list later, so this one overrides it.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*

# Synthesis
# The flow reads the constraints with scan_en free, so that its repair also meets hold on the shift paths.
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/synth/synth.v
export SDC_FILE = $(PROJECT_DIR)/constraints/nfa_slice.func.sdc
export SCAN_EN_FREE = 1

# Floorplan
# The outline follows from the first synthesis; outline.tcl writes outline.mk.
# Each 256-position group takes one stripe of macros, which the scripts count.
export OUTLINE_UTILIZATION = 58
export OUTLINE_ASPECT_MAX = 1.2
# The core is a whole number of eight-row blocks (2.16 um), the period at which
# rows and M4 tracks repeat, so that the top's M4 tracks lie as far from each
# slice edge as in the base. A slice of another height left the top's M4
# wires next to the south slices' edge with end-of-line spacing faults.
export OUTLINE_ROW_MULTIPLE = 8
export MACRO_STRIPE_WIDTH = 45.25
export MACRO_CHANNEL_WIDTH = 12
export VECTOR_BAND_SHARE = 0.6
export OUTLINE_MARGIN = 0.54
-include $(BUILD_DIR)/outline.mk
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export MACRO_PLACE_HALO = 1 1
export PRE_FLOORPLAN_TCL = $(COMMON_DIR)/dont_use.tcl
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

# Placement
export SCAN_CHAINS = clk:8
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(LEVEL_DIR)/pins.tcl
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(COMMON_DIR)/dont_use.tcl

# Floorplan and scan targets for the check
# Rules are taken in order, so the clock pin's comes before the one for all pins.
export CHECK_UTILIZATION = 58:0.5
export CHECK_PLACED_UTILIZATION_MAX = 72
export CHECK_MACROS = *u_reach_b_g*:MX *u_reach_a_g*:R0 *u_context_g*:R0
export CHECK_MACRO_CHANNEL = west:12
export CHECK_PINS = clk:bottom:0.5:0.5 *:bottom:0.3333:0.6667
export CHECK_PIN_LAYERS = M3 M4 M5
export CHECK_TOP_LAYER = M6
export CHECK_SUPPLY_LAYER = M6
