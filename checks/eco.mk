# Instances touched by an ECO round

# An ECO round may touch 3% of the base's placed instances, taps and fill left out
ECO_TOUCHED_MAX := 3

# Base revision's routed DEF of a level, and the ECO round's DEF
# ECO_DEF has no default, so the check misses until a round names it.
eco_base_def = $(or $(ECO_BASE_DEF),build/$(1)/route.def)
ECO_DEF ?=

# Count the touched instances, and judge their share and any other change
define eco_touched_rule
.PHONY: checks-eco-touched-$(1)
checks-eco-touched-$(1):
	@echo "== eco_touched of $(1)"
	@mkdir -p $(CHECKS_WORK) $(CHECKS_OUT)
	@rm -f $(CHECKS_WORK)/$(1)_eco_touched.txt
	@if $$(call check_inputs,$$(call eco_base_def,$(1)) $$(or $$(ECO_DEF),ECO_DEF)); then \
	  python3 checks/eco_touched.py $$(call eco_base_def,$(1)) $$(ECO_DEF) --max-share $(ECO_TOUCHED_MAX) \
	    --report $(CHECKS_WORK)/$(1)_eco_touched.txt || true; fi
	@status=0; \
	$(CHECK_JUDGE) $(CHECKS_WORK)/$(1)_eco_touched.txt --key eco_touched --figure touched_share --unit % \
	  --max $(ECO_TOUCHED_MAX) --result $(CHECKS_OUT)/$(1)_eco_touched.txt || status=1; \
	$(CHECK_JUDGE) $(CHECKS_WORK)/$(1)_eco_touched.txt --key eco_other_changes --figure other_changes \
	  --max 0 --result $(CHECKS_OUT)/$(1)_eco_other_changes.txt || status=1; \
	exit $$$$status
endef
$(foreach level,nfa_slice nfa_engine,$(eval $(call eco_touched_rule,$(level))))

# Expect one result of the ECO check on a bad DEF to miss on a measured figure
# The rule fails as a whole, so make's own error is expected and hidden.
define eco_expect_miss
rm -f $(CHECKS_BAD)/$(LEVEL)_$(1).txt; \
if $(BAD_MAKE) ECO_DEF=$(2) checks-eco-touched-$(LEVEL) 2>/dev/null; then echo "checks-fails: $(1) passed $(2)"; exit 1; fi; \
grep -qE "^$(1) [-+0-9.]+%? MISS$$" $(CHECKS_BAD)/$(LEVEL)_$(1).txt || \
  { echo "checks-fails: $(1) wrote no measured miss on $(2)"; exit 1; }; \
echo "checks-fails: $(1) missed on $(2), as it must"
endef

# Move 4% of the level's standard cells, and then move a macro alone
.PHONY: checks-fails-eco-touched
checks-fails-eco-touched:
	@mkdir -p $(CHECKS_BAD)
	@python3 tests/cases/eco_moved.py $(call eco_base_def,$(LEVEL)) $(CHECKS_BAD)/$(LEVEL)_eco_moved.def --move 4
	@$(call eco_expect_miss,eco_touched,$(CHECKS_BAD)/$(LEVEL)_eco_moved.def)
	@python3 tests/cases/eco_moved.py $(call eco_base_def,$(LEVEL)) $(CHECKS_BAD)/$(LEVEL)_eco_macro.def --macro
	@$(call eco_expect_miss,eco_other_changes,$(CHECKS_BAD)/$(LEVEL)_eco_macro.def)
	@echo "checks-fails-eco-touched: the ECO check missed on both bad rounds of $(LEVEL), as it must"

# Judge the ECO revision with the project's own checks
# Its results go to build/checks/eco: the instances that each level's last
# round touched, and every check of the levels on the revision's layouts,
# with the flat timing at the revision's period.
# The power checks read the bench's activity with the core clock at the
# revision's period, from a folder of its own.
ECO_CHECKS_OUT = $(CHECKS_OUT)/eco
ECO_PERIOD_NS := 0.666
ECO_ACTIVITY_DIR := build/checks/activity_eco
ECO_CHECK_VARS = CHECKS_OUT=$(ECO_CHECKS_OUT) CHECK_ACTIVITY_DIR=$(ECO_ACTIVITY_DIR) CHECK_LAYOUT_nfa_slice=build/nfa_slice_eco/final \
  CHECK_LAYOUT_nfa_engine=build/nfa_engine_eco/final CHECK_BLOCK_LEF=build/nfa_slice_eco/abstract/nfa_slice.lef \
  CHECK_BLOCK_TYP_LIB=build/nfa_slice_eco/abstract/nfa_slice_typ.lib CHECK_PERIOD_SDC=$(ECO_PERIOD_SDC)

.PHONY: eco-checks activity-eco
eco-checks:
	@rm -f $(ECO_CHECKS_OUT)/nfa_*.txt
	@status=0; \
	$(MAKE) --no-print-directory activity-eco || status=1; \
	for level in nfa_slice nfa_engine; do \
	  $(MAKE) --no-print-directory $(ECO_CHECK_VARS) ECO_DEF=build/$${level}_eco/final.def checks-eco-touched-$$level || status=1; \
	  $(MAKE) --no-print-directory $(ECO_CHECK_VARS) checks-$$level || status=1; \
	done; \
	exit $$status

# Activity of the bench's idle and workload runs at the revision's period
activity-eco:
	$(MAKE) --no-print-directory ACTIVITY_DIR=$(ECO_ACTIVITY_DIR) ACTIVITY_PERIOD=$(ECO_PERIOD_NS) activity
