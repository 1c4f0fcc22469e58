Registers at the event ports
============================

Release 1.0 signed off with the top at +2.8 ps of setup at SS and +0.4 ps of
hold at FF, both on event-port paths into ``u_station0``, while the core kept
+10.9 and +9.9 ps. This record covers the change that raised the top's
margins: ``u_station0`` now takes its event inputs into registers with no
logic in front of them (commit 2b58d1b), and the routed hold repair aims at
the new balance (commit 49e04c3). Figures are sign-off's (``signoff run
signoff/kasai_nc.toml --only slack,clocks -j 6``, each run in its own out
folder) unless a line says otherwise.

The paths at release 1.0
------------------------

The machine had been replaced since release 1.0, so ``make flow`` first
rebuilt both levels from commit 7f8b470. Sign-off read the same +2.8 ps and
+0.4 ps as top-r4, and ``make port-window`` gave the same table as in
``runs/top_clock_tree.rst``, so the layouts are those of release 1.0.

A typical hold path at FF, from ``ingress_data[48]`` to
``u_station0.u_fork.u_buffer.head_data[48]``::

    reference register clock (u_station3 entry_data[40], early)    470.8 ps
    ingress_data[48] -> hold5678 -> hold5679 -> input44 -> INV -> OA33 -> NOR2 -> hold5896 -> hold6454 -> D
    data arrival                                                    571.5 ps
    capture clock (band 0, four pads and the head gate, late)       553.6 ps
    uncertainty 8.0, hold time 5.9, required                        567.5 ps
    slack                                                            +4.0 ps

The port's budget counts from the register nearest the mean clock arrival
(502.7 ps at FF), with no common clock path credited, so the derates on
about 500 ps of insertion at FF and the capture register's 25 ps behind the
mean ask for 97 ps of data delay before any hold margin. At SS the same
derates on 724 ps of insertion leave about 290 ps of data delay for setup.
Every port bit fed both a data register through one multiplexer and either
the slot logic (the masks, slot valid bits and kind) or, for
``egress_ready``, the hold multiplexers of about 70 registers, and the hold
buffers that the short branches needed sat on the shared stem.

Three ways to widen the window
------------------------------

Each way was estimated with the flow's own figures before any was routed.

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - Change
     - Estimate
     - Tried
   * - registers with no logic in front at station 0
     - every port path a port net, an input buffer and one or two gates (40 ps
       at SS, 17 ps at FF), balancing at about (250 - 2.45 x 80) / 3.45 = 16 ps
     - yes
   * - hold buffers on the short branches only
     - at most 5.7 ps at the worst endpoint (``runs/top_clock_tree.rst``)
     - no
   * - less clock insertion at the top
     - the derates take about 0.1 ps a picosecond of insertion on each side, so
       100 ps less would give about 10 ps of setup at SS and 5 ps of hold at
       FF; it needs a new trunk
     - no

The first change alone was estimated above the aim of 10 ps, so it was made
first, with the other two kept in reserve. Its cost lies behind the port
registers: the slot decode of station 0 now sits ahead of the hops to pair 0
and to ``u_station1``, and ``advance`` selects 128 data registers instead of
64. At placement, with estimated clocks, the flow's repair ended at -107.8 ps
(``u_station1``'s head clock gate enable) against -34.6 ps before the change.
Placement reads these hops pessimistically, and after the tree and routing
they closed with more than 20 ps to spare (table below), so no hop needed a
further change.

Runs
----

Each run is the same RTL (commit 2b58d1b) and differs only in the routed
hold margin (``ROUTED_HOLD_MARGIN``). The balance column is the least
balanced margin of ``make port-window`` over all event-port endpoints, mean SS
is sign-off's clock latency figure, and port skew is the largest of SS, TT and
FF on ``clk`` in ``func``, whose limit is 34 ps.

=======  =======================  ==========  =========  ===========  ==========  ========
Run      Change                   Setup SS    Hold FF    Port skew    Mean SS     Balance
=======  =======================  ==========  =========  ===========  ==========  ========
top-r4   release 1.0              +2.8 ps     +0.4 ps    20.9 ps      724 ps      3.1 ps
top-t10  station 0, margin 6      +18.9 ps    +6.2 ps    9.2 ps       700 ps      24.3 ps
top-t11  hold margin 16           +21.0 ps    +10.9 ps   9.2 ps       700 ps      not run
top-t12  hold margin 20           +20.5 ps    +15.2 ps   9.2 ps       700 ps      22.3 ps
=======  =======================  ==========  =========  ===========  ==========  ========

Port skew fell because ``egress_ready`` no longer reaches the merge's turn and
run registers, which were the latest port registers of top-r4
(``u_station0.u_merge.run[2]``, 20.9 ps after the mean at SS). The 262 port
registers of ``clk`` now lie within 9.2 ps of the mean. In ``shift`` mode,
whose port limit is 500 ps, the scan path's registers in ``u_station3`` give
22.7 ps, which is sign-off's ``port_skew_ns`` figure.

In top-t10 the worst hold paths sat exactly at the repair's margin of 6 ps,
on ``ingress_data`` to station 0's entries and on the ring and scan inputs,
while the port paths had 48 ps or more of setup. The routed repair reads hold
about 5 ps better than sign-off, so a margin of 20 ps gives about 15 ps. The
worst paths of top-t12::

    setup SS  +20.5 ps  ingress_data[23] -> u_station0.u_fork.u_buffer.head_data[23]
    setup SS  +20.9 ps  u_station1.u_merge.g_gated.main_data[22] -> u_station0.u_merge.g_port_pair.out_data1[22]
    hold FF   +15.2 ps  ingress_data[6] -> u_station0.u_fork.u_buffer.head_data[6]
    hold FF   +15.5 ps  ingress_data[30] -> u_station0.u_fork.u_buffer.head_data[30]

Flat timing of top-t12 with the routed cores (``make flat-timing`` with the
parasitics of top-t12 and of a ``--only slack`` run of the unchanged core)
met in both modes at SS and FF: setup +12.9 ps and hold +9.9 ps, both on
paths inside the cores (``u_scatter`` bank pipeline sums at SS, scan inputs of
``u_fetch`` at FF). The core's own sign-off gives +10.9 and +9.9 ps, so flat
timing reads no core path worse than the core does. Every segment of the top
and across the core boundary had at least +20.5 ps of setup at SS and +15.2 ps
of hold at FF (the ingress port to ``u_station0``), and the hops between
stations at least +20.9 ps of setup.

The cluster bench passed its ten runs on the new RTL with ingress 5 and egress
4 cycles, the four-state run and its damaged copy behaved as before
(``egress_valid is unknown`` at cycle 94), the top's coverage passed with the
same exclusions, and the mutant check caught 29 of 30 and 20 of 20, its one
survivor being the bank arbiter's ``masked[0]`` answered in
``runs/mutants.rst``. The whole sign-off of this change is the closing run at
commit e895b6d (``runs/closing.rst``).
