# Kasai-NC: build, test and sign-off

SHELL := /bin/bash
SIGNOFF ?= signoff
MUTANT_JOBS ?= 3

.PHONY: all ci bench mutants mutants-core mutants-top model flow check early pictures signoff clean

all: flow

include flow/flow.mk
-include flow/top.mk
include tools/equivalence.mk
include model/model.mk

# Lock, design and bench at each level
bench:
	$(SIGNOFF) run signoff/neuron_core.toml --only lock,design,bench --out build/signoff/neuron_core.bench
	$(SIGNOFF) run signoff/kasai_nc.toml --only lock,design,bench --out build/signoff/kasai_nc.bench

# Mutants at each level
mutants: mutants-core mutants-top

mutants-core:
	$(SIGNOFF) run signoff/neuron_core.toml --only mutants -j $(MUTANT_JOBS) --out build/signoff/neuron_core.mutants

mutants-top:
	$(SIGNOFF) run signoff/kasai_nc.toml --only mutants -j $(MUTANT_JOBS) --out build/signoff/kasai_nc.mutants

# Layout flow at full size, as far as it goes
flow: place-core place-top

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

# Constraints and taps on each level's placed layout
early: place-core place-top
	$(SIGNOFF) run signoff/neuron_core.toml --early $(CORE_RESULTS)/3_placed.def
	$(SIGNOFF) run signoff/kasai_nc.toml --early $(TOP_RESULTS)/3_placed.def

# What CI runs on every landing: benches first, then mutants beside the flow, then the
# checks and proofs of the placed layouts
ci:
	$(MAKE) bench
	$(MAKE) -j 3 mutants-core mutants-top flow
	$(MAKE) check early equivalence

clean:
	rm -rf build/*
