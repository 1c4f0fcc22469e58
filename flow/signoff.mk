# Sign-off of both levels: the command's whole runs and the project's own checks

SIGNOFF_FLAGS ?=
SIGNOFF_CORE_JOBS ?= 4
SIGNOFF_TOP_JOBS ?= 6
SIGNOFF_SUMMARY ?= build/signoff_summary.txt
SIGNOFF_ONLY ?=

.PHONY: signoff signoff-core signoff-top figures-routed port-window core-power figures-tight figures-wide-channel check-core-flipped check-top-pin-north

# Both levels to GDS, then the whole runs beside the project's own checks; one line an item
signoff:
	python3 flow/signoff_all.py --summary $(SIGNOFF_SUMMARY) --flags="$(SIGNOFF_FLAGS)" \
	    --core-jobs $(SIGNOFF_CORE_JOBS) --top-jobs $(SIGNOFF_TOP_JOBS) --only "$(SIGNOFF_ONLY)"

signoff-core: final-core
	$(SIGNOFF) run signoff/neuron_core.toml -j $(SIGNOFF_CORE_JOBS) $(SIGNOFF_FLAGS)

# The top's power reads the core's whole run, so this runs after signoff-core.
signoff-top: final-top views-routed-core
	$(SIGNOFF) run signoff/kasai_nc.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_FLAGS)

# Figures of the routed levels that the command does not judge
# The hops come from the functional runs of flat-timing, which must run first.
FIGURES_BUILD ?= build/figures
FIGURES = python3 $(CORE_FLOW_DIR)/signoff_figures.py --core-results $(CORE_RESULTS) --top-results $(TOP_RESULTS) \
    --core-views $(CORE_ROUTED_VIEWS) --flat $(FLAT_BUILD) --flat-runs "$(FLAT_RUNS)"

figures-routed:
	$(FIGURES) --out $(FIGURES_BUILD)/routed

# Hold buffers on the top's event-port paths, from the layout and parasitics of its sign-off run
PORT_WINDOW_SIGNOFF ?= build/signoff/kasai_nc
PORT_WINDOW_BUILD ?= build/port_window

port-window:
	mkdir -p $(PORT_WINDOW_BUILD)
	for corner in SS FF; do \
	    WINDOW_CORNER=$$corner WINDOW_OUT=$(abspath $(PORT_WINDOW_BUILD))/$$corner.json WINDOW_CORE_VIEWS=$(CORE_ROUTED_VIEWS) \
	    WINDOW_ODB=$(PORT_WINDOW_SIGNOFF)/layout/final.odb WINDOW_SPEF=$(PORT_WINDOW_SIGNOFF)/parasitics/$$corner.spef \
	    WINDOW_SDC=constraints/kasai_nc_func.sdc openroad -no_splash -exit flow/port_window.tcl \
	    > $(PORT_WINDOW_BUILD)/$$corner.log 2>&1 || exit 1; \
	done
	python3 flow/port_window.py $(PORT_WINDOW_BUILD)/SS.json $(PORT_WINDOW_BUILD)/FF.json 12 | tee $(PORT_WINDOW_BUILD)/window.txt

# Power by group and the core's hold and repair buffers by endpoint, from its sign-off run
CORE_POWER_SIGNOFF ?= build/signoff/neuron_core
CORE_POWER_BUILD ?= build/core_power

core-power:
	mkdir -p $(CORE_POWER_BUILD)
	python3 flow/power_breakdown.py --signoff $(CORE_POWER_SIGNOFF) | tee $(CORE_POWER_BUILD)/power.txt; exit $${PIPESTATUS[0]}
	BLOCK_LEFS="$(DFT_MACRO_LEFS)" LAYOUT_DEF=$(CORE_RESULTS)/6_final.def \
	    openroad -exit -no_splash flow/cell_classes.tcl > $(CORE_POWER_BUILD)/cells.log 2>&1; \
	    status=$$?; grep -v '^\[\|^OpenROAD\|^Features\|^This program\|^license' $(CORE_POWER_BUILD)/cells.log; exit $$status
	for mode in func shift; do for corner in FF SS; do \
	    SIGNOFF_RUN=$(abspath $(CORE_POWER_SIGNOFF)) TIMING_MODE=$$mode TIMING_CORNER=$$corner \
	    MODE_SDC=$(abspath constraints/neuron_core_$$mode.sdc) SLACK_OUT=$(abspath $(CORE_POWER_BUILD))/$${mode}_$$corner.tsv \
	    openroad -exit -no_splash flow/hold_slacks.tcl > $(CORE_POWER_BUILD)/$${mode}_$$corner.log 2>&1 || exit 1; \
	done; done
	python3 flow/hold_classes.py $(addprefix $(CORE_POWER_BUILD)/,func_FF.tsv func_SS.tsv shift_FF.tsv shift_SS.tsv) \
	    | tee $(CORE_POWER_BUILD)/hold.txt; exit $${PIPESTATUS[0]}

# Own checks on damaged inputs, each of which must fail with its message
DAMAGED_BUILD ?= build/damaged
DAMAGED_CORE_DEF ?= $(CORE_RESULTS)/3_placed.def
DAMAGED_TOP_DEF ?= $(TOP_RESULTS)/3_placed.def

# The SLVT bound tightened to 5% and the port skew bound to 5 ps
figures-tight:
	mkdir -p $(FIGURES_BUILD)
	$(FIGURES) --slvt-limit 0.05 --skew-bound 5 --out $(FIGURES_BUILD)/tight > $(FIGURES_BUILD)/tight.txt 2>&1; \
	    status=$$?; cat $(FIGURES_BUILD)/tight.txt; echo "exit status $$status"; \
	    [ $$status -eq 1 ] && grep -q '^FAIL  cells_core slvt_share' $(FIGURES_BUILD)/tight.txt && \
	    grep -q '^FAIL  cells_top slvt_share' $(FIGURES_BUILD)/tight.txt && \
	    grep -q '^FAIL  clocks_core_SS port_skew_clk_SS' $(FIGURES_BUILD)/tight.txt && \
	    grep -q '^FAIL  clocks_top_FF port_skew_clk_FF' $(FIGURES_BUILD)/tight.txt

# Pair 1 moved 4 um north, which widens the channel below it to about 15 um
figures-wide-channel:
	mkdir -p $(DAMAGED_BUILD) $(FIGURES_BUILD)
	python3 $(CORE_FLOW_DIR)/damage_def.py $(TOP_RESULTS)/6_final.def $(DAMAGED_BUILD)/top_wide_channel.def \
	    --move u_core2 0 4 --move u_core3 0 4
	$(FIGURES) --top-def $(DAMAGED_BUILD)/top_wide_channel.def --out $(FIGURES_BUILD)/wide_channel \
	    > $(FIGURES_BUILD)/wide_channel.txt 2>&1; \
	    status=$$?; cat $(FIGURES_BUILD)/wide_channel.txt; echo "exit status $$status"; \
	    [ $$status -eq 1 ] && grep -q '^FAIL  cells_top channel_width' $(FIGURES_BUILD)/wide_channel.txt

# A synapse memory turned with its pins west
check-core-flipped: $(DAMAGED_CORE_DEF)
	mkdir -p $(DAMAGED_BUILD)
	python3 $(CORE_FLOW_DIR)/damage_def.py $< $(DAMAGED_BUILD)/core_flipped.def \
	    --orient 'u_fetch.g_ram\[3\].u_ram.u_macro' N
	LAYOUT_DEF=$(DAMAGED_BUILD)/core_flipped.def NETLIST=$(CORE_RESULTS)/1_2_yosys.v FLOW_CONFIG=$(CORE_CONFIG) \
	    openroad -exit -no_splash $(CORE_FLOW_DIR)/check_layout.tcl > $(DAMAGED_BUILD)/core_flipped.txt 2>&1; \
	    status=$$?; grep '^MISS\|^LAYOUT' $(DAMAGED_BUILD)/core_flipped.txt; echo "exit status $$status"; \
	    [ $$status -eq 1 ] && grep -q '^MISS: synapse memories' $(DAMAGED_BUILD)/core_flipped.txt

# The ingress valid port moved to the north edge
check-top-pin-north: $(DAMAGED_TOP_DEF)
	mkdir -p $(DAMAGED_BUILD)
	python3 $(CORE_FLOW_DIR)/damage_def.py $< $(DAMAGED_BUILD)/top_pin_north.def --pin-north ingress_valid
	LAYOUT_DEF=$(DAMAGED_BUILD)/top_pin_north.def NETLIST=$(TOP_RESULTS)/1_2_yosys.v FLOW_CONFIG=$(TOP_CONFIG) \
	    openroad -exit -no_splash $(TOP_FLOW_DIR)/check_top_layout.tcl > $(DAMAGED_BUILD)/top_pin_north.txt 2>&1; \
	    status=$$?; grep '^FAIL\|^Layout check' $(DAMAGED_BUILD)/top_pin_north.txt; echo "exit status $$status"; \
	    [ $$status -eq 1 ] && grep -q '^FAIL pin_side .* 1 port shapes off the south edge' $(DAMAGED_BUILD)/top_pin_north.txt
