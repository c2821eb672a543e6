# Timing of the routed levels at the ECO revision's period
# Each level is timed alone, the top on the slice's views, and both flat, in
# one session a mode and check. Setup is taken at the slow corner and hold at
# the fast one. An empty FEAS_PERIOD_SDC times the base period.

FEAS_OUT ?= build/feasibility
FEAS_PERIOD_SDC ?= constraints/eco/period.sdc
FEAS_SDC_DIR ?= constraints
FEAS_BLOCK_LIB_DIR = $(dir $(CHECK_BLOCK_LEF))
FEAS_VIEWS := slice top flat
FEAS_SESSIONS := func_setup func_hold shift_setup shift_hold
FEAS_CORNER_setup := slow
FEAS_CORNER_hold := fast
FEAS_REPORTS := $(foreach view,$(FEAS_VIEWS),$(foreach session,$(FEAS_SESSIONS),$(FEAS_OUT)/$(view)_$(session).txt))

feasibility% $(FEAS_OUT)/%: override NUM_CORES = $(CHECK_THREADS)

# Inputs of each view at a corner
feas_corner = $(CHECK_CORNER_$(FEAS_CORNER_$(1)))
feas_libs_slice = $(call check_cell_libs,$(call feas_corner,$(1))) $(call check_sram_libs,nfa_slice)
feas_libs_top = $(call check_cell_libs,$(call feas_corner,$(1))) $(call check_sram_libs,nfa_engine) \
  $(FEAS_BLOCK_LIB_DIR)nfa_slice_$(FEAS_CORNER_$(1)).lib
feas_libs_flat = $(call check_cell_libs,$(call feas_corner,$(1))) $(call check_sram_libs,nfa_slice) $(call check_sram_libs,nfa_engine)
FEAS_NETLISTS_slice = $(CHECK_LAYOUT_nfa_slice).v
FEAS_NETLISTS_top = $(CHECK_LAYOUT_nfa_engine).v
FEAS_NETLISTS_flat = $(CHECK_LAYOUT_nfa_engine).v $(CHECK_LAYOUT_nfa_slice).v
FEAS_SPEF_slice = $(CHECK_LAYOUT_nfa_slice).spef
FEAS_SPEF_top = $(CHECK_LAYOUT_nfa_engine).spef
FEAS_SPEF_flat = $(CHECK_LAYOUT_nfa_engine).spef
FEAS_TOP_slice := nfa_slice
FEAS_TOP_top := nfa_engine
FEAS_TOP_flat := nfa_engine
FEAS_LEVEL_slice := nfa_slice
FEAS_LEVEL_top := nfa_engine
FEAS_LEVEL_flat := nfa_engine

# Time one view in one mode and check
define feasibility_rule
$(FEAS_OUT)/$(1)_$(2)_$(3).txt: FORCE
	@echo "== feasibility of the $(1) view, $(3) in $(2) mode"
	@mkdir -p $(FEAS_OUT)
	@rm -f $$@
	@if $$(call check_inputs,$$(FEAS_NETLISTS_$(1)) $$(FEAS_SPEF_$(1)) $$(call feas_libs_$(1),$(3))); then \
	$$(call check_router,checks/feasibility.tcl,$(FEAS_OUT)/$(1)_$(2)_$(3),\
	  CHECK_LIBS="$$(call feas_libs_$(1),$(3))" CHECK_NETLISTS="$$(FEAS_NETLISTS_$(1))" CHECK_TOP=$(FEAS_TOP_$(1)) \
	  CHECK_SDC="$$(FEAS_PERIOD_SDC) $$(FEAS_SDC_DIR)/$(FEAS_LEVEL_$(1)).$(2).sdc" CHECK_CORNER=$(FEAS_CORNER_$(3)) \
	  CHECK_SPEF=$$(FEAS_SPEF_$(1)) $(if $(filter flat,$(1)),CHECK_BLOCK_SPEFS="$$(FLAT_BLOCK_SPEFS)") \
	  CHECK_VIEW=$(1) CHECK_CHECK=$(3) CHECK_REPORT=$$@ CHECK_PATHS=$(FEAS_OUT)/$(1)_$(2)_$(3)_paths.txt); fi
endef
$(foreach view,$(FEAS_VIEWS),$(foreach mode,func shift,$(foreach check,setup hold,\
  $(eval $(call feasibility_rule,$(view),$(mode),$(check))))))

# Time every view, two sessions at a time, and gather the classes into one table
.PHONY: feasibility feasibility-table
feasibility:
	@$(MAKE) --no-print-directory -j2 -k $(FEAS_REPORTS) || true
	@$(MAKE) --no-print-directory feasibility-table

feasibility-table:
	@python3 checks/feasibility_table.py $(FEAS_REPORTS) --out $(FEAS_OUT)/summary.txt

# Repair a copy of a routed level at the ECO period, and count what the repair touched
# The repair sees the extracted wires of the copy, and estimates the nets that it changes.
# FEAS_TRIAL_TAG names a trial with other options, in a folder of its own.
FEAS_TRIAL_SETUP_ARGS ?=
FEAS_TRIAL_HOLD_ARGS ?=
FEAS_TRIAL_TAG ?= default
FEAS_TRIAL_OUT = $(FEAS_OUT)/trial_$(FEAS_TRIAL_TAG)
feas_trial_libs = $(call check_cell_libs,$(1)) $(call check_sram_libs,$(2)) \
  $(if $(filter nfa_engine,$(2)),$(FEAS_BLOCK_LIB_DIR)nfa_slice_$(3).lib)

.PHONY: $(foreach level,nfa_slice nfa_engine,feasibility-trial-$(level))
$(foreach level,nfa_slice nfa_engine,feasibility-trial-$(level)): feasibility-trial-%:
	@echo "== trial repair of $* at the ECO period"
	@mkdir -p $(FEAS_TRIAL_OUT)
	@rm -f $(FEAS_TRIAL_OUT)/$*.txt
	@$(call check_inputs,$(CHECK_LAYOUT_$*).odb)
	cp $(CHECK_LAYOUT_$*).odb $(FEAS_TRIAL_OUT)/$*.odb
	@$(call check_router,checks/eco_trial.tcl,$(FEAS_TRIAL_OUT)/$*,\
	  CHECK_LIBS_SLOW="$(call feas_trial_libs,SS,$*,slow)" CHECK_LIBS_FAST="$(call feas_trial_libs,FF,$*,fast)" \
	  CHECK_ODB=$(FEAS_TRIAL_OUT)/$*.odb CHECK_SDC="$(FEAS_PERIOD_SDC) $(FEAS_SDC_DIR)/$*.func.sdc" \
	  PLATFORM_DIR=$(PLATFORM_DIR) CHECK_SPEF=$(FEAS_TRIAL_OUT)/$*.spef CHECK_SETUP_ARGS="$(FEAS_TRIAL_SETUP_ARGS)" \
	  CHECK_HOLD_ARGS="$(FEAS_TRIAL_HOLD_ARGS)" \
	  CHECK_REPORT=$(FEAS_TRIAL_OUT)/$*.txt CHECK_CHANGES=$(FEAS_TRIAL_OUT)/$*_changes.txt)
	@test -f $(FEAS_TRIAL_OUT)/$*.txt
