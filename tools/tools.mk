# Tool commands

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# Synthesis
SYNTH_EXE ?= /usr/local/bin/gatesyn
SYNTH_VERSION = $(shell $(SYNTH_EXE) --version 2>/dev/null)
SYNTH_RUN = $(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl

# Place and route, run by the flow in place of OpenROAD
ROUTER_EXE ?= /usr/local/bin/laypnr
ROUTER_VERSION = $(shell $(ROUTER_EXE) -version 2>/dev/null)
OPENROAD_EXE = $(ROUTER_EXE)
ROUTER_RUN = $(ROUTER_EXE) -no_init -threads $(NUM_CORES) -exit

# Simulation
SIM_EXE ?= /usr/local/bin/poppy
SIM_VERSION = $(shell $(SIM_EXE) --version 2>/dev/null)
SIM_RUN = $(SIM_EXE) sim

# Equivalence
EQUIV_EXE ?= /usr/local/bin/eqcheck
EQUIV_VERSION = $(shell $(EQUIV_EXE) --version 2>/dev/null)
EQUIV_RUN = $(EQUIV_EXE) --config
