# Scan shift and cell figures on the placed levels, after the flow
#
# Included from the top Makefile, or run alone: make -f flow/dft.mk scan-shift-core

DFT_MK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SHELL := /bin/bash
ifndef TOP_FLOW_DIR
include $(DFT_MK_DIR)/top.mk
endif

DFT_BUILD ?= $(CORE_REPO_DIR)/build/dft
DFT_MACRO_LEFS := $(foreach macro,$(CORE_MACROS),$(ASAP7_DIR)/lef/$(macro).lef)
CORE_CHAIN_REPORT := $(CORE_REPORTS)/3_scan_chains.txt
TOP_CHAIN_REPORT := $(TOP_REPORTS)/3_scan_chains.txt
SCAN_SHIFT := python3 $(CORE_FLOW_DIR)/scan_shift.py --models $(CORE_REPO_DIR)/tb/models

.PHONY: dft dft-core dft-top scan-shift-core scan-shift-top scan-shift-swapped figures-core figures-top

dft: dft-core dft-top
dft-core: scan-shift-core figures-core
dft-top: scan-shift-top figures-top

# Placed netlists
$(DFT_BUILD)/core/neuron_core_placed.v: $(CORE_RESULTS)/3_placed.def $(CORE_FLOW_DIR)/placed_netlist.tcl
	mkdir -p $(@D)
	BLOCK_LEFS="$(DFT_MACRO_LEFS)" LAYOUT_DEF=$< NETLIST_OUT=$@ \
	    openroad -exit -no_splash $(CORE_FLOW_DIR)/placed_netlist.tcl > $(@D)/netlist.log 2>&1

$(DFT_BUILD)/top/kasai_nc_placed.v: $(TOP_RESULTS)/3_placed.def $(CORE_FLOW_DIR)/placed_netlist.tcl
	mkdir -p $(@D)
	BLOCK_LEFS="$(TOP_CORE_LEF)" LAYOUT_DEF=$< NETLIST_OUT=$@ \
	    openroad -exit -no_splash $(CORE_FLOW_DIR)/placed_netlist.tcl > $(@D)/netlist.log 2>&1

# Scan shift at 10 ns
# The top runs with the placed core's netlist in each of its eight cores.
scan-shift-core: $(DFT_BUILD)/core/neuron_core_placed.v
	$(SCAN_SHIFT) --netlist $< --module neuron_core --chains $(CORE_CHAIN_REPORT) \
	    --work $(DFT_BUILD)/core/shift 2>&1 | tee $(DFT_BUILD)/core/scan_shift.txt; exit $${PIPESTATUS[0]}

scan-shift-top: $(DFT_BUILD)/top/kasai_nc_placed.v $(DFT_BUILD)/core/neuron_core_placed.v
	$(SCAN_SHIFT) --netlist $< --module kasai_nc --chains $(TOP_CHAIN_REPORT) \
	    --core-netlist $(DFT_BUILD)/core/neuron_core_placed.v --core-chains $(CORE_CHAIN_REPORT) --cores 8 \
	    --work $(DFT_BUILD)/top/shift 2>&1 | tee $(DFT_BUILD)/top/scan_shift.txt; exit $${PIPESTATUS[0]}

# The same shift on a copy of the core with two flops of chain 0 exchanged, which must fail
scan-shift-swapped: $(DFT_BUILD)/core/neuron_core_placed.v
	$(SCAN_SHIFT) --netlist $< --module neuron_core --chains $(CORE_CHAIN_REPORT) --swap 0 \
	    --work $(DFT_BUILD)/core/swapped > $(DFT_BUILD)/core/scan_shift_swapped.txt 2>&1; \
	    status=$$?; cat $(DFT_BUILD)/core/scan_shift_swapped.txt; \
	    [ $$status -eq 1 ] && grep -q '^chain 0 .* FAIL$$' $(DFT_BUILD)/core/scan_shift_swapped.txt

# Cell mix, clock gates, scan flops and floorplan utilization
figures-core: $(CORE_RESULTS)/3_placed.def
	mkdir -p $(DFT_BUILD)/core
	BLOCK_LEFS="$(DFT_MACRO_LEFS)" LAYOUT_DEF=$< NETLIST=$(CORE_RESULTS)/1_2_yosys.v FLOW_CONFIG=$(CORE_CONFIG) \
	    openroad -exit -no_splash $(CORE_FLOW_DIR)/cell_figures.tcl > $(DFT_BUILD)/core/figures.log 2>&1; \
	    status=$$?; grep -v '^\[\|^OpenROAD\|^Features\|^This program\|^license' $(DFT_BUILD)/core/figures.log; exit $$status

figures-top: $(TOP_RESULTS)/3_placed.def
	mkdir -p $(DFT_BUILD)/top
	BLOCK_LEFS="$(TOP_CORE_LEF)" LAYOUT_DEF=$< NETLIST=$(TOP_RESULTS)/1_2_yosys.v FLOW_CONFIG=$(TOP_CONFIG) \
	    openroad -exit -no_splash $(CORE_FLOW_DIR)/cell_figures.tcl > $(DFT_BUILD)/top/figures.log 2>&1; \
	    status=$$?; grep -v '^\[\|^OpenROAD\|^Features\|^This program\|^license' $(DFT_BUILD)/top/figures.log; exit $$status
