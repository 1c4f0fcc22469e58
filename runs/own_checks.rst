Own checks on damaged inputs
============================

Each check that the project writes for its sign-off must be seen to fail on an
input that breaks what it guards. The damage is made in copies under
``build/``; the RTL in ``rtl/`` and the layouts are never touched. Every target
below passes only when its check exits 1 with the expected line, so the
targets can be run again after a change to a check.

The runs used the routed core of commit ced5766 and the routed top of the
layout before that commit's top RTL change (the RTL change does not touch
these checks).

=============================  ================================================  ==========================================
Target                         Damage                                            Expected line
=============================  ================================================  ==========================================
``check-core-flipped``         synapse memory ``u_fetch.g_ram[3]`` turned from   ``MISS: synapse memories: ...``
                               MY (``FN``) to R0 (``N``) in a copy of the
                               placed DEF
``check-top-pin-north``        port ``ingress_valid`` moved to the north edge     ``FAIL pin_side ... 1 port shapes off the
                               in a copy of the placed DEF                        south edge``
``four-state-unreset-core``    the reset of ``count_q`` in ``event_output.v``    ``control output unknown``
                               removed in a copy of the RTL
``four-state-unreset-top``     the reset of ``entry_valid`` in                   ``egress_valid is unknown``
                               ``egress_merge.v`` made an empty statement in a
                               copy of the RTL
``figures-tight``              SLVT bound tightened from 32% to 5% and port      ``FAIL cells_core slvt_share``,
                               skew bound from 34 ps to 5 ps                     ``FAIL cells_top slvt_share`` and
                                                                                 ``FAIL ... port_skew_clk_SS`` (core),
                                                                                 ``FAIL ... port_skew_clk_FF`` (top)
``figures-wide-channel``       pair 1 (``u_core2``, ``u_core3``) moved 4 um      ``FAIL cells_top channel_width``
                               north in a copy of the routed DEF
=============================  ================================================  ==========================================

Layout checks
-------------

The core's check wants all four synapse memories with their pins east::

    u_fetch.g_ram\[3\].u_ram.u_macro: FN turned to N
    MISS: synapse memories: want four, pins east (MY), three in the west column and one beside it
    LAYOUT CHECK FAILED: 1 misses
    exit status 1

The top's check wants every port on the south edge. The undamaged placed DEF
passes every line of the check::

    ingress_valid: moved from y 42 to y 1108308, turned S
    FAIL pin_side               1 port shapes off the south edge
    Layout check: 1 failed
    exit status 1

Four-state reset runs
---------------------

Both runs are the ``reset_min`` case of their bench in the four-state
simulator, from unknown registers. Without its reset, the core's event FIFO
count stays unknown, so the pop and then ``event_out_valid`` are unknown once
the reset is released. The bench script's verdict is FAIL and it prints the
first misses::

    MISS cycle 105 ring cycle 7: control output unknown: event_in_ready 1 event_out_valid x
    MISS cycle 106 ring cycle 7: control output unknown: event_in_ready 1 event_out_valid x
    exit status 1

In the top, the skid entries' valid keeps its unknown start, which reaches
the requests, the output register's valid and ``egress_valid``::

    four-state_reset_min     BENCH FAIL   2.70 s
    exit status 1
    MISS t=64000 cycle 94 ring cycle 6: egress_valid is unknown

The undamaged runs (``four-state-core``, ``four-state-top``) pass.

Figures
-------

The figures script relays each session's verdicts and fails on a failed or
missing one. With the SLVT bound at 5% and the port skew bound at 5 ps, every
SLVT and core-clock skew line fails (the ring clock's line passes at the top,
2.9 and 3.5 ps)::

    FAIL  cells_core slvt_share              8.8% of 41867 cells, at most 5%, 0 cells of no known threshold
    FAIL  cells_top slvt_share               31.6% of 12581 cells, at most 5%, 0 cells of no known threshold
    FAIL  clocks_core_SS port_skew_clk_SS    11.9 ps from the mean, at most 5.0 (u_event_out.out_valid_q$_SDFFE_PP0P_, -11.9 ps)
    FAIL  clocks_top_SS port_skew_clk_SS     19.6 ps from the mean, at most 5.0 (u_station0.u_merge.run[2]$_SDFFE_PP0P_, +19.6 ps)
    FAIL  clocks_core_FF port_skew_clk_FF    6.0 ps from the mean, at most 5.0 (u_event_out.out_valid_q$_SDFFE_PP0P_, -6.0 ps)
    FAIL  clocks_top_FF port_skew_clk_FF     9.5 ps from the mean, at most 5.0 (u_station0.u_fork.u_buffer.head_data[8]$_SDFF_PP0_, +9.5 ps)
    Figures: 13 passed, 8 failed, 23 for information
    exit status 1

With pair 1 moved north, the channel below it is 15.07 um and the one above
7.07 um::

    u_core2: moved by 0 um, 4 um to (432 299920)
    u_core3: moved by 0 um, 4 um to (130464 299920)
    FAIL  cells_top channel_width            widest 15.070 um of 15.07, 7.07, 11.07, at most 12
    Figures: 20 passed, 1 failed, 23 for information
    exit status 1

Both runs read the hops from one flat run (``func_SS``). The aspect window was
not tried on damaged input.

Summary of ``make signoff``
---------------------------

A trial of the driver on four items, with the sign-off command limited to two
checks, shows that a run that is no ``SIGNOFF PASS`` fails its item and the
whole::

    FAIL  signoff neuron_core    SIGNOFF PARTIAL, 2 passed; not run: bench, coverage, mutants, gatesim, ...
    PASS  four-state neuron_core reset_min, no control output unknown
    PASS  four-state kasai_nc    reset_min BENCH PASS, 2 s
    PASS  layout neuron_core     15 checks ok
    SIGN-OFF PARTIAL (no sign-off): 3 of 4 items pass, 0 min (logs in build/signoff_all)

Flat timing's scan and reset wires
----------------------------------

Flat timing fails a run in which a wire side that the mode's constraints time
has no path. Its first trial, on the closing run's layouts without
parasitics, listed the synchronized reset into ``u_station0`` as timed in
``shift`` mode too, where ``test_mode`` makes the synchronizer's output
multiplexer pass the raw reset, and the run stopped::

    Error: flat_timing_test_tmp.tcl, 528 segments without a path or without top nets: u_rst_sync to u_station0 (setup), u_rst_sync to u_station0 (hold), u_rst_sync to u_station0 (nets)

That wire is now untimed in ``shift`` by the script's own list, and the same
trial then wrote every section. The hand-off check's corner order is seen to
fail in ``runs/handoff.rst``.
