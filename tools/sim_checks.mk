# Simulator options of the function checks

# Run a file list from the project root in four states. The kit's cell models
# are read as a library, without their specify blocks, so that a clock gate
# opens on the ideal edge.
SIM_CHECK_THREADS ?= 4
SIM_CHECK_RUN = $(SIM_RUN) -nospecify -I. --threads $(SIM_CHECK_THREADS) --build-threads $(SIM_CHECK_THREADS) \
  $(addprefix -D ,$(RTL_DEFINES)) --top $(2) -v $(3) -f $(1)

# Record how a run ended
SIM_CHECK_STATUS = --status $(1) --status-ended

# Succeed only for a run that the time limit ended
SIM_CHECK_TIMED_OUT = grep -q '^timeout ' $(1)

# Write the switching activity of one scope as SAIF, from a start time to the
# time limit, both in ps. The run ends at the limit, so its exit code is not a
# verdict.
SIM_CHECK_ACTIVITY = --activity $(1) --activity-scope $(2) --activity-from $(3) -timeout $(4)
