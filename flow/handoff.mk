# Hand-off views of a level

# Routed layout and abstract that the views come from
# HANDOFF_LAYOUT names the final views without their suffix. Point both at
# another build folder to hand off a revision without rebuilding it.
HANDOFF_LAYOUT ?= $(BUILD)/final
HANDOFF_ABSTRACT ?= $(BUILD)/abstract
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_BAD_DIR ?= $(BUILD)/handoff_bad

# Constraint files of each mode, read in this order
# A revision lists its own file first, such as the one that sets the core period.
HANDOFF_MODES := func shift
HANDOFF_SDC_func ?= constraints/$(LEVEL).func.sdc
HANDOFF_SDC_shift ?= constraints/$(LEVEL).shift.sdc

# Corners of the Liberty and SPEF views
# The kit has one RC corner, so the one extraction stands for all three.
HANDOFF_CORNERS := slow typ fast

handoff_check = python3 checks/handoff_check.py $(1) --top $(LEVEL) --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES)

# Write the stand-alone SDC of one mode
define handoff_sdc
$(call RUN_SCRIPT,flow/common/handoff_sdc.tcl,handoff_sdc_$(1)) CORNERS="$(HANDOFF_CORNERS)" \
  ODB_FILE=$(abspath $(HANDOFF_LAYOUT).odb) SPEF_FILE=$(abspath $(HANDOFF_LAYOUT).spef) \
  HANDOFF_SDC_FILES="$(abspath $(HANDOFF_SDC_$(1)))" HANDOFF_SDC=$(abspath $(HANDOFF_DIR).tmp/$(LEVEL).$(1).sdc) | \
  grep "^handoff_sdc:\|ERROR"
endef

.PHONY: handoff handoff-check-fails handoff-all
handoff: $(HANDOFF_LAYOUT).odb $(HANDOFF_ABSTRACT)/$(LEVEL).lef
	@echo "== hand-off views of $(LEVEL)"
	rm -rf $(HANDOFF_DIR).tmp
	mkdir -p $(HANDOFF_DIR).tmp
	cp $(HANDOFF_LAYOUT).gds $(HANDOFF_DIR).tmp/$(LEVEL).gds
	cp $(HANDOFF_LAYOUT).v $(HANDOFF_DIR).tmp/$(LEVEL).v
	cp $(HANDOFF_ABSTRACT)/$(LEVEL).lef $(HANDOFF_DIR).tmp/$(LEVEL).lef
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_ABSTRACT)/$(LEVEL)_$$corner.lib $(HANDOFF_DIR).tmp/$(LEVEL)_$$corner.lib; \
	  cp $(HANDOFF_LAYOUT).spef $(HANDOFF_DIR).tmp/$(LEVEL)_$$corner.spef; \
	done
	@echo "handoff: the kit has one RC corner, so the SPEF of every corner is the same extraction"
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$(mode));)
	$(call handoff_check,$(HANDOFF_DIR).tmp)
	cd $(HANDOFF_DIR).tmp && sha256sum * > SHA256SUMS
	rm -rf $(HANDOFF_DIR)
	mv $(HANDOFF_DIR).tmp $(HANDOFF_DIR)
	@ls -l $(HANDOFF_DIR)

# Show that the check fails on a folder whose function SDC sources a file
# and whose LEF names another cell than the GDS
handoff-check-fails:
	@echo "== hand-off check on a bad folder"
	@test -f $(HANDOFF_DIR)/$(LEVEL).func.sdc || { echo "handoff-check-fails: run make handoff first"; exit 1; }
	rm -rf $(HANDOFF_BAD_DIR)
	mkdir -p $(HANDOFF_BAD_DIR)
	for file in $(HANDOFF_DIR)/*; do ln -s $(abspath $(HANDOFF_DIR))/$$(basename $$file) $(HANDOFF_BAD_DIR)/; done
	rm $(HANDOFF_BAD_DIR)/$(LEVEL).func.sdc $(HANDOFF_BAD_DIR)/$(LEVEL).lef
	{ echo "source /opt/signoff/sdc.tcl"; cat $(HANDOFF_DIR)/$(LEVEL).func.sdc; } > $(HANDOFF_BAD_DIR)/$(LEVEL).func.sdc
	sed 's/^MACRO $(LEVEL)$$/MACRO $(LEVEL)_renamed/' $(HANDOFF_DIR)/$(LEVEL).lef > $(HANDOFF_BAD_DIR)/$(LEVEL).lef
	if $(call handoff_check,$(HANDOFF_BAD_DIR)) > $(HANDOFF_BAD_DIR).log; then \
	  cat $(HANDOFF_BAD_DIR).log; echo "handoff-check-fails: the check passed a bad folder"; exit 1; fi
	grep "reads another file\|LEF names" $(HANDOFF_BAD_DIR).log
	grep -q "sdc func: line 1 reads another file" $(HANDOFF_BAD_DIR).log || \
	  { echo "handoff-check-fails: the sourced file was not reported"; exit 1; }
	grep -q "the LEF names $(LEVEL)_renamed and the GDS $(LEVEL)" $(HANDOFF_BAD_DIR).log || \
	  { echo "handoff-check-fails: the renamed LEF cell was not reported"; exit 1; }
	@echo "handoff-check-fails: the check failed on the bad folder, as it must"

# Hand-off views of both levels in both revisions and in the derivative
# The ECO revision and the derivative are built first where their inputs
# changed; each folder is checked, and the check is shown to fail on a bad copy of it.
handoff-all:
	$(MAKE) --no-print-directory LEVEL=nfa_engine eco
	$(MAKE) --no-print-directory LEVEL=nfa_engine POSITIONS=1024 all
	$(foreach level,nfa_slice nfa_engine,$(MAKE) --no-print-directory LEVEL=$(level) handoff handoff-check-fails && \
	  $(MAKE) --no-print-directory LEVEL=$(level) handoff-eco && \
	  $(MAKE) --no-print-directory LEVEL=$(level) POSITIONS=1024 handoff handoff-check-fails &&) true
	@echo "handoff-all: $(foreach build,nfa_slice nfa_engine nfa_slice_eco nfa_engine_eco nfa_slice_p1024 nfa_engine_p1024,build/$(build)/handoff)"
