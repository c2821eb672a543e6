# Physical and timing checks of the final layouts

# A derivative of another size keeps its results in a folder of its own, and
# its keys in the pending list begin with its name (p1024_nfa_engine_aspect).
CHECKS_OUT := build/checks$(if $(SIZE_NAME),/$(SIZE_NAME))
CHECK_KEY_PREFIX := $(if $(SIZE_NAME),$(SIZE_NAME)_)
CHECKS_WORK := $(CHECKS_OUT)/work
CHECKS_BAD := $(CHECKS_OUT)/bad
CHECK_JUDGE := python3 checks/judge.py

# Final layout of each level, named without its suffix (.odb, .def, .v, .spef)
CHECK_LAYOUT_nfa_slice ?= build/nfa_slice$(SIZE_SUFFIX)/final
CHECK_LAYOUT_nfa_engine ?= build/nfa_engine$(SIZE_SUFFIX)/final
CHECK_OUTLINE ?= build/nfa_slice$(SIZE_SUFFIX)/outline.json
CHECK_BLOCK_LEF ?= build/nfa_slice$(SIZE_SUFFIX)/abstract/nfa_slice.lef
CHECK_BLOCK_TYP_LIB ?= build/nfa_slice$(SIZE_SUFFIX)/abstract/nfa_slice_typ.lib

# Activity of the bench's RTL runs, and the scope of each level in it
CHECK_ACTIVITY_DIR ?= build/checks/activity$(SIZE_SUFFIX)
CHECK_SCOPE_nfa_engine ?= nfa_engine_tb/dut
CHECK_SCOPE_nfa_slice ?= nfa_engine_tb/dut/u_slice0

# Limits
SLVT_SHARE_MAX := 32
SLICE_CHANNEL_MAX := 12
FLAT_SKEW_MAX := 120
IDLE_POWER_SHARE_MAX := 15
ACTIVITY_COVERAGE_MIN := 90
SLICE_UTILIZATION = $(shell sed -n 's/^export CHECK_UTILIZATION *= *//p' flow/nfa_slice/config.mk)

# Liberty of one corner (SS, TT or FF) for the three threshold voltages, as the platform names its files
CHECK_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
CHECK_LIB_KINDS := AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz \
  SEQ_%_nldm_220123.lib SIMPLE_%_nldm_211120.lib.gz
check_cell_libs = $(foreach vt,RVT LVT SLVT,$(foreach kind,$(CHECK_LIB_KINDS),$(CHECK_LIB_DIR)/asap7sc7p5t_$(subst %,$(vt)_$(1),$(kind))))
check_sram_libs = $(foreach macro,$(MACROS_$(1)),$(CHECK_LIB_DIR)/$(macro).lib)
CHECK_CORNER_slow := SS
CHECK_CORNER_typ := TT
CHECK_CORNER_fast := FF

# Threads of every router session, whatever the flow's stages take
CHECK_THREADS ?= 4
checks-% $(CHECKS_OUT)/%: override NUM_CORES = $(CHECK_THREADS)

# Run a router script, keeping its log and showing its own lines as they come
# A measurement that fails leaves no report, which the judge then counts as a miss.
check_router = { $(3) $(ROUTER_RUN) $(1) 2>&1 || echo "$(notdir $(basename $(1))): the router stopped, see $(2).log"; } | \
  tee $(2).log | grep --line-buffered "^$(notdir $(basename $(1))):\|ERROR" || true

# Name each missing input, and fail
check_inputs = missing=0; for file in $(1); do test -f $$file || { echo "missing input $$file"; missing=1; }; done; test $$missing = 0

.PHONY: $(foreach level,nfa_slice nfa_engine,checks-$(level) checks-fails-$(level))

# Measure the SLVT share of a level's standard cells
define slvt_share_rule
.PHONY: checks-$(1)-slvt_share
checks-$(1)-slvt_share:
	@echo "== slvt_share of $(1)"
	@mkdir -p $(CHECKS_WORK)
	@rm -f $(CHECKS_WORK)/$(1)_slvt_share.txt
	@$$(call check_router,checks/slvt_share.tcl,$(CHECKS_WORK)/$(1)_slvt_share,\
	  CHECK_ODB=$(CHECK_LAYOUT_$(1)).odb CHECK_REPORT=$(CHECKS_WORK)/$(1)_slvt_share.txt)
	@$(CHECK_JUDGE) $(CHECKS_WORK)/$(1)_slvt_share.txt --key slvt_share --figure slvt_share --unit % \
	  --max $(SLVT_SHARE_MAX) --result $(CHECKS_OUT)/$(1)_slvt_share.txt
endef
$(foreach level,nfa_slice nfa_engine,$(eval $(call slvt_share_rule,$(level))))

# Hold the slice's synthesized cells, taps and macros to the target share of the final core
.PHONY: checks-nfa_slice-slice_utilization
checks-nfa_slice-slice_utilization:
	@echo "== slice_utilization of nfa_slice"
	@mkdir -p $(CHECKS_WORK)
	@rm -f $(CHECKS_WORK)/nfa_slice_slice_utilization.txt
	@$(call check_router,checks/slice_utilization.tcl,$(CHECKS_WORK)/nfa_slice_slice_utilization,\
	  CHECK_ODB=$(CHECK_LAYOUT_nfa_slice).odb CHECK_OUTLINE=$(CHECK_OUTLINE) \
	  CHECK_REPORT=$(CHECKS_WORK)/nfa_slice_slice_utilization.txt)
	@$(CHECK_JUDGE) $(CHECKS_WORK)/nfa_slice_slice_utilization.txt --key slice_utilization \
	  --figure outline_utilization --unit % --target "$(SLICE_UTILIZATION)" \
	  --result $(CHECKS_OUT)/nfa_slice_slice_utilization.txt

# Measure the channels between the slices at the top
.PHONY: checks-nfa_engine-slice_channels
checks-nfa_engine-slice_channels:
	@echo "== slice_channels of nfa_engine"
	@mkdir -p $(CHECKS_WORK)
	@rm -f $(CHECKS_WORK)/nfa_engine_slice_channels.txt
	@python3 checks/slice_channels.py $(CHECK_LAYOUT_nfa_engine).def --block nfa_slice --count 4 \
	  --lef $(CHECK_BLOCK_LEF) $(foreach macro,$(MACROS_nfa_engine),$(PLATFORM_DIR)/lef/$(macro).lef) \
	  --report $(CHECKS_WORK)/nfa_engine_slice_channels.txt || true
	@$(CHECK_JUDGE) $(CHECKS_WORK)/nfa_engine_slice_channels.txt --key slice_channels --figure channel_max_um \
	  --unit um --min 0 --max $(SLICE_CHANNEL_MAX) --result $(CHECKS_OUT)/nfa_engine_slice_channels.txt

# Time the engine flat, in one session for each mode and corner
# Every slice instance reads the slice's netlist and parasitics, so the top links
# nfa_slice as a module.
FLAT_SESSIONS := func_slow func_fast shift_slow shift_fast
CHECK_BLOCK_SPEF_u_slice0 ?= $(CHECK_LAYOUT_nfa_slice).spef
CHECK_BLOCK_SPEF_u_slice1 ?= $(CHECK_LAYOUT_nfa_slice).spef
CHECK_BLOCK_SPEF_u_slice2 ?= $(CHECK_LAYOUT_nfa_slice).spef
CHECK_BLOCK_SPEF_u_slice3 ?= $(CHECK_LAYOUT_nfa_slice).spef
FLAT_BLOCK_SPEFS = $(foreach slice,u_slice0 u_slice1 u_slice2 u_slice3,$(slice) $(CHECK_BLOCK_SPEF_$(slice)))
FLAT_WORK ?= $(CHECKS_WORK)
# A revision at another period names its period file here, read ahead of the mode's SDC.
CHECK_PERIOD_SDC ?=

$(foreach session,$(FLAT_SESSIONS),$(FLAT_WORK)/flat_$(session).txt): $(FLAT_WORK)/flat_%.txt: FORCE
	@echo "== flat timing, $(subst _, mode at the ,$*) corner"
	@mkdir -p $(FLAT_WORK)
	@rm -f $@
	@if $(call check_inputs,$(CHECK_LAYOUT_nfa_engine).v $(CHECK_LAYOUT_nfa_engine).spef $(CHECK_LAYOUT_nfa_slice).v \
	  $(foreach slice,u_slice0 u_slice1 u_slice2 u_slice3,$(CHECK_BLOCK_SPEF_$(slice)))); then \
	$(call check_router,checks/flat_timing.tcl,$(basename $@),\
	  CHECK_LIBS="$(call check_cell_libs,$(CHECK_CORNER_$(lastword $(subst _, ,$*)))) $(call check_sram_libs,nfa_slice) $(call check_sram_libs,nfa_engine)" \
	  CHECK_NETLISTS="$(CHECK_LAYOUT_nfa_engine).v $(CHECK_LAYOUT_nfa_slice).v" CHECK_TOP=nfa_engine \
	  CHECK_SDC="$(CHECK_PERIOD_SDC) constraints/nfa_engine.$(firstword $(subst _, ,$*)).sdc" CHECK_CORNER=$(lastword $(subst _, ,$*)) \
	  CHECK_SPEF=$(CHECK_LAYOUT_nfa_engine).spef CHECK_BLOCK_SPEFS="$(FLAT_BLOCK_SPEFS)" \
	  $(if $(filter func_%,$*),CHECK_SKEW_CLOCK=clk) CHECK_REPORT=$@); fi

# Judge setup at the slow corner and hold at the fast one
.PHONY: checks-nfa_engine-flat_setup checks-nfa_engine-flat_hold checks-nfa_engine-flat_skew
checks-nfa_engine-flat_setup: $(FLAT_WORK)/flat_func_slow.txt $(FLAT_WORK)/flat_shift_slow.txt
	@$(CHECK_JUDGE) $^ --key flat_setup --figure setup_wns_ps --unit ps --min 0 \
	  --result $(CHECKS_OUT)/nfa_engine_flat_setup.txt

checks-nfa_engine-flat_hold: $(FLAT_WORK)/flat_func_fast.txt $(FLAT_WORK)/flat_shift_fast.txt
	@$(CHECK_JUDGE) $^ --key flat_hold --figure hold_wns_ps --unit ps --min 0 \
	  --result $(CHECKS_OUT)/nfa_engine_flat_hold.txt

# Judge the core clock's skew with the SRAMs at both corners, and show it for the registers alone
checks-nfa_engine-flat_skew: $(FLAT_WORK)/flat_func_slow.txt $(FLAT_WORK)/flat_func_fast.txt
	@grep -hs "^skew_registers_ps\|^skew_pair" $^ || true
	@$(CHECK_JUDGE) $^ --key flat_skew --figure skew_with_srams_ps --unit ps --max $(FLAT_SKEW_MAX) \
	  --result $(CHECKS_OUT)/nfa_engine_flat_skew.txt

# Weigh the standard cells' power, idle and under the workload, at the typical corner
# The top reads the slices as blocks from their Liberty, and leaves their power
# out with the SRAMs'. Each slice instance is powered on its own netlist with its
# own activity, and the engine's figure adds them to the top's own cells.
CHECK_IDLE_ACTIVITY ?= $(CHECK_ACTIVITY_DIR)/idle.saif
CHECK_WORKLOAD_ACTIVITY ?= $(CHECK_ACTIVITY_DIR)/workload.saif
POWER_WORK ?= $(CHECKS_WORK)
POWER_SLICES := u_slice0 u_slice1 u_slice2 u_slice3
POWER_PARTS := top $(POWER_SLICES)
POWER_LEVEL_top := nfa_engine
POWER_SCOPE_top = $(CHECK_SCOPE_nfa_engine)
POWER_BLOCK_LIBS_top = $(CHECK_BLOCK_TYP_LIB)
$(foreach slice,$(POWER_SLICES),$(eval POWER_LEVEL_$(slice) := nfa_slice))
$(foreach slice,$(POWER_SLICES),$(eval POWER_SCOPE_$(slice) = $$(CHECK_SCOPE_nfa_engine)/$(slice)))

# Read the activity of every part in one pass over the file
define activity_rule
$(foreach part,$(POWER_PARTS),$(POWER_WORK)/activity_$(1)_$(part).tcl) &: FORCE
	@echo "== $(1) activity"
	@mkdir -p $(POWER_WORK)
	@rm -f $(foreach part,$(POWER_PARTS),$(POWER_WORK)/activity_$(1)_$(part).tcl)
	@if $$(call check_inputs,$$(CHECK_$(2)_ACTIVITY)); then \
	python3 checks/saif_activity.py $$(CHECK_$(2)_ACTIVITY) --clock clk \
	  $(foreach part,$(POWER_PARTS),--level $$(POWER_SCOPE_$(part)) $(POWER_WORK)/activity_$(1)_$(part).tcl) || true; fi
endef

# Power one part under one activity
define power_rule
$(POWER_WORK)/power_$(2)_$(1).txt: $(POWER_WORK)/activity_$(2)_$(1).tcl
	@echo "== $(2) power of $(1)"
	@rm -f $$@
	@if $$(call check_inputs,$$< $(CHECK_LAYOUT_$(POWER_LEVEL_$(1))).v $(CHECK_LAYOUT_$(POWER_LEVEL_$(1))).spef $$(POWER_BLOCK_LIBS_$(1))); then \
	$$(call check_router,checks/level_power.tcl,$(POWER_WORK)/power_$(2)_$(1),\
	  CHECK_LIBS="$$(call check_cell_libs,TT) $$(call check_sram_libs,$(POWER_LEVEL_$(1))) $$(POWER_BLOCK_LIBS_$(1))" \
	  CHECK_NETLISTS="$(CHECK_LAYOUT_$(POWER_LEVEL_$(1))).v" CHECK_TOP=$(POWER_LEVEL_$(1)) \
	  CHECK_SDC=constraints/$(POWER_LEVEL_$(1)).func.sdc CHECK_SPEF=$(CHECK_LAYOUT_$(POWER_LEVEL_$(1))).spef \
	  CHECK_SAIF=$$(CHECK_$(3)_ACTIVITY) CHECK_SCOPE=$$(POWER_SCOPE_$(1)) CHECK_ACTIVITY=$$< CHECK_CLOCK=clk \
	  CHECK_MIN_COVERAGE=$(ACTIVITY_COVERAGE_MIN) CHECK_REPORT=$$@); fi
endef

$(eval $(call activity_rule,idle,IDLE))
$(eval $(call activity_rule,workload,WORKLOAD))
$(foreach part,$(POWER_PARTS),$(eval $(call power_rule,$(part),idle,IDLE)))
$(foreach part,$(POWER_PARTS),$(eval $(call power_rule,$(part),workload,WORKLOAD)))

# Judge the slice alone on the first instance's activity
.PHONY: checks-nfa_slice-idle_power checks-nfa_engine-idle_power
checks-nfa_slice-idle_power: $(POWER_WORK)/power_idle_u_slice0.txt $(POWER_WORK)/power_workload_u_slice0.txt
	@$(CHECK_JUDGE) $(POWER_WORK)/power_idle_u_slice0.txt --share-of $(POWER_WORK)/power_workload_u_slice0.txt \
	  --key idle_power --figure cell_power_mw --unit % --max $(IDLE_POWER_SHARE_MAX) \
	  --result $(CHECKS_OUT)/nfa_slice_idle_power.txt

# Judge the engine, with the top's own cells and the four slices
checks-nfa_engine-idle_power: $(foreach activity,idle workload,$(foreach part,$(POWER_PARTS),$(POWER_WORK)/power_$(activity)_$(part).txt))
	@$(CHECK_JUDGE) $(foreach part,$(POWER_PARTS),$(POWER_WORK)/power_idle_$(part).txt) --sum \
	  --share-of $(foreach part,$(POWER_PARTS),$(POWER_WORK)/power_workload_$(part).txt) \
	  --key idle_power --figure cell_power_mw --unit % --max $(IDLE_POWER_SHARE_MAX) \
	  --result $(CHECKS_OUT)/nfa_engine_idle_power.txt

# Run every check of a level
# Make goes on past a miss, so every check writes its line. The sessions run one
# at a time, so that the checks keep to their threads beside other jobs.
CHECKS_nfa_slice := slvt_share slice_utilization idle_power
CHECKS_nfa_engine := slvt_share slice_channels flat_setup flat_hold flat_skew idle_power
define level_checks_rule
checks-$(1):
	@status=0; $(MAKE) --no-print-directory -j1 -k $(foreach check,$(CHECKS_$(1)),checks-$(1)-$(check)) || status=1; \
	echo "== results of $(1)"; \
	for check in $(CHECKS_$(1)); do cat $(CHECKS_OUT)/$(1)_$$$$check.txt 2>/dev/null || echo "$$$$check none MISS"; done; \
	exit $$$$status
endef
$(foreach level,nfa_slice nfa_engine,$(eval $(call level_checks_rule,$(level))))

# Show that each check fails on a bad input
# Each bad input is made by a script in tests/cases/ from the real layout or
# activity, and every file of these runs stays in build/checks/bad/.
BAD_MAKE = $(MAKE) --no-print-directory -j1 -k CHECKS_OUT=$(CHECKS_BAD)
expect_miss = rm -f $(foreach key,$(2),$(CHECKS_BAD)/$(1)_$(key).txt); \
  if $(BAD_MAKE) $(3) $(foreach key,$(2),checks-$(1)-$(key)); then echo "checks-fails: $(1) passed a bad input"; exit 1; fi; \
  for key in $(2); do \
    grep -qE "^$$key [-+0-9.]+[a-z%]* MISS$$" $(CHECKS_BAD)/$(1)_$$key.txt || \
      { echo "checks-fails: $$key of $(1) wrote no measured miss"; exit 1; }; \
    echo "checks-fails: $$key of $(1) missed on the bad input, as it must"; \
  done

# Swap every other logic cell to SLVT for the share's bad input
define slvt_share_fails
	@mkdir -p $(CHECKS_BAD)
	@CASE_ODB_IN=$(CHECK_LAYOUT_$(1)).odb CASE_ODB_OUT=$(CHECKS_BAD)/$(1)_slvt_heavy.odb \
	  $(ROUTER_RUN) tests/cases/slvt_heavy.tcl 2>&1 | grep "^slvt_heavy:"
	@$(call expect_miss,$(1),slvt_share,CHECK_LAYOUT_$(1)=$(CHECKS_BAD)/$(1)_slvt_heavy)
endef

# Grow the slice's core, and busy the idle activity
checks-fails-nfa_slice:
	$(call slvt_share_fails,nfa_slice)
	@CASE_ODB_IN=$(CHECK_LAYOUT_nfa_slice).odb CASE_ODB_OUT=$(CHECKS_BAD)/nfa_slice_core_grown.odb \
	  $(ROUTER_RUN) tests/cases/core_grown.tcl 2>&1 | grep "^core_grown:"
	@$(call expect_miss,nfa_slice,slice_utilization,CHECK_LAYOUT_nfa_slice=$(CHECKS_BAD)/nfa_slice_core_grown)
	@python3 tests/cases/busy_activity.py $(CHECK_IDLE_ACTIVITY) $(CHECKS_BAD)/idle_busy.saif
	@$(call expect_miss,nfa_slice,idle_power,CHECK_IDLE_ACTIVITY=$(CHECKS_BAD)/idle_busy.saif)
	@echo "checks-fails-nfa_slice: every check missed on its bad input"

# Move a slice out of its channel, slow one slice's clock tree, and busy the idle activity
checks-fails-nfa_engine:
	$(call slvt_share_fails,nfa_engine)
	@python3 tests/cases/slice_moved.py $(CHECK_LAYOUT_nfa_engine).def $(CHECKS_BAD)/nfa_engine_slice_moved.def u_slice1 10
	@$(call expect_miss,nfa_engine,slice_channels,CHECK_LAYOUT_nfa_engine=$(CHECKS_BAD)/nfa_engine_slice_moved)
	@python3 tests/cases/slow_clock_spef.py $(CHECK_LAYOUT_nfa_slice).spef $(CHECKS_BAD)/nfa_slice_slow_clock.spef 3
	@$(call expect_miss,nfa_engine,flat_setup flat_hold flat_skew,\
	  CHECK_BLOCK_SPEF_u_slice3=$(CHECKS_BAD)/nfa_slice_slow_clock.spef)
	@python3 tests/cases/busy_activity.py $(CHECK_IDLE_ACTIVITY) $(CHECKS_BAD)/idle_busy.saif
	@$(call expect_miss,nfa_engine,idle_power,CHECK_IDLE_ACTIVITY=$(CHECKS_BAD)/idle_busy.saif)
	@echo "checks-fails-nfa_engine: every check missed on its bad input"
