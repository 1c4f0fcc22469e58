# Four-state reset runs of both benches: no control output may be unknown after the reset

FOUR_STATE_BUILD ?= build/four_state
FOUR_STATE_THREADS ?= 4

.PHONY: four-state four-state-core four-state-top four-state-unreset-core four-state-unreset-top

four-state: four-state-core four-state-top

four-state-core:
	CORE_BENCH_THREADS=$(FOUR_STATE_THREADS) tools/run_core_bench.sh four-state

four-state-top:
	TOP_BENCH_THREADS=$(FOUR_STATE_THREADS) tb/run_top_bench.sh four-state reset_min

# The same runs on a copy of the RTL with one control register left without reset, which must
# fail on the unknown output. The core's event FIFO count and the entry valid of the top's
# egress skid buffers hold their value until reset, so an unknown start never clears.
UNRESET_CORE := $(FOUR_STATE_BUILD)/unreset_core
UNRESET_TOP := $(FOUR_STATE_BUILD)/unreset_top

four-state-unreset-core:
	rm -rf $(UNRESET_CORE) && mkdir -p $(UNRESET_CORE)
	cp -r rtl $(UNRESET_CORE)/rtl
	sed -i '/^ *count_q <= {(POINTER+1){1.b0}};$$/d' $(UNRESET_CORE)/rtl/core/event_output.v
	[ "$$(diff rtl/core/event_output.v $(UNRESET_CORE)/rtl/core/event_output.v | grep -c '^<')" = 1 ]
	sed 's#^rtl/#$(UNRESET_CORE)/rtl/#' tb/neuron_core_tb.f > $(UNRESET_CORE)/files.f
	CORE_BENCH_FILES=$(UNRESET_CORE)/files.f CORE_BENCH_BUILD=$(UNRESET_CORE)/bench CORE_BENCH_THREADS=$(FOUR_STATE_THREADS) \
	    tools/run_core_bench.sh four-state > $(UNRESET_CORE)/result.txt; \
	    status=$$?; cat $(UNRESET_CORE)/result.txt; echo "exit status $$status"; \
	    [ $$status -eq 1 ] && grep -q '^FAIL .*four-state reset_min' $(UNRESET_CORE)/result.txt && \
	    grep -q '^MISS .*control output unknown' $(UNRESET_CORE)/result.txt

four-state-unreset-top:
	rm -rf $(UNRESET_TOP) && mkdir -p $(UNRESET_TOP)
	cp -r rtl $(UNRESET_TOP)/rtl
	sed -i 's/^\( *\)entry_valid <= 1.b0;$$/\1;/' $(UNRESET_TOP)/rtl/top/egress_merge.v
	[ "$$(diff rtl/top/egress_merge.v $(UNRESET_TOP)/rtl/top/egress_merge.v | grep -c '^<')" = 1 ]
	TOP_BENCH_RTL=$(UNRESET_TOP)/rtl TOP_BENCH_BUILD=$(UNRESET_TOP)/bench TOP_BENCH_THREADS=$(FOUR_STATE_THREADS) \
	    tb/run_top_bench.sh four-state reset_min > $(UNRESET_TOP)/result.txt; \
	    status=$$?; cat $(UNRESET_TOP)/result.txt; echo "exit status $$status"; \
	    grep -m 3 'MISS' $(UNRESET_TOP)/bench/four-state_reset_min.log; \
	    [ $$status -eq 1 ] && grep -q '^four-state_reset_min *BENCH FAIL' $(UNRESET_TOP)/result.txt && \
	    grep -q 'egress_valid is unknown' $(UNRESET_TOP)/bench/four-state_reset_min.log
