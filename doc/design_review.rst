Kasai-NC design review
======================

Before design work, the plan was read by reviewers who had no part in it and
were given only the requirements and the plan. Each finding below was shown
with a concrete failing case, and the plan was fixed before the RTL. Rows R1
to R13 and the finding that was not accepted come from that review. Rows S1 to
S3 come from a second reading of the fixed plan, which also worked cases by
hand and ran nothing. Rows M1 to M5 were found later by the protocol models,
the benches and the first layout of the core. Rows P1 to P3 come from a
review of the change to ``u_station0``'s port registers after release 1.0
(*Kasai-NC specification*, section RTL freeze), made before the RTL changed by
a reviewer who had not written it. The reviewer read the change against the
interface, both benches and the flat latency count, coded it, ran the cluster
bench and the latency count on it, and ran it beside the old station 0 in a
bench of its own. It found no serious fault. Rows G1 and G2 come from a review
of the clock gates in front of the core's macros after release 1.1, made after
the change was written and before it was committed, by a reviewer who had not
written it. The reviewer read it against the interface, the specification and
both benches, ran both benches in both simulators, sign-off's bench and mutant
checks on the core, and the old and the new RTL side by side on every bench
run, and found no functional fault. Every fix is carried by
*Kasai-NC specification* and *Kasai-NC interface*. The last column names the
bench run, model, check or run that covers each row now. Every bench run is
part of sign-off's bench and gate-level simulation checks at its level.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A flit at ``ingress_data`` in cycle 0 passed a port register, four
       stations and the core input register, reaching ``u_core7`` at edge 6
       with nothing to spare. The planned repeater register made it 7.
     - serious
     - ``u_station0`` stands in the south band and its registers are the
       port registers, so ingress takes 5 cycles and egress 4. A failing hop
       gets repeaters or a better layer, never a register.
     - top bench run ``workload`` (``FIGURE ingress_latency_cycles`` 5
       and ``egress_latency_cycles`` 4), held to at most 6 by sign-off's
       goals check, and ``make flat-latency`` on the flat routed netlist
       (``runs/flat_latency.rst``)
   * - R2
     - Slot A for ``u_core0`` and slot B for ``u_core7`` in one flit. Both
       cores received the whole flit and applied both rows.
     - serious
     - Each copy keeps only the slots meant for its destination, a copy with
       no valid slot is not sent, and the core ignores the mask.
     - top bench run ``slots`` (every pair of cores, then mixed masks and
       empty slots), and the spine model with its whole-flit variant
       (``make model``)
   * - R3
     - An end flit right behind a row of 1,024 synapses started the sweep
       while the row still streamed. The sweep missed the row and fought it
       for the bank read ports.
     - serious
     - The end flit holds the head of the event FIFO until the datapath has
       drained, and stays there until the sweep ends.
     - core bench run ``rows`` (a row of 1,024 synapses with the end flit
       right behind it), and the scatter-add model (``make model``)
   * - R4
     - With outputs routed back into the cluster, a next-timestep flit for a
       core that is still sweeping stopped all ingress, the router stopped
       taking egress and no sweep could end.
     - serious
     - An integration contract. The router takes egress without waiting on
       the cluster's ingress, sized as in S3.
     - top bench run ``egress`` (every core sweeps while egress is held
       and ingress is blocked behind them, then egress drains)
   * - R5
     - ``rst_n`` fell just after an edge with ``ingress_valid`` high.
       ``ingress_ready``, a flop with synchronous reset, stayed high one more
       edge and the router counted a flit that the reset threw away. A reset
       shorter than a ring period could also pass without the ring node
       seeing it.
     - serious
     - Every ready and accept output is held low by the synchronized reset,
       and ``rst_n`` has a minimum length in ``ring_clk`` periods. Since S2
       that reset asserts on the clock, and a transfer taken in the edges
       before the domain is in reset is discarded with the rest of the
       traffic in flight.
     - core bench runs ``core_reset``, ``ring_reset`` and ``reset_min``,
       and top bench runs ``reset_core``, ``reset_ring`` and
       ``reset_min``, on the RTL and in sign-off's gate-level simulation
   * - R6
     - With every flop starting unknown, a clock gate's latch held X and its
       enable stayed low through reset, so the registers behind it never saw
       a reset edge. An unknown write enable wipes a macro in the kit's model.
     - serious
     - The clock-gate wrapper ORs the synchronized reset into the enable.
     - the four-state runs of both benches (``tools/run_core_bench.sh``,
       ``tb/run_top_bench.sh four-state``), outside CI, and sign-off's
       gate-level simulation from random and all-ones register values at
       both levels
   * - R7
     - Two synapse macros and a lookup macro made a 210 um column in a 220 um
       core. About 480 nets had to cross about 305 usable tracks beside it.
     - serious
     - The plan's columns of two (168 um) still overflowed: the inner column
       stood inside the core, 581 nets had pins on both sides of it, and
       global routing after placement was 15,974 tracks over capacity. Fixed
       by three synapse macros in one column on the west edge, where they
       block nothing, and the fourth beside the top one, with the lookup
       macros on the spine side: 49 tracks over capacity, 109% at the worst
       spot, after placement. The routed core leaves no edge short of
       tracks.
     - the routed core (runs core-r3 and core-r4), whose global route leaves 488 gcell
       edges over the derated capacity but none short of tracks, and
       sign-off's routing check (0 violations)
   * - R8
     - The target recurrence with its nine-operand sum came to about 857 ps at
       RVT, and the multiply with its final add to about 880 ps.
     - serious
     - TS forms the prefix sums and their total a stage ahead, the multiply
       ends MU0 in carry-save form, and the fetch stall comes from
       registered queue counts.
     - sign-off's slack check on the routed core (run core-r4, +10.9 ps
       of setup at SS), and the SLVT share of the routed core in the
       closing run's figures (8.8%, at most 32%)
   * - R9
     - Macro power alone is 236 mW over the strip. The kit's measured drop,
       scaled to this density, used almost all of a 2.0% share at the top
       before any logic power.
     - serious
     - The split is 2.25% at the top and 0.75% in a core, and each bump,
       50 um apart for each rail, is fed as its pad area on the M9 straps.
     - sign-off's IR check at both levels in the closing run (core-r4
       0.391% and 0.371%, top-r3 1.435% and 1.419%, ``runs/closing.rst``)
   * - R10
     - A 100 x 220 um core is 62% full at the cell estimate, not 60%.
     - minor
     - About 100 x 230 um, set from the first synthesis.
     - the core layout check of ``make check`` (utilization at the
       floorplan 0.600), now with the outline of M4
   * - R11
     - A 10-bit row length cannot reach all 1,024 neurons.
     - minor
     - The length has 11 bits and the target base 7 bits in units of eight
       neurons.
     - core bench run ``rows`` (a row of 1,024 synapses, and a length
       above 1,024 taken as 1,024)
   * - R12
     - Weighting each station's upstream input by the number of cores above
       it gave ``u_core0`` and ``u_core7`` a share of 1 to 6 when only they
       had traffic.
     - minor
     - The weight counts only the cores above that have flits waiting.
     - top bench run ``egress`` (phases in which two or three cores sweep
       together and share the egress)
   * - R13
     - The platform's list of cells not to use bars every scan flop and
       clock gate.
     - minor
     - The flow's own settings allow them.
     - the scan checks of ``make check`` (every flop outside the
       synchronizers on a chain, every clock gate's test enable on
       ``scan_en``), and ``make scan-shift-core`` and ``make
       scan-shift-top``
   * - not accepted
     - A reviewer read the kit as shipping a model of ``fakeram7_128x64``.
     - none
     - The kit's Verilog for that macro is an empty black box, so the project
       writes its own model, as planned.
     - none needed
   * - S1
     - An idle core gets one spike and then the end flit. The spike leaves
       the FIFO for LK0 in cycle 0, the end flit is at the head in cycle 1,
       every listed drain condition holds and the sweep starts. The spike
       reaches BK0 about nine cycles later.
     - serious
     - The drain also waits for LK0, LK1, a looked-up row not yet fetched,
       FD and the spare queue entry.
     - core bench run ``rows`` (an idle core, one spike, then the end
       flit at once), and the scatter-add model, whose variant with the
       plan's drain rule must fail (``make model``)
   * - S2
     - The asynchronous assertion of a reset reached synchronous data pins,
       clock-gate enables and memory controls. A write enable could stay high
       while address bits changed, a gate whose enable changed at the edge
       could give a runt pulse, and ``ingress_ready`` could change inside the
       router's setup window.
     - serious
     - The reset is registered again in each domain (two more stages), and
       only that output resets registers, opens clock gates and gates ready
       signals.
     - the reset runs of both benches (see R5), and sign-off's crossings
       check at both levels (the reset crossings of ``rst_n`` and
       ``ring_rst_n``)
   * - S3
     - Each core's FIFO can hold an end flit, a spike and another end flit.
       One end of timestep can make the eight cores emit 8 x (512 + 1) =
       4,104 flits, and two make 8,208, so buffering for 4,096 flits can
       deadlock.
     - serious
     - The contract asks for 513 flits of buffering for each core named in
       an outstanding end of timestep (4,104 when all eight are named), or a
       separate traffic class for egress.
     - top bench run ``egress`` for the blocked case. The figure of 4,104
       flits rests on the interface's rule of at most two flits a group
       of four neurons, and no test counts the flits of a sweep.
   * - M1
     - The drain rule read literally, with the sweep also waiting for the
       input register to empty. An end flit and a spike of the next timestep
       filled a FIFO of two, a second spike waited in the input register for
       room, and the sweep never started.
     - serious
     - The drain waits only for the stages that hold earlier spikes, from the
       row lookup to the bank writes, and ignores the input register and the
       FIFO entries behind the end flit.
     - the scatter-add model, whose variant with that rule must deadlock
       (``make model``), and core bench run ``rows`` (spikes behind an
       end flit wait for the sweep)
   * - M2
     - Forwarding from BK3 and from the write at the last edge only. An update
       read its word at the edge at which an earlier update of the same
       neuron was written, got the old word, and that update was lost.
     - serious
     - Forwarding has a third source, the write at the edge of the read,
       matched on word and half, newest first.
     - the scatter-add model, whose variant with two sources must lose an
       update (``make model``), the scatter-add unit bench
       (``tb/unit/run_unit_benches.sh``), and core bench run ``rows``
       (one neuron hit in consecutive cycles)
   * - M3
     - A core reset during a ring access. The status could come back with no
       bit set, or with done and reset together, and the core bench's
       core_reset run ended with 125 misses.
     - serious
     - The ring node drops its request as soon as it sees the core's answer,
       and the core holds its result and read data through a reset until its
       next request. An answered access returns done, and an unanswered one
       returns reset alone.
     - core bench run ``core_reset``, on the RTL and in sign-off's
       gate-level simulation
   * - M4
     - At 60% utilization the first synthesis of the core (32,840 cells,
       6,047 um2 of cells with flops at their scan size, and 9,256 um2 of
       macros) needs 25,506 um2, which is 100 x 263 um and not the planned
       100 x 230 um. The strip grows from 970 um to about 1,100 um.
     - serious
     - The outline is derived from the synthesis at 60% utilization, 100 x
       262.98 um from the first synthesis and 100 x 263.25 um from the
       synthesis at RTL freeze. The top flow runs on the routed core's
       views.
     - run top-r3 (the closing run, commit 074f09b), the top on the routed core's views at
       230.904 x 1108.35 um, within sign-off's goal of 256,500 um2
       (255,922 um2), and the top layout check of ``make check``
       (channels at most 12 um, 11.07 um here)
   * - M5
     - With the ring clock at 0.1 ns, faster than ``clk``, ``ring_rst_n``
       held for the stated minimum of 4 ``ring_clk`` periods (0.4 ns) just
       after a lookup write to offset 85 is handed on. The core starts the
       write only after the next packet has replaced the ring node's held
       offset and data, so the write lands at offset 42. At 0.05 ns the core
       misses the request's fall and hands the earlier read's data to the
       next packet.
     - minor, none at the ring clock of ``func``
     - ``ring_rst_n``'s minimum is 4 ``ring_clk`` periods and 16 ``clk``
       periods, whichever is longer. The RTL is unchanged.
     - core bench run ``ring_reset_open`` (ring resets at that minimum
       meeting open accesses at ring periods of 0.2, 0.1 and 0.05 ns), on
       the RTL and in sign-off's gate-level simulation
   * - P1
     - In the change as first written, station 0's two egress output
       registers updated their valid bits and pointers in ``if`` statements.
       With the entry valid of an egress skid entry left without reset and
       starting unknown, ``advance`` is unknown, the simulator takes the
       ``else`` branch and ``egress_valid`` stays a known 0. The damaged
       four-state run then ended on its watchdog at cycle 211,300 without
       reporting ``egress_valid is unknown``, so the own check of the
       four-state run failed.
     - minor, a check's blind spot
     - The valid bits and pointers are written as expressions, so an unknown
       ``advance`` reaches ``egress_valid`` as it did before the change.
     - ``make four-state-unreset-top`` (``egress_valid is unknown`` at cycle
       94) and ``make four-state-top``
   * - P2
     - ``u_core0`` holds ``event_in_ready`` low until cycle 7, and the router
       offers a flit for ``u_core0``, three flits with no destination and then
       one for ``u_core1``. Before the change the flits with no destination
       were dropped at the pins, ``ingress_ready`` fell at cycle 5 and the
       last flit reached ``u_core1`` at cycle 9. Now each enters station 0's
       buffer, so ``ingress_ready`` falls at cycle 2 and the last flit reaches
       ``u_core1`` at cycle 12.
     - minor, only under a stall
     - None. Such a flit carries no work, no rule of the interface changes,
       and without a stall a flit still passes every cycle. Dropping it from
       the skid entry would add logic for a case that a router has no reason
       to send. The interface and the specification now say that such a flit
       takes a buffer entry until it reaches the head.
     - ``make station0-stall`` (station 0's bench: the case above with each
       kind of flit without destination, and 5,000 random cycles a seed,
       every cycle against the interface's rules), in CI, and
       ``make station0-stall-open``, which must fail on a copy whose port
       fork delivers a slot without its valid bit
   * - P3
     - The specification still said that station 0's egress output register
       drives ``egress_data`` and holds its flit through a multiplexer.
     - minor, documents
     - The specification's sections Top level and spine, Egress merge,
       Latency and RTL freeze describe the two output registers.
     - reading
   * - G1
     - The last-sent macro's clock gate with its reset term inverted
       (sign-off's mutant 96) clocks the macro in every cycle outside reset.
       Every bench run passed, since the macro ignores an edge whose enable
       is low, and the saving was lost without a failing test.
     - minor, power only
     - ``tb/macro_clock_check.sv`` is bound to every memory wrapper and fails
       when a macro clock rises after a cycle in which its enable, the
       synchronized reset and ``scan_en`` were all low.
     - ``make macro-clock-check`` and ``make macro-clock-check-open`` (the
       mutant as a copy, which must fail) in CI, and both bench scripts.
       Sign-off's mutant check cannot run the checker
       (``runs/mutants.rst``).
   * - G2
     - The specification still said that the core's RTL was unchanged since
       the first freeze and that clock gates serve only register groups.
     - minor, documents
     - The specification's sections Memories, Clocks and RTL freeze describe
       the macro gates and the reason for them.
     - reading
