# Wildebeest-NFA implementation

LEVEL ?= nfa_slice
NUM_CORES ?= 8
export NUM_CORES

# Engine size
# POSITIONS is the positions a slice, 1,024 to 1,792 in steps of 256. The base
# and ECO revisions have 1,792, and a derivative of another size builds into
# folders of its own, named after its size (build/nfa_slice_p1024).
POSITIONS ?= 1792
export POSITIONS
SIZE_NAME := $(if $(filter 1792,$(POSITIONS)),,p$(POSITIONS))
SIZE_SUFFIX := $(if $(SIZE_NAME),_$(SIZE_NAME))
RTL_DEFINES := NFA_POSITIONS=$(POSITIONS)

# Flow scripts and kits, where the machine sets no location
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

include tools/tools.mk
include tools/router.mk
include tools/equiv.mk

.DELETE_ON_ERROR:
.SUFFIXES:
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

# Levels
# The top places hardened copies of the slice, so its stages need the slice's abstract.
# BLOCK_BUILD_<block> points the top at another build folder of a block.
LEVELS := nfa_slice nfa_engine
BLOCKS_nfa_engine := nfa_slice
HARDENED := $(sort $(foreach level,$(LEVELS),$(BLOCKS_$(level))))
MACROS_nfa_slice := fakeram7_64x256
MACROS_nfa_engine := fakeram_256x64 fakeram7_64x28

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD ?= build/$(LEVEL)$(SIZE_SUFFIX)
LEVEL_CONFIG := flow/$(LEVEL)/config.mk
SDC := constraints/$(LEVEL).func.sdc
DESIGN_JSON := $(firstword $(wildcard designs/$(LEVEL).json) design.json)
RTL_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
SYNTH_VT ?= RVT LVT

# Registers that synthesis must not clock-gate, by level
# A register whose enable arrives late from a port keeps its multiplexer. No
# level has one since the merge unit's output slots load without m_axis_tready.
SYNTH_UNGATED := $(SYNTH_UNGATED_$(LEVEL))

BLOCKS := $(BLOCKS_$(LEVEL))
MACRO_LEFS := $(foreach macro,$(MACROS_$(LEVEL)),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_LIBS := $(foreach macro,$(MACROS_$(LEVEL)),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
block_build = $(or $(BLOCK_BUILD_$(1)),build/$(1)$(SIZE_SUFFIX))
BLOCK_LEFS := $(foreach block,$(BLOCKS),$(call block_build,$(block))/abstract/$(block).lef)
BLOCK_SLOW_LIBS := $(foreach block,$(BLOCKS),$(call block_build,$(block))/abstract/$(block)_slow.lib)
BLOCK_TYP_LIBS := $(foreach block,$(BLOCKS),$(call block_build,$(block))/abstract/$(block)_typ.lib)
BLOCK_FAST_LIBS := $(foreach block,$(BLOCKS),$(call block_build,$(block))/abstract/$(block)_fast.lib)
BLOCK_VIEWS := $(BLOCK_LEFS) $(BLOCK_SLOW_LIBS) $(BLOCK_TYP_LIBS) $(BLOCK_FAST_LIBS)
BLOCK_GDS := $(foreach block,$(BLOCKS),$(call block_build,$(block))/final.gds)

# Layout scripts of the level
# The clock tree and routing stages have hooks of their own, which the earlier
# stages leave out of their stamps.
CTS_SCRIPTS := $(wildcard flow/$(LEVEL)/cts.tcl) flow/common/post_cts.tcl
GRT_SCRIPTS := $(wildcard flow/$(LEVEL)/grt.tcl flow/$(LEVEL)/post_grt.tcl)
ROUTE_SCRIPTS := $(wildcard flow/$(LEVEL)/route.tcl)
LEVEL_SCRIPTS := $(filter-out $(CTS_SCRIPTS) $(GRT_SCRIPTS) $(ROUTE_SCRIPTS),$(wildcard flow/$(LEVEL)/*.tcl))

STAMP := python3 flow/common/stamp.py
STAMPS := $(BUILD)/stamps
ORFS_WORK := $(BUILD)/orfs
RESULTS := $(ORFS_WORK)/results/asap7/$(LEVEL)/base

# The flow, with the router in place of OpenROAD
# Its stages run one at a time, each on NUM_CORES threads, also under make -j.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(LEVEL_CONFIG)) WORK_HOME=$(abspath $(ORFS_WORK)) \
  NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(OPENROAD_EXE) \
  PROJECT_DIR=$(CURDIR) BUILD_DIR=$(abspath $(BUILD)) OUTLINE_FILE=$(abspath $(BUILD)/outline.mk) \
  MACRO_LEFS="$(MACRO_LEFS)" MACRO_LIBS="$(MACRO_LIBS)" \
  BLOCK_LEFS="$(abspath $(BLOCK_LEFS))" BLOCK_SLOW_LIBS="$(abspath $(BLOCK_SLOW_LIBS))" \
  BLOCK_TYP_LIBS="$(abspath $(BLOCK_TYP_LIBS))" BLOCK_FAST_LIBS="$(abspath $(BLOCK_FAST_LIBS))"
RUN_SCRIPT = $(ORFS) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2)

# The clock tree and routing stages read route.mk, which adds their settings to config.mk
ROUTE_CONFIG := $(firstword $(wildcard flow/$(LEVEL)/route.mk) $(LEVEL_CONFIG))
ORFS_ROUTE = $(ORFS) DESIGN_CONFIG=$(abspath $(ROUTE_CONFIG))

# Save a stage's database and its DEF
define save_stage
cp $(RESULTS)/$(1).odb $(BUILD)/$(2).odb.tmp
cp $(RESULTS)/$(3).sdc $(BUILD)/$(2).sdc
$(call RUN_SCRIPT,flow/common/write_def.tcl,$(2)_def) ODB_FILE=$(abspath $(BUILD)/$(2).odb.tmp) DEF_FILE=$(abspath $(BUILD)/$(2).def) >/dev/null
mv $(BUILD)/$(2).odb.tmp $(BUILD)/$(2).odb
endef

.PHONY: all synth floorplan place cts grt route final abstract blocks report check check-fails check-aspect-fails picture clean FORCE
all: final check abstract

synth: $(BUILD)/synth/synth.v
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
grt: $(BUILD)/grt.odb
route: $(BUILD)/route.odb
final: $(BUILD)/final.odb
abstract: $(BUILD)/abstract/$(LEVEL).lef

# Blocks of this level
blocks:
	@$(foreach block,$(BLOCKS),$(MAKE) --no-print-directory LEVEL=$(block) BUILD=$(call block_build,$(block)) abstract;)

# Synthesis
$(STAMPS)/synth: FORCE blocks
	@$(STAMP) $@ $(RTL_FILES) $(SDC) tools/synth.tcl tools/tools.mk $(MACRO_LIBS) $(BLOCK_SLOW_LIBS) \
	  --set "top=$(LEVEL)" --set "vt=$(SYNTH_VT)" --set "blocks=$(BLOCKS)" --set "ungated=$(SYNTH_UNGATED)" \
  --set "defines=$(RTL_DEFINES)" \
	  --set "tool=$(SYNTH_VERSION)"

$(BUILD)/synth/synth.v: $(STAMPS)/synth
	@echo "== synthesis of $(LEVEL)"
	@mkdir -p $(BUILD)/synth
	SYNTH_TOP=$(LEVEL) SYNTH_OUT=$(abspath $(BUILD)/synth) PLATFORM_DIR=$(PLATFORM_DIR) \
	SYNTH_VT="$(SYNTH_VT)" SYNTH_FILES="$(RTL_FILES)" SYNTH_DEFINES="$(RTL_DEFINES)" SYNTH_SDC=$(SDC) SYNTH_UNGATED="$(SYNTH_UNGATED)" \
	SYNTH_MACRO_LIBS="$(MACRO_LIBS) $(BLOCK_SLOW_LIBS)" SYNTH_BLACKBOXES="$(BLOCKS)" \
	  $(SYNTH_RUN) > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	@grep -h "^Synthesis:" $(BUILD)/synth/synth.log

# Floorplan: outline, macros, taps, power grid and scan swap
$(STAMPS)/floorplan: $(BUILD)/synth/synth.v FORCE
	@$(STAMP) $@ $(BUILD)/synth/synth.v $(SDC) $(LEVEL_CONFIG) $(LEVEL_SCRIPTS) flow/common/scan_swap.tcl flow/common/dont_use.tcl \
	  flow/common/write_def.tcl $(MACRO_LEFS) $(BLOCK_LEFS) $(BLOCK_SLOW_LIBS) $(BLOCK_FAST_LIBS) \
	  --set "tool=$(ROUTER_VERSION)"

$(BUILD)/floorplan.odb: $(STAMPS)/floorplan
	@echo "== floorplan of $(LEVEL)"
	rm -rf $(ORFS_WORK)
	mkdir -p $(RESULTS)
	cp $(BUILD)/synth/synth.v $(RESULTS)/1_2_yosys.v
	cp $(SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	if [ -f flow/$(LEVEL)/outline.tcl ]; then $(call RUN_SCRIPT,flow/$(LEVEL)/outline.tcl,2_0_outline); fi
	$(ORFS) do-floorplan
	$(call save_stage,2_floorplan,floorplan,2_floorplan)

# Placement: global placement, scan stitching, pins, repair and timing repair
$(STAMPS)/place: $(BUILD)/floorplan.odb FORCE
	@$(STAMP) $@ $(BUILD)/floorplan.odb $(BUILD)/floorplan.sdc $(LEVEL_CONFIG) $(LEVEL_SCRIPTS) \
	  flow/common/scan_stitch.tcl flow/common/keep_port_buffers.tcl flow/common/dont_use.tcl flow/common/report_timing.tcl \
	  flow/common/write_def.tcl --set "tool=$(ROUTER_VERSION)"

$(BUILD)/place.odb: $(STAMPS)/place
	@echo "== placement of $(LEVEL)"
	mkdir -p $(RESULTS)
	cp $(BUILD)/floorplan.odb $(RESULTS)/2_floorplan.odb
	cp $(BUILD)/floorplan.sdc $(RESULTS)/2_floorplan.sdc
	$(ORFS) do-place
	$(ORFS) do-3_6_place_repair_timing
	$(call save_stage,3_6_place_repair_timing,place,3_place)
	cp $(RESULTS)/scan_chains.tsv $(BUILD)/scan_chains.tsv
	$(call RUN_SCRIPT,flow/common/report_timing.tcl,3_7_report) ODB_FILE=$(abspath $(BUILD)/place.odb) \
	  TIMING_REPORT=$(abspath $(BUILD)/reports/place_timing.txt) > /dev/null
	@grep -h "^wns\|^tns\|^cells" $(BUILD)/reports/place_timing.txt

report: $(BUILD)/place.odb
	$(call RUN_SCRIPT,flow/common/report_timing.tcl,3_7_report) ODB_FILE=$(abspath $(BUILD)/place.odb) \
	  TIMING_REPORT=$(abspath $(BUILD)/reports/place_timing.txt) > /dev/null
	@grep -h "^wns\|^tns\|^cells" $(BUILD)/reports/place_timing.txt

# Report a layout stage's clocks and timing with the stage's parasitics
define report_stage
$(call RUN_SCRIPT,flow/common/report_layout.tcl,$(1)_report) ODB_FILE=$(abspath $(BUILD)/$(1).odb) \
  PARASITICS=$(2) SPEF_FILE=$(abspath $(BUILD)/$(1).spef) LAYOUT_REPORT=$(abspath $(BUILD)/reports/$(1)_timing.txt) > /dev/null
@grep -h "^latency_mean\|^skew\|^sram\|^setup_wns_slow\|^setup_tns\|^hold\|^clock\|^cells" $(BUILD)/reports/$(1)_timing.txt
endef
ORFS_REPORTS := $(ORFS_WORK)/reports/asap7/$(LEVEL)/base
ORFS_LOGS := $(ORFS_WORK)/logs/asap7/$(LEVEL)/base

# Record the overflow of the first global route and of the last incremental one
# The router writes its report only for a route that overflows.
define grt_overflow
if [ -f $(ORFS_REPORTS)/congestion.rpt ]; then cp $(ORFS_REPORTS)/congestion.rpt $(BUILD)/reports/grt_congestion.rpt; \
else : > $(BUILD)/reports/grt_congestion.rpt; fi
$(ROUTER_OVERFLOW) $(ORFS_LOGS)/5_1_grt.log > $(BUILD)/reports/grt_overflow.txt
endef

# Mark the global route's overflow on the placed design, drawn by an open tool
define congestion_picture
QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(BUILD)/cts.def) PICTURE_FILE=$(abspath $(BUILD)/reports/grt_congestion.png) \
  CONGESTION_REPORT=$(abspath $(BUILD)/reports/grt_congestion.rpt) PLATFORM_DIR=$(PLATFORM_DIR) \
  MACRO_LEFS="$(MACRO_LEFS) $(abspath $(BLOCK_LEFS))" \
  timeout 600 openroad -gui -no_init -no_splash flow/common/congestion_picture.tcl > $(BUILD)/reports/grt_congestion.log 2>&1
@echo "congestion picture: $(BUILD)/reports/grt_congestion.png"
endef

# Clock tree: the SRAMs' early branch, then timing repair against the built tree
$(STAMPS)/cts: $(BUILD)/place.odb FORCE
	@$(STAMP) $@ $(BUILD)/place.odb $(BUILD)/place.sdc $(SDC) $(LEVEL_CONFIG) $(ROUTE_CONFIG) $(CTS_SCRIPTS) \
	  tools/router.mk flow/common/write_def.tcl --set "tool=$(ROUTER_VERSION)"

$(BUILD)/cts.odb: $(STAMPS)/cts
	@echo "== clock tree of $(LEVEL)"
	mkdir -p $(RESULTS)
	cp $(BUILD)/place.odb $(RESULTS)/3_place.odb
	cp $(BUILD)/place.sdc $(RESULTS)/3_place.sdc
	$(ORFS_ROUTE) do-cts CTS_ARGS='$(ROUTER_CTS_ARGS)'
	$(call save_stage,4_cts,cts,4_cts)
	$(call report_stage,cts,placement)

# Global route, with repair on its parasitics
$(STAMPS)/grt: $(BUILD)/cts.odb FORCE
	@$(STAMP) $@ $(BUILD)/cts.odb $(BUILD)/cts.sdc $(LEVEL_CONFIG) $(ROUTE_CONFIG) $(GRT_SCRIPTS) \
	  flow/common/write_def.tcl \
	  --set "tool=$(ROUTER_VERSION)"

$(BUILD)/grt.odb: $(STAMPS)/grt
	@echo "== global route of $(LEVEL)"
	mkdir -p $(RESULTS) $(BUILD)/reports
	cp $(BUILD)/cts.odb $(RESULTS)/4_cts.odb
	cp $(BUILD)/cts.sdc $(RESULTS)/4_cts.sdc
	rm -f $(ORFS_REPORTS)/congestion.rpt $(BUILD)/reports/grt_failed $(BUILD)/reports/grt_overflow.txt
	$(ORFS_ROUTE) do-grt || echo "global route failed" > $(BUILD)/reports/grt_failed
	$(call grt_overflow)
	$(call congestion_picture)
	test ! -f $(BUILD)/reports/grt_failed
	$(call save_stage,5_1_grt,grt,5_1_grt)
	$(call report_stage,grt,global_routing)
	@cat $(BUILD)/reports/grt_overflow.txt

# Detailed route and fill
# The global route's reserve keeps tracks back for the detailed router, so an
# edge one track over that reserve still has free tracks, and the route goes on.
# An edge with no free track stops it.
$(STAMPS)/route: $(BUILD)/grt.odb FORCE
	@$(STAMP) $@ $(BUILD)/grt.odb $(BUILD)/grt.sdc $(LEVEL_CONFIG) $(ROUTE_CONFIG) $(ROUTE_SCRIPTS) \
	  flow/common/write_def.tcl --set "tool=$(ROUTER_VERSION)"

$(BUILD)/route.odb: $(STAMPS)/route
	@echo "== detailed route of $(LEVEL)"
	@grep -q "^overflow_final_free_tracks yes" $(BUILD)/reports/grt_overflow.txt || \
	  { echo "route: the global route overflows with no free track, see $(BUILD)/reports/grt_overflow.txt"; exit 1; }
	mkdir -p $(RESULTS) $(BUILD)/reports
	cp $(BUILD)/grt.odb $(RESULTS)/5_1_grt.odb
	cp $(BUILD)/grt.sdc $(RESULTS)/5_1_grt.sdc
	$(ORFS_ROUTE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(ORFS_REPORTS)/5_route_drc.rpt $(BUILD)/reports/route_drc.rpt
	$(call save_stage,5_route,route,5_route)
	$(call report_stage,route,extraction)
	@grep -h "DRT-0199" $(ORFS_LOGS)/5_2_route.log | tail -1
	@echo "drc $$(grep -c "violation type" $(BUILD)/reports/route_drc.rpt) violations in $(BUILD)/reports/route_drc.rpt"

# Fill, final report and merged GDS
# The router's final report writes the netlist and the extracted parasitics
# used by the hand-off and by the project's own checks.
# An ECO revision names its last round's database in ROUTED, and the base's scan chains.
# The GDS headers take a fixed date, so that a rebuild of one layout has the same bytes.
FINAL_VIEWS := def v spef sdc gds
ROUTED ?= $(BUILD)/route
SCAN_CHAINS ?= $(BUILD)/scan_chains.tsv
GDS_DATE := 2000-01-01T00:00:00
$(STAMPS)/final: $(ROUTED).odb FORCE
	@$(STAMP) $@ $(ROUTED).odb $(ROUTED).sdc $(LEVEL_CONFIG) $(ROUTE_CONFIG) $(BLOCK_GDS) flow/common/gds_dates.py \
	  --set "tool=$(ROUTER_VERSION)" --set "gds_date=$(GDS_DATE)"

$(BUILD)/final.odb: $(STAMPS)/final
	@echo "== fill and GDS of $(LEVEL)"
	mkdir -p $(RESULTS) $(BUILD)/reports
	cp $(ROUTED).odb $(RESULTS)/5_route.odb
	cp $(ROUTED).sdc $(RESULTS)/5_route.sdc
	cp $(SCAN_CHAINS) $(RESULTS)/scan_chains.tsv
	$(ORFS_ROUTE) do-finish do-gds ADDITIONAL_GDS="$(abspath $(BLOCK_GDS))"
	for view in $(FINAL_VIEWS); do cp $(RESULTS)/6_final.$$view $(BUILD)/final.$$view; done
	python3 flow/common/gds_dates.py $(BUILD)/final.gds --date $(GDS_DATE)
	cp $(RESULTS)/6_final.odb $(BUILD)/final.odb.tmp
	$(call RUN_SCRIPT,flow/common/report_layout.tcl,final_report) ODB_FILE=$(abspath $(BUILD)/final.odb.tmp) \
	  PARASITICS=extraction SPEF_FILE=$(abspath $(BUILD)/final.spef) LAYOUT_REPORT=$(abspath $(BUILD)/reports/final_timing.txt) > /dev/null
	mv $(BUILD)/final.odb.tmp $(BUILD)/final.odb
	@grep -h "^setup_wns_slow\|^hold_wns_fast\|^skew_with\|^cells" $(BUILD)/reports/final_timing.txt
	@ls -la $(BUILD)/final.gds

# Abstract of a block: its LEF, and Liberty for each corner written in a session of its own
# The views come from the routed block with its extracted parasitics and built
# clock tree, so that their clock tree paths give the top the block's latency.
$(STAMPS)/abstract: $(BUILD)/final.odb FORCE
	@$(STAMP) $@ $(BUILD)/final.odb $(BUILD)/final.spef $(SDC) flow/common/abstract.tcl --set "tool=$(ROUTER_VERSION)"

$(BUILD)/abstract/$(LEVEL).lef: $(STAMPS)/abstract
	@echo "== abstract of $(LEVEL)"
	mkdir -p $(BUILD)/abstract
	for corner in slow typ fast; do \
	  $(call RUN_SCRIPT,flow/common/abstract.tcl,abstract_$$corner) ODB_FILE=$(abspath $(BUILD)/final.odb) \
	    SPEF_FILE=$(abspath $(BUILD)/final.spef) ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(abspath $(BUILD)/abstract) > /dev/null; \
	done
	test -f $(BUILD)/abstract/$(LEVEL)_slow.lib -a -f $(BUILD)/abstract/$(LEVEL)_fast.lib -a -f $@
	@grep -h -A3 "max_clock_tree_path" $(BUILD)/abstract/$(LEVEL)_slow.lib | grep -m1 values

# Hand-off views of the routed level
include flow/handoff.mk

# Floorplan and scan targets of the placed design
# The specification asks for a top of about 2:1, taken here as 1.8:1 to 2.2:1.
# The die's aspect also goes to the project's checks, where the pending list can hold its miss.
CHECK_ASPECT_nfa_engine := 2.0:0.2
check: $(BUILD)/place.odb
	mkdir -p $(CHECKS_OUT)
	$(call RUN_SCRIPT,flow/common/check_floorplan.tcl,check_floorplan) ODB_FILE=$(abspath $(BUILD)/place.odb) \
	  CHECK_OUTLINE=$(abspath $(BUILD)/outline.json) CHECK_ASPECT=$(CHECK_ASPECT_$(LEVEL)) \
	  CHECK_PENDING=$(abspath signoff/pending) CHECK_ASPECT_KEY=$(CHECK_KEY_PREFIX)$(LEVEL)_aspect \
	  $(if $(CHECK_ASPECT_$(LEVEL)),CHECK_RESULT=$(abspath $(CHECKS_OUT)/$(LEVEL)_aspect.txt)) | grep "^check"

# Show that the aspect's miss fails the check without its pending row
check-aspect-fails: $(BUILD)/place.odb
	if $(call RUN_SCRIPT,flow/common/check_floorplan.tcl,check_aspect_unlisted) ODB_FILE=$(abspath $(BUILD)/place.odb) \
	  CHECK_OUTLINE=$(abspath $(BUILD)/outline.json) CHECK_ASPECT=$(CHECK_ASPECT_$(LEVEL)) CHECK_PENDING=/dev/null \
	  > $(BUILD)/check_aspect_unlisted.txt 2>&1; then \
	  echo "check-aspect-fails: the floorplan check passed an unlisted aspect miss"; exit 1; fi
	grep "^check aspect .*MISS" $(BUILD)/check_aspect_unlisted.txt
	@echo "check-aspect-fails: the floorplan check failed on the unlisted aspect miss, as it must"

# Show that the check fails on a design that misses its targets
check-fails: $(BUILD)/place.odb
	$(call RUN_SCRIPT,tests/cases/bad_floorplan.tcl,bad_floorplan) ODB_FILE=$(abspath $(BUILD)/place.odb) \
	  BAD_ODB=$(abspath $(BUILD)/bad_floorplan.odb) > /dev/null
	if $(call RUN_SCRIPT,flow/common/check_floorplan.tcl,check_bad_floorplan) ODB_FILE=$(abspath $(BUILD)/bad_floorplan.odb) \
	  CHECK_OUTLINE=$(abspath $(BUILD)/outline.json) > $(BUILD)/check_bad_floorplan.txt 2>&1; then \
	  echo "check-fails: the floorplan check passed a bad design"; exit 1; fi
	grep "^check.*MISS" $(BUILD)/check_bad_floorplan.txt
	for name in macro_orientation macro_channels pin_sides scan_chains; do \
	  grep -q "^check $$name .*MISS" $(BUILD)/check_bad_floorplan.txt || \
	    { echo "check-fails: $$name was not reported"; exit 1; }; \
	done
	@echo "check-fails: the floorplan check failed on the bad design, as it must"

# Layout picture of the routed level
picture: $(BUILD)/final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(BUILD)/final.def) PICTURE_FILE=$(abspath $(BUILD)/final.png) \
	  PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(MACRO_LEFS) $(abspath $(BLOCK_LEFS))" \
	  openroad -no_init -no_splash -exit flow/common/picture.tcl > $(BUILD)/picture.log 2>&1
	@echo "picture: $(BUILD)/final.png"

clean:
	rm -rf $(BUILD)

# The project's own checks of the laid-out levels
include checks/scan_flush.mk
include checks/four_state.mk
include checks/activity.mk
include checks/physical.mk
include checks/feasibility.mk
include checks/eco.mk
include eco/eco.mk

# Sign-off
# Rebuilds both levels to GDS, runs the sign-off command on the slice and then
# on the top, then the project's own checks and the hand-off views. Every step
# runs, and the target fails at the end if a step failed or a check missed
# outside the pending list. SIGNOFF_ARGS goes to the sign-off command, such as --record
# after a change that moves the recorded figures.
# SIGNOFF_REVISIONS names the builds to judge: base, the ECO revision eco, and
# the derivative of 1,024 positions a slice p1024.
SIGNOFF_ARGS ?=
SIGNOFF_REVISIONS ?= base eco p1024
SIGNOFF_BASE_STEPS := \
  "$(MAKE) --no-print-directory LEVEL=nfa_slice all" \
  "$(MAKE) --no-print-directory LEVEL=nfa_engine all" \
  "$(MAKE) --no-print-directory LEVEL=nfa_engine check-aspect-fails" \
  "signoff run signoff/nfa_slice.toml $(SIGNOFF_ARGS)" \
  "signoff run signoff/nfa_engine.toml $(SIGNOFF_ARGS)" \
  "$(MAKE) --no-print-directory four-state" \
  "$(MAKE) --no-print-directory four-state-fails" \
  "$(MAKE) --no-print-directory LEVEL=nfa_slice scan-flush" \
  "$(MAKE) --no-print-directory LEVEL=nfa_engine scan-flush" \
  "$(MAKE) --no-print-directory LEVEL=nfa_slice scan-flush-fails" \
  "$(MAKE) --no-print-directory activity" \
  "$(MAKE) --no-print-directory activity-fails" \
  "$(MAKE) --no-print-directory checks-nfa_slice" \
  "$(MAKE) --no-print-directory checks-nfa_engine" \
  "$(MAKE) --no-print-directory checks-fails-nfa_slice" \
  "$(MAKE) --no-print-directory checks-fails-nfa_engine" \
  "$(MAKE) --no-print-directory LEVEL=nfa_slice handoff handoff-check-fails" \
  "$(MAKE) --no-print-directory LEVEL=nfa_engine handoff handoff-check-fails"
SIGNOFF_ECO_STEPS := \
  "$(MAKE) --no-print-directory LEVEL=nfa_engine eco" \
  "signoff run signoff/nfa_slice_eco.toml $(SIGNOFF_ARGS)" \
  "signoff run signoff/nfa_engine_eco.toml $(SIGNOFF_ARGS)" \
  "$(MAKE) --no-print-directory eco-checks" \
  "$(MAKE) --no-print-directory LEVEL=nfa_slice checks-fails-eco-touched" \
  "$(MAKE) --no-print-directory LEVEL=nfa_slice handoff-eco" \
  "$(MAKE) --no-print-directory LEVEL=nfa_engine handoff-eco"
SIGNOFF_P1024 := $(MAKE) --no-print-directory POSITIONS=1024
SIGNOFF_P1024_STEPS := \
  "$(SIGNOFF_P1024) LEVEL=nfa_slice all" \
  "$(SIGNOFF_P1024) LEVEL=nfa_engine all" \
  "signoff run signoff/nfa_slice_p1024.toml $(SIGNOFF_ARGS)" \
  "signoff run signoff/nfa_engine_p1024.toml $(SIGNOFF_ARGS)" \
  "$(SIGNOFF_P1024) four-state" \
  "$(SIGNOFF_P1024) LEVEL=nfa_slice scan-flush" \
  "$(SIGNOFF_P1024) LEVEL=nfa_engine scan-flush" \
  "$(SIGNOFF_P1024) activity" \
  "$(SIGNOFF_P1024) checks-nfa_slice" \
  "$(SIGNOFF_P1024) checks-nfa_engine" \
  "$(SIGNOFF_P1024) LEVEL=nfa_slice handoff" \
  "$(SIGNOFF_P1024) LEVEL=nfa_engine handoff"
SIGNOFF_STEPS = $(SIGNOFF_BASE_STEPS) $(if $(filter eco,$(SIGNOFF_REVISIONS)),$(SIGNOFF_ECO_STEPS)) \
  $(if $(filter p1024,$(SIGNOFF_REVISIONS)),$(SIGNOFF_P1024_STEPS))

.PHONY: signoff
signoff:
	@rm -f build/checks/nfa_*.txt build/checks/eco/nfa_*.txt build/checks/p1024/nfa_*.txt
	@failed=(); \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  eval "$$step" || failed+=("$$step"); \
	done; \
	python3 flow/common/signoff_summary.py build/checks signoff/pending "$${failed[@]}"

# Continuous integration
# The README's test command. Function and layout run side by side, and the top's layout waits for the slice's.
CI_DIR := build/ci
CI_LEVELS := nfa_slice nfa_engine
CI_CONFIG_nfa_slice := signoff/nfa_slice.toml
CI_CONFIG_nfa_engine := signoff/nfa_engine.toml

.PHONY: ci ci-function ci-layout ci-mutants $(foreach level,$(CI_LEVELS),ci-bench-$(level) ci-layout-$(level))
ci:
	$(MAKE) --no-print-directory -j 3 --output-sync=target ci-function ci-layout
	@echo "ci: every step passed"

ci-function: repo-files repo-files-fails $(foreach level,$(CI_LEVELS),ci-bench-$(level)) ci-bench-p1024 ci-mutants

# Bench of the derivative, at 1,024 positions a slice
.PHONY: ci-bench-p1024
ci-bench-p1024:
	@echo "== bench of nfa_engine at 1,024 positions a slice"
	signoff run signoff/nfa_engine_p1024.toml --only lock,design,bench --out $(CI_DIR)/nfa_engine_p1024_bench

# Tracked files: no empty file outside the pending lists, no shell specials in a name
.PHONY: repo-files repo-files-fails
repo-files:
	@echo "== tracked files"
	python3 checks/repo_files.py .

repo-files-fails:
	@echo "== tracked files, with a stray empty file named by a glob"
	sh tests/cases/stray_glob_file.sh $(CI_DIR)/stray_clone
	if python3 checks/repo_files.py $(CI_DIR)/stray_clone; then \
	  echo "ci: the file check passed a stray empty file"; exit 1; fi
	rm -rf $(CI_DIR)/stray_clone

# Mutants over the whole RTL, which the top's bench covers
ci-mutants: ci-bench-nfa_engine
	@echo "== mutants"
	signoff run signoff/nfa_engine.toml --only mutants --out $(CI_DIR)/nfa_engine_mutants
ci-layout: $(foreach level,$(CI_LEVELS),ci-layout-$(level)) ci-eco

# ECO rounds of both levels on the routed base, the instances they touched and
# the equivalence of each ECO netlist with the RTL
.PHONY: ci-eco
ci-eco: ci-layout-nfa_engine
	@echo "== ECO rounds"
	$(MAKE) --no-print-directory LEVEL=nfa_engine eco
	$(foreach level,$(CI_LEVELS),$(MAKE) --no-print-directory CHECKS_OUT=$(CI_DIR)/checks ECO_DEF=build/$(level)_eco/final.def \
	  checks-eco-touched-$(level);)
	$(foreach level,$(CI_LEVELS),$(MAKE) --no-print-directory EQUIV_NETLIST=build/$(level)_eco/final.v EQUIV_DIR=build/equiv_eco \
	  equiv-$(level);)

# Lock, design, bench and coverage of a level
define ci_bench
ci-bench-$(1):
	@echo "== bench of $(1)"
	signoff run $(CI_CONFIG_$(1)) --only lock,design,bench,coverage --out $(CI_DIR)/$(1)_bench
endef

# Layout of a level through detailed routing, fill and GDS, its own checks, the early sign-off run,
# the hand-off views and the equivalence of its final netlist with the RTL
# The slack and router checks of the final layout are first shown to fail on a report that misses.
# The placed slack is an estimate with ideal clocks, which the later stages repair, so it is not judged.
define ci_layout
ci-layout-$(1):
	@echo "== layout of $(1)"
	$(MAKE) --no-print-directory LEVEL=$(1) all
	$(if $(filter nfa_slice,$(1)),$(MAKE) --no-print-directory LEVEL=$(1) check-fails)
	$(if $(CHECK_ASPECT_$(1)),$(MAKE) --no-print-directory LEVEL=$(1) check-aspect-fails)
	$(MAKE) --no-print-directory LEVEL=$(1) checks-fails-eco-touched
	$(MAKE) --no-print-directory LEVEL=$(1) handoff
	$(MAKE) --no-print-directory LEVEL=$(1) handoff-check-fails
	if python3 flow/common/check_layout.py tests/cases/route_timing_negative.txt $(1) /dev/null; then \
	  echo "ci: the layout check passed tests/cases/route_timing_negative.txt"; exit 1; fi
	python3 flow/common/check_layout.py build/$(1)/reports/final_timing.txt $(1) signoff/pending \
	  build/$(1)/reports/route_drc.rpt
	signoff run $(CI_CONFIG_$(1)) --early build/$(1)/place.def --out $(CI_DIR)/$(1)_early
	$(MAKE) --no-print-directory equiv-$(1)
	$(MAKE) --no-print-directory equiv-fails-$(1)
endef

$(foreach level,$(CI_LEVELS),$(eval $(call ci_bench,$(level))))
$(foreach level,$(CI_LEVELS),$(eval $(call ci_layout,$(level))))
ci-layout-nfa_engine: ci-layout-nfa_slice
