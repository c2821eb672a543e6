# Timing ECO of the routed base

# Rounds of each level
# Round N runs eco/<level>_<N>.tcl on the result of the round before, the
# first on the base's routed database and its extraction.
ECO_ROUNDS_nfa_slice := 1
ECO_ROUNDS_nfa_engine := 1
ECO_PERIOD_SDC := constraints/eco/period.sdc
ECO_SETUP_MARGIN ?= 10
ECO_HOLD_MARGIN ?= 5
ECO_HOLD_BUFFER_PS ?= 30
eco_build = build/$(1)_eco
eco_last = $(call eco_build,$(1))/round$(ECO_ROUNDS_$(1))

# Build the revision of a level in a folder of its own
# The base is built first and stays as it is. The top's rounds time the
# slices on the slice's ECO views, and its GDS merges the slice's ECO layout.
.PHONY: eco
eco:
	$(MAKE) --no-print-directory LEVEL=$(LEVEL) all
	$(foreach block,$(BLOCKS),$(MAKE) --no-print-directory LEVEL=$(block) eco;)
	$(MAKE) --no-print-directory LEVEL=$(LEVEL) BUILD=$(call eco_build,$(LEVEL)) ECO_BASE=build/$(LEVEL) \
	  ROUTED=$(call eco_last,$(LEVEL)) SCAN_CHAINS=build/$(LEVEL)/scan_chains.tsv \
	  SDC=$(call eco_build,$(LEVEL))/func.sdc SDC_FILE=$(abspath $(call eco_build,$(LEVEL))/func.sdc) \
	  $(foreach block,$(BLOCKS),BLOCK_BUILD_$(block)=$(call eco_build,$(block))) final abstract

# Rounds, inside the revision's own make
ifdef ECO_BASE

# Write the revision's function constraints as one file
# The flow's stages read one SDC, so the period file goes ahead of the level's own.
$(BUILD)/func.sdc: FORCE
	@mkdir -p $(BUILD)
	@cat $(ECO_PERIOD_SDC) constraints/$(LEVEL).func.sdc > $@.tmp
	@if cmp -s $@.tmp $@; then rm $@.tmp; else mv $@.tmp $@; fi

RUN_ROUTE_SCRIPT = $(ORFS_ROUTE) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2)

# Run one round on the result of the one before
define eco_round
$(STAMPS)/round$(1): $(2).odb $(BUILD)/func.sdc FORCE
	@mkdir -p $(STAMPS)
	@$$(STAMP) $$@ $(2).odb $(3) $(BUILD)/func.sdc eco/load.tcl eco/finish.tcl eco/$(LEVEL)_$(1).tcl \
	  $$(ROUTE_CONFIG) $$(LEVEL_CONFIG) $$(BLOCK_VIEWS) --set "margins=$$(ECO_SETUP_MARGIN) $$(ECO_HOLD_MARGIN) $$(ECO_HOLD_BUFFER_PS)" \
	  --set "tool=$$(ROUTER_VERSION)"

$(BUILD)/round$(1).odb: $(STAMPS)/round$(1)
	@echo "== ECO round $(1) of $(LEVEL)"
	mkdir -p $$(RESULTS) $(BUILD)/reports
	$$(call RUN_ROUTE_SCRIPT,eco/$(LEVEL)_$(1).tcl,eco_round$(1)) ECO_INPUT=$$(abspath $(2).odb) \
	  ECO_SPEF=$$(abspath $(3)) ECO_SDC_FILES="$$(abspath $(BUILD)/func.sdc)" \
	  ECO_OUTPUT=$$(abspath $(BUILD)/round$(1).odb.tmp) ECO_SPEF_OUTPUT=$$(abspath $(BUILD)/round$(1).spef) \
	  ECO_DRC_REPORT=$$(abspath $(BUILD)/reports/round$(1)_drc.rpt) \
	  ECO_SETUP_MARGIN=$$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$$(ECO_HOLD_MARGIN) \
	  ECO_HOLD_BUFFER_PS=$$(ECO_HOLD_BUFFER_PS) > $(BUILD)/reports/round$(1).log 2>&1 || \
	  { tail -20 $(BUILD)/reports/round$(1).log; exit 1; }
	@grep -h "^eco:" $(BUILD)/reports/round$(1).log
	cp $(BUILD)/func.sdc $(BUILD)/round$(1).sdc
	mv $(BUILD)/round$(1).odb.tmp $(BUILD)/round$(1).odb
endef

# The first round starts from the base's routed database and final extraction
$(eval $(call eco_round,1,$(ECO_BASE)/route,$(ECO_BASE)/final.spef))
$(foreach round,$(wordlist 2,$(ECO_ROUNDS_$(LEVEL)),2 3 4 5 6),\
  $(eval $(call eco_round,$(round),$(BUILD)/round$(shell echo $$(($(round) - 1))),$(BUILD)/round$(shell echo $$(($(round) - 1))).spef)))

endif

# Hand-off views of the revision of a level
# The views come from the revision's routed layout and abstract, and each
# mode's SDC reads the period file ahead of the level's own. The top's session
# reads the slice's ECO views.
.PHONY: handoff-eco
handoff-eco:
	$(MAKE) --no-print-directory LEVEL=$(LEVEL) HANDOFF_LAYOUT=$(call eco_build,$(LEVEL))/final \
	  HANDOFF_ABSTRACT=$(call eco_build,$(LEVEL))/abstract HANDOFF_DIR=$(call eco_build,$(LEVEL))/handoff HANDOFF_BAD_DIR=$(call eco_build,$(LEVEL))/handoff_bad \
	  HANDOFF_SDC_func="$(ECO_PERIOD_SDC) constraints/$(LEVEL).func.sdc" \
	  HANDOFF_SDC_shift="$(ECO_PERIOD_SDC) constraints/$(LEVEL).shift.sdc" \
	  $(foreach block,$(BLOCKS),BLOCK_BUILD_$(block)=$(call eco_build,$(block))) handoff handoff-check-fails
