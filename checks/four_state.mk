# Four-state reset simulation of the engine RTL

include tools/sim_checks.mk

FOUR_STATE_DIR := build/checks/four_state$(SIZE_SUFFIX)
FOUR_STATE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FOUR_STATE_MODELS := $(wildcard rtl/models/*.sv)
FOUR_STATE_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
FOUR_STATE_BAD := tests/cases/four_state_merge_no_reset.patch

.PHONY: four-state four-state-fails

# List the RTL found in folder $(1), the models and the bench in folder $(2)
define four_state_files
@mkdir -p $(2)
@printf '%s\n' $(patsubst rtl/%,$(1)/%,$(FOUR_STATE_RTL) $(FOUR_STATE_MODELS)) checks/four_state_tb.sv > $(2)/files.f
endef

# Simulate the list in folder $(1) and judge the run
define four_state_check
{ code=0; $(call SIM_CHECK_RUN,$(1)/files.f,nfa_four_state_tb,$(FOUR_STATE_CELLS)) > $(1)/run.log 2>&1 || code=$$?; \
  grep "^four-state:" $(1)/run.log | grep -v "UNKNOWN\|FAIL\|PASS\|checks," || true; \
  python3 checks/four_state.py $(1)/run.log --exit-code $$code; }
endef

four-state:
	@echo "== four-state reset simulation of nfa_engine"
	$(call four_state_files,rtl,$(FOUR_STATE_DIR)/rtl)
	$(call four_state_check,$(FOUR_STATE_DIR)/rtl)

# Remove the reset of the merge unit's output head in a copy of the RTL, which must make the check fail
four-state-fails:
	@echo "== four-state reset simulation of an RTL copy without the reset of the merge unit's output head"
	rm -rf $(FOUR_STATE_DIR)/bad
	mkdir -p $(FOUR_STATE_DIR)/bad
	cp -r rtl $(FOUR_STATE_DIR)/bad/rtl
	patch -s -d $(FOUR_STATE_DIR)/bad -p1 < $(FOUR_STATE_BAD)
	$(call four_state_files,$(FOUR_STATE_DIR)/bad/rtl,$(FOUR_STATE_DIR)/bad/run)
	if $(call four_state_check,$(FOUR_STATE_DIR)/bad/run) > $(FOUR_STATE_DIR)/bad/check.log 2>&1; then \
	  cat $(FOUR_STATE_DIR)/bad/check.log; \
	  echo "four-state-fails: the check passed an RTL without the reset of the merge unit's output head"; exit 1; fi
	tail -3 $(FOUR_STATE_DIR)/bad/check.log
	grep -q "UNKNOWN.*m_axis_tvalid" $(FOUR_STATE_DIR)/bad/run/run.log || \
	  { echo "four-state-fails: the check failed, but not on m_axis_tvalid"; exit 1; }
	@echo "four-state-fails: the check failed on the RTL without the reset of the merge unit's output head, as it must"
