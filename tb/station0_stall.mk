# Stall bench of station 0's ingress, and the same bench on a damaged copy, which must fail
STATION0_STALL_BUILD ?= build/station0_stall

.PHONY: station0-stall station0-stall-open

station0-stall:
	STATION0_STALL_BUILD=$(STATION0_STALL_BUILD)/good tb/run_station0_stall.sh

# The copy's port fork offers u_core0 every slot whose mask names it, valid or not, so that a
# spike flit with no valid slot reaches the core. The bench must stop on it in the review's case,
# at the cycle in which that flit is at the head and u_core0 is ready.
STATION0_STALL_OPEN := $(STATION0_STALL_BUILD)/open

station0-stall-open:
	rm -rf $(STATION0_STALL_OPEN) && mkdir -p $(STATION0_STALL_OPEN)
	cp -r rtl $(STATION0_STALL_OPEN)/rtl
	sed -i 's/^\( *assign head_west  = \)slot_valid & {mask1\[WEST\], mask0\[WEST\]};$$/\1{mask1[WEST], mask0[WEST]};/' \
	    $(STATION0_STALL_OPEN)/rtl/top/ingress_fork.v
	[ "$$(diff rtl/top/ingress_fork.v $(STATION0_STALL_OPEN)/rtl/top/ingress_fork.v | grep -c '^<')" = 1 ]
	grep -q '^ *assign head_west  = {mask1\[WEST\], mask0\[WEST\]};$$' $(STATION0_STALL_OPEN)/rtl/top/ingress_fork.v
	STATION0_STALL_RTL=$(STATION0_STALL_OPEN)/rtl STATION0_STALL_BUILD=$(STATION0_STALL_OPEN)/bench STATION0_STALL_SEEDS=1 \
	    tb/run_station0_stall.sh > $(STATION0_STALL_OPEN)/result.txt 2>&1; \
	    status=$$?; cat $(STATION0_STALL_OPEN)/result.txt; echo "exit status $$status"; \
	    [ $$status -eq 1 ] && grep -q '^station0_stall: FAIL$$' $(STATION0_STALL_OPEN)/result.txt && \
	    grep -q '^ERROR review_p2 cycle 8 .*flit without destination delivered to u_core0' \
	        $(STATION0_STALL_OPEN)/bench/seed1.log
