# Equivalence of the layout netlist against the RTL

# Set the levels, run folder and budgets
EQUIV_LEVELS := nfa_slice nfa_engine
EQUIV_DIR ?= build/equiv$(SIZE_SUFFIX)
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 600
EQUIV_RSS_GB ?= 8

# Take the flow's last netlist unless EQUIV_NETLIST names another
EQUIV_NETLIST_nfa_slice ?= build/nfa_slice$(SIZE_SUFFIX)/final.v
EQUIV_NETLIST_nfa_engine ?= build/nfa_engine$(SIZE_SUFFIX)/final.v

# Name the RTL, macros and black boxes of each level
# The SRAMs are compared as Liberty cells and the slice as a box of the
# reference, both at their pins alone.
EQUIV_JSON_nfa_slice := designs/nfa_slice.json
EQUIV_JSON_nfa_engine := design.json
EQUIV_BOXES_nfa_slice :=
EQUIV_BOXES_nfa_engine := nfa_slice
EQUIV_MACROS_nfa_slice := fakeram7_64x256
EQUIV_MACROS_nfa_engine := fakeram_256x64 fakeram7_64x28

# Guide the search with the synthesis stages
# The slice needs them, because without them the search gave no answer in
# a budget of 20 minutes. The top's stages leave the slice undefined and can't be read, and
# the top is proved in seconds without them.
EQUIV_HINTS_nfa_slice := build/nfa_slice$(SIZE_SUFFIX)/synth/stages
EQUIV_HINTS_nfa_engine :=

# Pick the gate that the bad-input target inverts
EQUIV_BAD_PIN_nfa_slice := busy_register$$_DFF_P_/D
EQUIV_BAD_PIN_nfa_engine := u_ahb_slave.ahb_rdata[0]$$_SDFF_PP0_/D

# List the libraries of every threshold voltage
# Layout repair places SLVT cells, which synthesis leaves out.
EQUIV_VTS := RVT LVT SLVT
EQUIV_GROUPS := AO INVBUF OA SIMPLE SEQ
EQUIV_PHYSICAL := TAPCELL* FILLER* DECAP*
EQUIV_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
equiv_liberty = $(foreach vt,$(EQUIV_VTS),$(foreach group,$(EQUIV_GROUPS),\
  $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
  $(foreach macro,$(EQUIV_MACROS_$(1)),$(EQUIV_LIB_DIR)/$(macro).lib)

# Find the run folder, netlist and hints of a level
# The checker refuses paths through a link and inputs in its own folder, so the
# run folder is a real path and the inputs lie in in/ below it.
equiv_comma := ,
equiv_space := $(subst x, ,x)
equiv_netlist = $(or $(EQUIV_NETLIST),$(EQUIV_NETLIST_$(1)))
equiv_work = $(shell realpath -m $(EQUIV_DIR))/$(1)
equiv_hints = $(if $(EQUIV_HINTS_$(1)),$(realpath $(EQUIV_HINTS_$(1))))
equiv_yaml_list = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(foreach item,$(1),'$(item)')))

# Write the reference, netlist copy and job into run folder $(2)
define equiv_prepare
@test -f $(3) || { echo "equiv: no netlist $(3)"; exit 1; }
@$(if $(EQUIV_HINTS_$(1)),$(if $(call equiv_hints,$(1)),echo "equiv: hints from $(EQUIV_HINTS_$(1))",echo "equiv: no $(EQUIV_HINTS_$(1)), synthesize $(1) first"; exit 1),true)
@rm -rf $(2)
@mkdir -p $(2)/in
@echo "equiv: reference of $(1) from $(EQUIV_JSON_$(1))"
@$(SYNTH_EXE) ref --top $(1) $(addprefix --lib ,$(call equiv_liberty,$(1))) $(addprefix --blackbox ,$(EQUIV_BOXES_$(1))) \
  $(addprefix -D ,$(RTL_DEFINES)) --remove-port scan_out --threads $(EQUIV_THREADS) --findings $(2)/in/reference.findings -o $(2)/in/reference.v \
  $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(EQUIV_JSON_$(1))) \
  > $(2)/reference.log 2>&1 || { tail -20 $(2)/reference.log; echo "equiv: the reference of $(1) failed"; exit 1; }
@test -s $(2)/in/reference.v -a -f $(2)/in/reference.v.boxes -a -f $(2)/in/reference.findings
@! grep "^stop" $(2)/in/reference.findings
@echo "equiv: reference findings $$(cut -d' ' -f1 $(2)/in/reference.findings | sort | uniq -c | xargs)"
@echo "equiv: netlist copy of $(3)"
@python3 $(TOOLS_DIR)/equiv_netlist.py $(3) $(2)/in/netlist.v --top $(1) --remove-port scan_out \
  $(foreach cell,$(EQUIV_PHYSICAL),--physical '$(cell)')
@sed -e "s|@LIBERTY@|$(call equiv_yaml_list,$(call equiv_liberty,$(1)))|" -e "s|@HINTS@|$(call equiv_yaml_list,$(call equiv_hints,$(1)))|" \
  -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL_S@|$(EQUIV_WALL_S)|" -e "s|@RSS_GB@|$(EQUIV_RSS_GB)|" \
  $(TOOLS_DIR)/equiv_$(1).yaml > $(2)/job.yaml
endef

# Run the checker in run folder $(2)
# The time-out stops a run that overstays its own budget. Exit 0 is a proof,
# 1 a difference, 2 no answer, 3 to 5 a refused or broken run, and 124 or 137
# the time-out.
define equiv_check
@echo "equiv: checking $(1), at most $(EQUIV_WALL_S) s on $(EQUIV_THREADS) threads"
@set +e; start=$$(date +%s); \
  (cd $(2) && timeout --kill-after=30 $$(($(EQUIV_WALL_S) + 120)) $(EQUIV_RUN) job.yaml) 2>&1 | tee $(2)/check.log \
  | grep --line-buffered "search is at work" | sed -u 's/^eqcheck: /equiv: /'; \
  rc=$${PIPESTATUS[0]}; echo $$rc > $(2)/exit_code; \
  echo "equiv: $(1) took $$(($$(date +%s) - start)) s, exit $$rc"
@grep -h "Verdict:" $(2)/check.log | sed 's/.*Verdict: /equiv: /' || echo "equiv: the checker gave no verdict"
endef

# Keep the including Makefile's default goal
equiv_default_goal := $(.DEFAULT_GOAL)

# Check both levels
.PHONY: equiv equiv-fails $(addprefix equiv-,$(EQUIV_LEVELS)) $(addprefix equiv-fails-,$(EQUIV_LEVELS))
equiv: $(addprefix equiv-,$(EQUIV_LEVELS))
equiv-fails: $(addprefix equiv-fails-,$(EQUIV_LEVELS))

# Prove the level's netlist equal to its RTL
# Only exit 0 with its verdict passes.
define equiv_level
equiv-$(1):
	@echo "== equivalence of $(1)"
	$$(call equiv_prepare,$(1),$$(call equiv_work,$(1)),$$(call equiv_netlist,$(1)))
	$$(call equiv_check,$(1),$$(call equiv_work,$(1)))
	@if [ "$$$$(cat $$(call equiv_work,$(1))/exit_code)" != 0 ] || ! grep -q "Verdict: EQUIVALENT (exit 0)" $$(call equiv_work,$(1))/check.log; then \
	  tail -20 $$(call equiv_work,$(1))/check.log | cut -c1-400; echo "equiv-$(1): FAILED, see $$(call equiv_work,$(1))/check.log"; exit 1; fi
	@echo "equiv-$(1): passed"

# Show that the check fails on a copy of the netlist with one gate inverted
equiv-fails-$(1):
	@echo "== equivalence of $(1) with one gate altered"
	$$(call equiv_prepare,$(1),$$(call equiv_work,$(1)_bad),$$(call equiv_netlist,$(1)))
	@python3 tests/cases/alter_gate.py $$(call equiv_work,$(1)_bad)/in/netlist.v $$(call equiv_work,$(1)_bad)/in/altered.v \
	  --pin '$$(EQUIV_BAD_PIN_$(1))'
	@mv $$(call equiv_work,$(1)_bad)/in/altered.v $$(call equiv_work,$(1)_bad)/in/netlist.v
	$$(call equiv_check,$(1),$$(call equiv_work,$(1)_bad))
	@if [ "$$$$(cat $$(call equiv_work,$(1)_bad)/exit_code)" != 1 ] || ! grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $$(call equiv_work,$(1)_bad)/check.log; then \
	  tail -20 $$(call equiv_work,$(1)_bad)/check.log | cut -c1-400; echo "equiv-fails-$(1): the checker did not find the altered gate"; exit 1; fi
	@echo "equiv-fails-$(1): the check failed on the altered netlist, as it must"
endef

$(foreach level,$(EQUIV_LEVELS),$(eval $(call equiv_level,$(level))))
.DEFAULT_GOAL := $(equiv_default_goal)
