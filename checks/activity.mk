# Switching activity of the RTL bench for power

include tools/sim_checks.mk

ACTIVITY_DIR ?= build/checks/activity$(SIZE_SUFFIX)
ACTIVITY_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ACTIVITY_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
ACTIVITY_PERIOD ?= $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
ACTIVITY_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
ACTIVITY_SCOPE := nfa_engine_tb.dut
ACTIVITY_RUN = $(call SIM_CHECK_RUN,$(ACTIVITY_DIR)/files.f,nfa_engine_tb,$(ACTIVITY_CELLS)) \
  +test=$(1) +period_ns=$(ACTIVITY_PERIOD)

.PHONY: activity activity-fails

activity: $(ACTIVITY_DIR)/idle.saif $(ACTIVITY_DIR)/workload.saif
	python3 checks/activity.py summary idle=$(ACTIVITY_DIR)/idle.json workload=$(ACTIVITY_DIR)/workload.json \
	  --out $(ACTIVITY_DIR)/summary.txt

$(ACTIVITY_DIR)/files.f: design.json checks/activity.mk
	@mkdir -p $(ACTIVITY_DIR)
	printf '%s\n' $(ACTIVITY_RTL) $(ACTIVITY_BENCH) > $@

# Run a test for its verdict and window, then again with the activity of that window
$(ACTIVITY_DIR)/%.saif: $(ACTIVITY_DIR)/files.f $(ACTIVITY_RTL) $(ACTIVITY_BENCH) checks/activity.py
	@echo "== activity of +test=$*"
	code=0; $(call ACTIVITY_RUN,$*) > $(ACTIVITY_DIR)/$*.log 2>&1 || code=$$?; \
	  python3 checks/activity.py window $(ACTIVITY_DIR)/$*.log --test $* --exit-code $$code --out $(ACTIVITY_DIR)/$*.window
	read from to < $(ACTIVITY_DIR)/$*.window; \
	  $(call ACTIVITY_RUN,$*) $(call SIM_CHECK_ACTIVITY,$@.tmp,$(ACTIVITY_SCOPE),$$from,$$to) \
	  $(call SIM_CHECK_STATUS,$(ACTIVITY_DIR)/$*.status) > $(ACTIVITY_DIR)/$*.activity.log 2>&1 || true
	$(call SIM_CHECK_TIMED_OUT,$(ACTIVITY_DIR)/$*.status) || \
	  { tail -5 $(ACTIVITY_DIR)/$*.activity.log; echo "activity: the run of $* ended before its window closed"; exit 1; }
	python3 checks/activity.py saif $@.tmp --test $* --verdict-log $(ACTIVITY_DIR)/$*.log \
	  --run-log $(ACTIVITY_DIR)/$*.activity.log --period $(ACTIVITY_PERIOD) --stats $(ACTIVITY_DIR)/$*.json
	mv $@.tmp $@

# Check a SAIF file whose window, slice scope and names are wrong
activity-fails:
	@echo "== activity check on a bad SAIF file"
	@mkdir -p $(ACTIVITY_DIR)
	if python3 checks/activity.py saif tests/cases/activity_bad.saif --from-ps 0 --to-ps 20000 --period $(ACTIVITY_PERIOD) \
	  > $(ACTIVITY_DIR)/bad.log 2>&1; then cat $(ACTIVITY_DIR)/bad.log; \
	  echo "activity-fails: the SAIF check passed a bad file"; exit 1; fi
	cat $(ACTIVITY_DIR)/bad.log
	for miss in DURATION "no nets in nfa_engine_tb/dut/u_slice0" "hold '/'" "clk toggles"; do \
	  grep -q "$$miss" $(ACTIVITY_DIR)/bad.log || { echo "activity-fails: '$$miss' was not reported"; exit 1; }; \
	done
	@echo "activity-fails: the SAIF check failed on the bad file, as it must"
