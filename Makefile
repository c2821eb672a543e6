# Wildebeest-NFA implementation

LEVEL ?= nfa_slice
NUM_CORES ?= 4
export NUM_CORES

include tools/tools.mk

.DELETE_ON_ERROR:
.SUFFIXES:
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

# Levels
# The top places hardened copies of the slice, so its stages need the slice's abstract.
LEVELS := nfa_slice nfa_engine
BLOCKS_nfa_engine := nfa_slice
HARDENED := $(sort $(foreach level,$(LEVELS),$(BLOCKS_$(level))))
MACROS_nfa_slice := fakeram7_64x256
MACROS_nfa_engine := fakeram_256x64 fakeram7_64x28

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD ?= build/$(LEVEL)
LEVEL_CONFIG := flow/$(LEVEL)/config.mk
SDC := constraints/$(LEVEL).func.sdc
DESIGN_JSON := $(firstword $(wildcard designs/$(LEVEL).json) design.json)
RTL_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
SYNTH_VT ?= RVT LVT

BLOCKS := $(BLOCKS_$(LEVEL))
MACRO_LEFS := $(foreach macro,$(MACROS_$(LEVEL)),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_LIBS := $(foreach macro,$(MACROS_$(LEVEL)),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
BLOCK_LEFS := $(foreach block,$(BLOCKS),build/$(block)/abstract/$(block).lef)
BLOCK_SLOW_LIBS := $(foreach block,$(BLOCKS),build/$(block)/abstract/$(block)_slow.lib)
BLOCK_TYP_LIBS := $(foreach block,$(BLOCKS),build/$(block)/abstract/$(block)_typ.lib)
BLOCK_FAST_LIBS := $(foreach block,$(BLOCKS),build/$(block)/abstract/$(block)_fast.lib)
BLOCK_VIEWS := $(BLOCK_LEFS) $(BLOCK_SLOW_LIBS) $(BLOCK_TYP_LIBS) $(BLOCK_FAST_LIBS)

# Layout scripts of the level
LEVEL_SCRIPTS := $(wildcard flow/$(LEVEL)/*.tcl)

STAMP := python3 flow/common/stamp.py
STAMPS := $(BUILD)/stamps
ORFS_WORK := $(BUILD)/orfs
RESULTS := $(ORFS_WORK)/results/asap7/$(LEVEL)/base

# The flow, with the router in place of OpenROAD
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(LEVEL_CONFIG)) WORK_HOME=$(abspath $(ORFS_WORK)) \
  NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(OPENROAD_EXE) \
  PROJECT_DIR=$(CURDIR) BUILD_DIR=$(abspath $(BUILD)) OUTLINE_FILE=$(abspath $(BUILD)/outline.mk) \
  MACRO_LEFS="$(MACRO_LEFS)" MACRO_LIBS="$(MACRO_LIBS)" \
  BLOCK_LEFS="$(abspath $(BLOCK_LEFS))" BLOCK_SLOW_LIBS="$(abspath $(BLOCK_SLOW_LIBS))" \
  BLOCK_TYP_LIBS="$(abspath $(BLOCK_TYP_LIBS))" BLOCK_FAST_LIBS="$(abspath $(BLOCK_FAST_LIBS))"
RUN_SCRIPT = $(ORFS) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2)

# Save a stage's database and its DEF
define save_stage
cp $(RESULTS)/$(1).odb $(BUILD)/$(2).odb.tmp
cp $(RESULTS)/$(3).sdc $(BUILD)/$(2).sdc
$(call RUN_SCRIPT,flow/common/write_def.tcl,$(2)_def) ODB_FILE=$(abspath $(BUILD)/$(2).odb.tmp) DEF_FILE=$(abspath $(BUILD)/$(2).def) >/dev/null
mv $(BUILD)/$(2).odb.tmp $(BUILD)/$(2).odb
endef

.PHONY: all synth floorplan place abstract blocks report check check-fails picture clean FORCE
all: place check $(if $(filter $(LEVEL),$(HARDENED)),abstract)

synth: $(BUILD)/synth/synth.v
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place.odb
abstract: $(BUILD)/abstract/$(LEVEL).lef

# Blocks of this level
blocks:
	@for block in $(BLOCKS); do $(MAKE) --no-print-directory LEVEL=$$block BUILD=build/$$block abstract; done

# Synthesis
$(STAMPS)/synth: FORCE blocks
	@$(STAMP) $@ $(RTL_FILES) $(SDC) tools/synth.tcl tools/tools.mk $(MACRO_LIBS) $(BLOCK_SLOW_LIBS) \
	  --set "top=$(LEVEL)" --set "vt=$(SYNTH_VT)" --set "blocks=$(BLOCKS)" --set "tool=$(SYNTH_VERSION)"

$(BUILD)/synth/synth.v: $(STAMPS)/synth
	@echo "== synthesis of $(LEVEL)"
	@mkdir -p $(BUILD)/synth
	SYNTH_TOP=$(LEVEL) SYNTH_OUT=$(abspath $(BUILD)/synth) PLATFORM_DIR=$(PLATFORM_DIR) \
	SYNTH_VT="$(SYNTH_VT)" SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(SDC) \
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
	  flow/common/scan_stitch.tcl flow/common/dont_use.tcl flow/common/report_timing.tcl flow/common/write_def.tcl \
	  --set "tool=$(ROUTER_VERSION)"

$(BUILD)/place.odb: $(STAMPS)/place
	@echo "== placement of $(LEVEL)"
	mkdir -p $(RESULTS)
	cp $(BUILD)/floorplan.odb $(RESULTS)/2_floorplan.odb
	cp $(BUILD)/floorplan.sdc $(RESULTS)/2_floorplan.sdc
	$(ORFS) do-place
	$(ORFS) do-3_6_place_repair_timing
	$(call save_stage,3_6_place_repair_timing,place,3_place)
	$(call RUN_SCRIPT,flow/common/report_timing.tcl,3_7_report) ODB_FILE=$(abspath $(BUILD)/place.odb) \
	  TIMING_REPORT=$(abspath $(BUILD)/reports/place_timing.txt) > /dev/null
	@grep -h "^wns\|^tns\|^cells" $(BUILD)/reports/place_timing.txt

report: $(BUILD)/place.odb
	$(call RUN_SCRIPT,flow/common/report_timing.tcl,3_7_report) ODB_FILE=$(abspath $(BUILD)/place.odb) \
	  TIMING_REPORT=$(abspath $(BUILD)/reports/place_timing.txt) > /dev/null
	@grep -h "^wns\|^tns\|^cells" $(BUILD)/reports/place_timing.txt

# Abstract of a block: its LEF, and Liberty for each corner written in a session of its own
$(STAMPS)/abstract: $(BUILD)/place.odb FORCE
	@$(STAMP) $@ $(BUILD)/place.odb $(SDC) flow/common/abstract.tcl --set "tool=$(ROUTER_VERSION)"

$(BUILD)/abstract/$(LEVEL).lef: $(STAMPS)/abstract
	@echo "== abstract of $(LEVEL)"
	mkdir -p $(BUILD)/abstract
	for corner in slow typ fast; do \
	  $(call RUN_SCRIPT,flow/common/abstract.tcl,abstract_$$corner) ODB_FILE=$(abspath $(BUILD)/place.odb) \
	    ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(abspath $(BUILD)/abstract) > /dev/null; \
	done
	test -f $(BUILD)/abstract/$(LEVEL)_slow.lib -a -f $(BUILD)/abstract/$(LEVEL)_fast.lib -a -f $@

# Floorplan and scan targets of the placed design
check: $(BUILD)/place.odb
	$(call RUN_SCRIPT,flow/common/check_floorplan.tcl,check_floorplan) ODB_FILE=$(abspath $(BUILD)/place.odb) \
	  CHECK_OUTLINE=$(abspath $(BUILD)/outline.json) | grep "^check"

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

# Layout picture
picture: $(BUILD)/place.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(BUILD)/place.def) PICTURE_FILE=$(abspath $(BUILD)/place.png) \
	  PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(MACRO_LEFS) $(abspath $(BLOCK_LEFS))" \
	  openroad -no_init -no_splash -exit flow/common/picture.tcl > $(BUILD)/picture.log 2>&1
	@echo "picture: $(BUILD)/place.png"

clean:
	rm -rf $(BUILD)

# Continuous integration
# The README's test command. Function and layout run side by side, and the top's layout waits for the slice's.
CI_DIR := build/ci
CI_LEVELS := nfa_slice nfa_engine
CI_CONFIG_nfa_slice := signoff/nfa_slice.toml
CI_CONFIG_nfa_engine := signoff/nfa_engine.toml

.PHONY: ci ci-function ci-layout $(foreach level,$(CI_LEVELS),ci-bench-$(level) ci-layout-$(level))
ci:
	$(MAKE) --no-print-directory -j 3 --output-sync=target ci-function ci-layout
	@echo "ci: every step passed"

ci-function: $(foreach level,$(CI_LEVELS),ci-bench-$(level))
ci-layout: $(foreach level,$(CI_LEVELS),ci-layout-$(level))

# Lock, design and bench of a level
define ci_bench
ci-bench-$(1):
	@echo "== bench of $(1)"
	signoff run $(CI_CONFIG_$(1)) --only lock,design,bench --out $(CI_DIR)/$(1)_bench
endef

# Layout of a level through placement, its own checks and the early sign-off run
define ci_layout
ci-layout-$(1):
	@echo "== layout of $(1)"
	$(MAKE) --no-print-directory LEVEL=$(1) all
	$(if $(filter nfa_slice,$(1)),$(MAKE) --no-print-directory LEVEL=$(1) check-fails)
	python3 flow/common/check_slack.py build/$(1)/reports/place_timing.txt $(1) signoff/pending
	if python3 flow/common/check_slack.py tests/cases/place_timing_negative.txt $(1) /dev/null; then \
	  echo "ci: the slack check passed a negative slack"; exit 1; fi
	signoff run $(CI_CONFIG_$(1)) --early build/$(1)/place.def --out $(CI_DIR)/$(1)_early
endef

$(foreach level,$(CI_LEVELS),$(eval $(call ci_bench,$(level))))
$(foreach level,$(CI_LEVELS),$(eval $(call ci_layout,$(level))))
ci-layout-nfa_engine: ci-layout-nfa_slice
