# Tools of the flow, included by flow/flow.mk

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Place and route takes OpenROAD's commands and the flow's variables
PNR_EXE := $(shell command -v laypnr)
OPENROAD_EXE := $(PNR_EXE)

# Synthesis, run as a script; the settings come in through the environment
SYNTH_EXE := $(shell command -v gatesyn)
SYNTH_SCRIPT_FILE := $(TOOLS_DIR)/synth_neuron_core.tcl

# $(1): folder for the run record and log
synthesize = $(SYNTH_EXE) --run-record $(1)/synth.run.json $(SYNTH_SCRIPT_FILE) > $(1)/synth.log 2>&1

# $(1): script run on the database (layout tool, batch)
pnr_script = $(PNR_EXE) -exit -no_splash $(1)
