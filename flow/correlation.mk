# Endpoint slacks of the flow's repairing stages against sign-off's, at each level
#
# Each stage's database is read as that stage read it (flow/correlation.tcl, through the flow's
# run target), and the tables set each endpoint against the level's sign-off run. The last
# reading comes from timing-core and timing-top.

CORRELATION_BUILD ?= build/correlation
CORE_CORRELATION_SIGNOFF ?= build/signoff/neuron_core
TOP_CORRELATION_SIGNOFF ?= build/signoff/kasai_nc

# Stages: name, database, parasitics
CORRELATION_STAGES := tree:4_cts:placement grt:5_1_grt:global_routing routed:6_final:6_final.spef

.PHONY: correlation correlation-core correlation-top correlation-damaged

correlation: correlation-core correlation-top

# $(1): level, $(2): flow command, $(3): results, $(4): sign-off run, $(5): last reading
define correlate
	mkdir -p $(CORRELATION_BUILD)/$(1)
	for stage in $(CORRELATION_STAGES); do \
	    name=$${stage%%:*}; rest=$${stage#*:}; db=$${rest%%:*}; wires=$${rest#*:}; \
	    [ "$$wires" = 6_final.spef ] && wires=$(3)/6_final.spef; \
	    rm -f $(abspath $(CORRELATION_BUILD))/$(1)/$$name.tsv; \
	    $(2) run RUN_SCRIPT=$(CORE_FLOW_DIR)/correlation.tcl RUN_LOG_NAME_STEM=correlation_$$name \
	        CORRELATION_DB=$$db.odb CORRELATION_SDC=$$db.sdc CORRELATION_WIRES=$$wires \
	        CORRELATION_OUT=$(abspath $(CORRELATION_BUILD))/$(1)/$$name.tsv > $(CORRELATION_BUILD)/$(1)/$$name.log 2>&1; \
	    [ -s $(CORRELATION_BUILD)/$(1)/$$name.tsv ] || { tail -5 $(CORRELATION_BUILD)/$(1)/$$name.log; exit 1; }; \
	done
	python3 $(CORE_FLOW_DIR)/correlation.py --signoff $(4) --last $(5) \
	    $(foreach stage,$(CORRELATION_STAGES),--stage $(firstword $(subst :, ,$(stage)))=$(CORRELATION_BUILD)/$(1)/$(firstword $(subst :, ,$(stage))).tsv) \
	    --json $(CORRELATION_BUILD)/$(1)/correlation.json --rst $(CORRELATION_BUILD)/$(1)/tables.rst \
	    | tee $(CORRELATION_BUILD)/$(1)/summary.txt; exit $${PIPESTATUS[0]}
endef

correlation-core: timing-core
	$(call correlate,neuron_core,$(CORE_ORFS_ROUTE),$(CORE_RESULTS),$(CORE_CORRELATION_SIGNOFF),$(CORE_TIMING))

correlation-top: timing-top
	$(call correlate,kasai_nc,$(TOP_ORFS_ROUTE),$(TOP_RESULTS),$(TOP_CORRELATION_SIGNOFF),$(TOP_TIMING))

# The comparison on a copy of a sign-off run whose functional slow-corner facts lost their setup
# slack lines, which must fail, after the same comparison on the intact run has passed
correlation-damaged:
	rm -rf $(CORRELATION_BUILD)/damaged && mkdir -p $(CORRELATION_BUILD)/damaged
	for mode in func shift; do for corner in SS TT FF; do \
	    mkdir -p $(CORRELATION_BUILD)/damaged/timing/$$mode/$$corner; \
	    cp $(CORE_CORRELATION_SIGNOFF)/timing/$$mode/$$corner/sta.tsv $(CORRELATION_BUILD)/damaged/timing/$$mode/$$corner/; \
	done; done
	grep -v '^slack	max' $(CORE_CORRELATION_SIGNOFF)/timing/func/SS/sta.tsv > $(CORRELATION_BUILD)/damaged/timing/func/SS/sta.tsv
	! grep -q '^slack	max' $(CORRELATION_BUILD)/damaged/timing/func/SS/sta.tsv
	awk -F'\t' '$$1 == "slack" && $$3 == "setup" { printf "setup\t%s\tcell\t%.3f\n", $$6, $$5 * 1000 }' \
	    $(CORE_CORRELATION_SIGNOFF)/timing/func/SS/sta.tsv > $(CORRELATION_BUILD)/damaged/stage.tsv
	awk -F'\t' '$$1 == "slack" && $$3 == "hold" { printf "hold\t%s\tcell\t%.3f\n", $$6, $$5 * 1000 }' \
	    $(CORE_CORRELATION_SIGNOFF)/timing/func/FF/sta.tsv >> $(CORRELATION_BUILD)/damaged/stage.tsv
	python3 $(CORE_FLOW_DIR)/correlation.py --signoff $(CORE_CORRELATION_SIGNOFF) \
	    --stage routed=$(CORRELATION_BUILD)/damaged/stage.tsv --json $(CORRELATION_BUILD)/damaged/intact.json > /dev/null
	python3 $(CORE_FLOW_DIR)/correlation.py --signoff $(CORRELATION_BUILD)/damaged \
	    --stage routed=$(CORRELATION_BUILD)/damaged/stage.tsv --json $(CORRELATION_BUILD)/damaged/out.json \
	    > $(CORRELATION_BUILD)/damaged/result.txt 2>&1; status=$$?; cat $(CORRELATION_BUILD)/damaged/result.txt; \
	    [ $$status -eq 1 ] && grep -q 'no max slack section in .*func/SS/sta.tsv' $(CORRELATION_BUILD)/damaged/result.txt
