# Engine top level

LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
COMMON_DIR := $(abspath $(LEVEL_DIR)/../common)
PROJECT_DIR ?= $(abspath $(LEVEL_DIR)/../..)
BUILD_DIR ?= $(PROJECT_DIR)/build/nfa_engine

export DESIGN_NAME = nfa_engine
export PLATFORM = asap7

# Macros and hardened slices
# The SRAMs have a typical view only, which serves both corners under their 10% derate.
MACRO_LEFS ?= $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
MACRO_LIBS ?= $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib
BLOCK_LEFS ?= $(PROJECT_DIR)/build/nfa_slice/abstract/nfa_slice.lef
BLOCK_SLOW_LIBS ?= $(PROJECT_DIR)/build/nfa_slice/abstract/nfa_slice_slow.lib
BLOCK_FAST_LIBS ?= $(PROJECT_DIR)/build/nfa_slice/abstract/nfa_slice_fast.lib
BLOCK_TYP_LIBS ?= $(PROJECT_DIR)/build/nfa_slice/abstract/nfa_slice_typ.lib

# Libraries
# Repair may swap cells on the spine's long paths to SLVT, which the placed timing report counts against the 32% budget.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(MACRO_LEFS) $(BLOCK_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS) $(BLOCK_SLOW_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(BLOCK_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(BLOCK_FAST_LIBS)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS) $(BLOCK_TYP_LIBS)

# Cells that repair may not use
# DFFHQx4 and DFFLQx4 have no scan twin. The platform sets its own list later, so this one overrides it.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*

# Synthesis
# The flow reads the constraints with scan_en free, so that its repair also meets hold on the shift paths.
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/synth/synth.v
export SDC_FILE = $(PROJECT_DIR)/constraints/nfa_engine.func.sdc
export SCAN_EN_FREE = 1

# Floorplan
# outline.tcl sizes the core for two slices and a 12 um channel across, and two slices and a 60 um spine high, and writes outline.mk. The die adds a 4 um margin all round.
export SLICE_CHANNEL = 12
export SPINE_HEIGHT = 60
export DIE_MARGIN = 4
-include $(BUILD_DIR)/outline.mk
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export MACRO_PLACE_HALO = 2 2
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(LEVEL_DIR)/regions.tcl
export MERGE_REGION_WIDTH = 125
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

# Placement
export SCAN_CHAINS = clk:3 hclk:1
# Name the synchronizers' first stages, so that no chain ends on one. Their data comes from the other clock through logic that the stitcher does not trace.
export SCAN_SYNC_FIRST = *_sync.first_stage*
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(LEVEL_DIR)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M3 M5
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
# Keep the port buffers through repair, whose buffer removal once took the
# input buffer off hresetn and left the port with none.
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/keep_port_buffers.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(LEVEL_DIR)/place.tcl

# Floorplan check
# outline.tcl writes the utilization and the pin spans, which follow from the slice size. The slices fill nearly the whole core, so the utilization is that of the outline itself.
# The top has no one-sided channel rule. macros.tcl holds the slice channels to 12 um when it places them, so only overlaps are checked here.
export CHECK_PLACED_UTILIZATION_MAX = 92
export CHECK_MACROS = u_slice0:R0 u_slice1:R0 u_slice2:MX u_slice3:MX u_buffer.bank*0*:MY u_buffer.bank*1*:R0 u_flow_table.*:MY u_merge.*:R0
export CHECK_MACRO_CHANNEL = west:0
export CHECK_PIN_LAYERS = M3 M4 M5 M6
export CHECK_TOP_LAYER = M7
export CHECK_SUPPLY_LAYER = M7
