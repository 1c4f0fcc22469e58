# Kasai-NC: build, test and sign-off

SHELL := /bin/bash
SIGNOFF ?= signoff
MUTANT_JOBS ?= 3

.PHONY: all ci bench macro-clock-check macro-clock-check-open reset-bypass-check reset-bypass-check-open bump-sources mutants mutants-core mutants-top model flow check early routed routed-core routed-top tests-after-flow pictures pictures-routed clean

all: flow

include flow/flow.mk
-include flow/top.mk
include tools/equivalence.mk
include flow/dft.mk
include flow/flat.mk
include flow/handoff.mk
include flow/latency.mk
include model/model.mk
include tb/four_state.mk
include tb/station0_stall.mk
include flow/signoff.mk
include flow/correlation.mk

# Lock, design, bench and coverage at each level (coverage since RTL freeze)
bench:
	$(SIGNOFF) run signoff/neuron_core.toml --only lock,design,bench,coverage --out build/signoff/neuron_core.bench
	$(SIGNOFF) run signoff/kasai_nc.toml --only lock,design,bench,coverage --out build/signoff/kasai_nc.bench

# Macro clock gates: the core bench's workload run with the bound checker, and the same run on
# a copy whose last-sent gate stays open outside reset, which must fail
MACRO_CLOCK_BUILD ?= build/macro_clock

macro-clock-check:
	CORE_BENCH_BUILD=$(MACRO_CLOCK_BUILD)/good tools/run_core_bench.sh verilator 4

macro-clock-check-open:
	rm -rf $(MACRO_CLOCK_BUILD)/open && mkdir -p $(MACRO_CLOCK_BUILD)/open
	sed -e 's/^module clock_gate (/module clock_gate_open (/' -e 's/enable | ~rst_n;/enable | rst_n;/' \
	    rtl/common/clock_gate.v > $(MACRO_CLOCK_BUILD)/open/clock_gate_open.v
	sed -e 's/clock_gate u_macro_gate/clock_gate_open u_macro_gate/' rtl/core/last_sent_ram.v \
	    > $(MACRO_CLOCK_BUILD)/open/last_sent_ram.v
	grep -q 'enable | rst_n;' $(MACRO_CLOCK_BUILD)/open/clock_gate_open.v
	grep -q 'clock_gate_open u_macro_gate' $(MACRO_CLOCK_BUILD)/open/last_sent_ram.v
	sed -e 's#^rtl/core/last_sent_ram.v$$#$(MACRO_CLOCK_BUILD)/open/last_sent_ram.v#' tb/neuron_core_tb.f \
	    > $(MACRO_CLOCK_BUILD)/open/files.f
	echo $(MACRO_CLOCK_BUILD)/open/clock_gate_open.v >> $(MACRO_CLOCK_BUILD)/open/files.f
	CORE_BENCH_FILES=$(MACRO_CLOCK_BUILD)/open/files.f CORE_BENCH_BUILD=$(MACRO_CLOCK_BUILD)/open/bench \
	    tools/run_core_bench.sh verilator 4 > $(MACRO_CLOCK_BUILD)/open/result.txt 2>&1; \
	    status=$$?; cat $(MACRO_CLOCK_BUILD)/open/result.txt; \
	    [ $$status -ne 0 ] && grep -q 'macro clock rose' $(MACRO_CLOCK_BUILD)/open/bench/logs/run4.log

# Reset bypass: the test-mode reset runs of both benches with the bound checker, and the core
# bench's run on a copy whose synchronized term stays on in test mode, which must fail
RESET_BYPASS_BUILD ?= build/reset_bypass

reset-bypass-check:
	CORE_BENCH_BUILD=$(RESET_BYPASS_BUILD)/core tools/run_core_bench.sh verilator 9
	TOP_BENCH_BUILD=$(RESET_BYPASS_BUILD)/top tb/run_top_bench.sh two-state reset_min

reset-bypass-check-open:
	rm -rf $(RESET_BYPASS_BUILD)/open && mkdir -p $(RESET_BYPASS_BUILD)/open
	sed -e 's/assign run_rst_n = stage4_q & ~test_mode;/assign run_rst_n = stage4_q;/' \
	    rtl/common/reset_sync.v > $(RESET_BYPASS_BUILD)/open/reset_sync.v
	[ "$$(diff rtl/common/reset_sync.v $(RESET_BYPASS_BUILD)/open/reset_sync.v | grep -c '^<')" = 1 ]
	grep -q 'assign run_rst_n = stage4_q;' $(RESET_BYPASS_BUILD)/open/reset_sync.v
	sed -e 's#^rtl/common/reset_sync.v$$#$(RESET_BYPASS_BUILD)/open/reset_sync.v#' tb/neuron_core_tb.f \
	    > $(RESET_BYPASS_BUILD)/open/files.f
	grep -q '^$(RESET_BYPASS_BUILD)/open/reset_sync.v$$' $(RESET_BYPASS_BUILD)/open/files.f
	CORE_BENCH_FILES=$(RESET_BYPASS_BUILD)/open/files.f CORE_BENCH_BUILD=$(RESET_BYPASS_BUILD)/open/bench \
	    tools/run_core_bench.sh verilator 9 > $(RESET_BYPASS_BUILD)/open/result.txt 2>&1; \
	    status=$$?; cat $(RESET_BYPASS_BUILD)/open/result.txt; \
	    [ $$status -ne 0 ] && grep -m 1 'differ at .* with test_mode high' $(RESET_BYPASS_BUILD)/open/bench/logs/run9.log

# Mutants at each level
mutants: mutants-core mutants-top

mutants-core:
	$(SIGNOFF) run signoff/neuron_core.toml --only mutants -j $(MUTANT_JOBS) --out build/signoff/neuron_core.mutants

mutants-top:
	$(SIGNOFF) run signoff/kasai_nc.toml --only mutants -j $(MUTANT_JOBS) --out build/signoff/kasai_nc.mutants

# Layout flow at full size, to GDS at both levels
flow: final-core final-top

check: check-core check-top

# Small pictures of each placed level
PICTURES := runs/pictures

pictures: $(PICTURES)/core_placed.png $(PICTURES)/top_placed.png

$(PICTURES)/core_placed.png: $(CORE_RESULTS)/3_placed.def $(CORE_FLOW_DIR)/scripts/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_PICTURE=$@ PICTURE_HEIGHT=600 \
	    openroad -exit -no_splash $(CORE_FLOW_DIR)/scripts/picture.tcl > $(CORE_REPORTS)/3_small_picture.log 2>&1

$(PICTURES)/top_placed.png: $(TOP_RESULTS)/3_placed.def $(TOP_SCRIPTS)/top_picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_PICTURE=$@ PICTURE_HEIGHT=1000 \
	    openroad -exit -no_splash $(TOP_SCRIPTS)/top_picture.tcl > $(TOP_REPORTS)/3_small_picture.log 2>&1

# Small pictures of each routed level
pictures-routed: $(PICTURES)/core_routed.png $(PICTURES)/top_routed.png

$(PICTURES)/core_routed.png: $(CORE_RESULTS)/6_final.gds $(CORE_FLOW_DIR)/scripts/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(CORE_RESULTS)/6_final.def LAYOUT_PICTURE=$@ PICTURE_HEIGHT=600 \
	    openroad -exit -no_splash $(CORE_FLOW_DIR)/scripts/picture.tcl > $(CORE_REPORTS)/6_small_picture.log 2>&1

$(PICTURES)/top_routed.png: $(TOP_RESULTS)/6_final.gds $(TOP_SCRIPTS)/top_picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(TOP_RESULTS)/6_final.def LAYOUT_PICTURE=$@ PICTURE_HEIGHT=1000 \
	    TOP_CORE_LEF=$(TOP_CORE_ROUTED_LEF) openroad -exit -no_splash $(TOP_SCRIPTS)/top_picture.tcl > $(TOP_REPORTS)/6_small_picture.log 2>&1

# Constraints and taps on each level's placed layout
early: place-core place-top
	$(SIGNOFF) run signoff/neuron_core.toml --early $(CORE_RESULTS)/3_placed.def
	$(SIGNOFF) run signoff/kasai_nc.toml --early $(TOP_RESULTS)/3_placed.def

# The routed layouts: legal macros, connected supplies, routed nets without router
# violations, and slack in both modes at every corner; misses not in signoff/pending fail
ROUTED_CHECKS := macros,grid,routing,slack
routed: routed-core routed-top

routed-core: final-core
	$(SIGNOFF) run signoff/neuron_core.toml --only $(ROUTED_CHECKS) --out build/signoff/neuron_core.routed

routed-top: final-top
	$(SIGNOFF) run signoff/kasai_nc.toml --only $(ROUTED_CHECKS) --out build/signoff/kasai_nc.routed

# Feed points of the top's IR analysis, from the M9 straps of the routed top; the file is
# committed, so that sign-off reads it without a layout run
bump-sources: final-top
	python3 flow/bump_sources.py $(TOP_RESULTS)/6_final.def signoff/kasai_nc.bumps.toml

# What CI runs on every landing: benches first, then mutants beside the flow, then the
# checks of the layouts, the proofs of the last netlists, the scan shift of the core and the
# latency counts on the flat routed netlist
tests-after-flow: check early routed equivalence scan-shift-core scan-shift-swapped figures-core figures-top flat-latency

ci:
	$(MAKE) bench
	$(MAKE) macro-clock-check macro-clock-check-open reset-bypass-check reset-bypass-check-open station0-stall station0-stall-open
	$(MAKE) -j 3 mutants-core mutants-top flow
	$(MAKE) -j 4 tests-after-flow
	$(MAKE) correlation-damaged CORE_CORRELATION_SIGNOFF=build/signoff/neuron_core.routed

clean:
	rm -rf build/*
