Closing run
===========

Closing run at commit ebd319c
-----------------------------

After release 1.2 the flows changed as recorded in ``runs/correlation.rst``:
hold repaired once on extracted wires at both levels, no repair on the top's
global routes, port references by corner in the routed repair, margins from
the measured offsets, and the flows' last reading on OpenROAD's extraction
(commits b3507b7 to ebd319c). The RTL, the constraints of the modes and the
placement are release 1.2's. ``make signoff SIGNOFF_FLAGS=--record`` ran from
a clean clone of commit ebd319c into an empty build folder, on 2026-12-25 from
09:10 to 11:18, 128 minutes on 15 cores, with a dry run of ``.ci/run`` on the same commit beside it
for its first 29 minutes (exit 0). The whole runs are core-r8 and top-r7, and
flat timing is flat-r10. The routed DEFs are byte for byte those of core-u1
and top-u6. The closing run of commit b3507b7 before it had been stopped after
its core passed, because its top missed hold (``runs/correlation.rst``). The
driver's summary::

    PASS  flow                   both levels to GDS, placed views and routed core views
    PASS  signoff neuron_core    SIGNOFF PASS, 28 passed
    PASS  signoff kasai_nc       SIGNOFF PASS, 29 passed
    PASS  flat timing            4 runs, setup +10.7 ps (func SS), hold +10.5 ps (func FF)
    PASS  figures                21 passed, 0 failed, SLVT 8.6% / 13.3%, port skew clk at most 16.2 ps
    PASS  layout neuron_core     15 checks ok
    PASS  layout kasai_nc        35 checks pass
    PASS  four-state neuron_core reset_min, no control output unknown
    PASS  four-state kasai_nc    reset_min BENCH PASS, 21 s
    PASS  scan shift neuron_core 2 of 2 chains shift
    PASS  scan shift kasai_nc    18 of 18 chains shift
    PASS  flat latency           ingress 5 cycles (bound 6), egress 4 (bound 6)
    SIGN-OFF PASS: 12 of 12 items pass, 128 min (logs in build/signoff_all)

Before and after, against the closing run of release 1.2 (core-r7, top-r6,
flat-r9):

=============================================  ====================  ====================
Figure                                         core-r7, top-r6,      core-r8, top-r7,
                                               flat-r9               flat-r10
=============================================  ====================  ====================
core hold buffers                              952                   850
core cells, synthesized / placed               33,137 / 38,608       33,137 / 38,508
core SLVT share                                8.5%                  8.6%
core setup at SS / hold at FF                  +13.4 / +9.5 ps       +14.8 / +10.5 ps
core power at the workload (estimate)          43.5 mW               43.6 mW
core IR drop, VDD / VSS                        0.284% / 0.269%       0.285% / 0.273%
core port skew, ``clk``                        16.5 ps               16.4 ps
top hold buffers                               2,167                 1,497
top cells, synthesized / placed                7,224 / 13,342        7,224 / 12,692
top SLVT share                                 26.9%                 13.3%
top setup at SS / hold at FF                   +19.0 / +15.3 ps      +10.7 / +12.6 ps
top port skew, ``clk``                         17.5 ps               15.5 ps
top mean arrival of ``clk``, SS/TT/FF          724 / 579 / 498 ps    752 / 604 / 522 ps
top mean arrival of ``ring_clk``, SS/TT/FF     720 / 553 / 458 ps    456 / 330 / 259 ps
top IR drop, VDD / VSS                         0.782% / 0.822%       0.718% / 0.759%
cluster cells, placed                          322,206               320,756
cluster power at the workload (estimate)       353.1 mW              353.0 mW
worst setup path of the top                    ``egress_ready`` to   ``ingress_data[16]``
                                               station 0's           to station 0's
                                               ``out_valid[0]``      ``head_data[16]``
worst hold path of the top                     ``ingress_data[30]``  ``ingress_valid`` to
                                               to ``skid_data[30]``  ``head_valid``
flat setup / hold, top and boundary            +19.0 / +15.3 ps      +10.7 / +12.6 ps
flat setup / hold, whole design                +13.4 / +9.5 ps       +10.7 ps (top) /
                                               (in the cores)        +10.5 ps (cores)
mutants, core all / control                    28/30, 18/20          28/30, 18/20
mutants, top all / control                     28/30, 20/20          28/30, 20/20
latency, ingress / egress                      5 / 4 cycles          5 / 4 cycles
=============================================  ====================  ====================

The flows' last reading, which times every mode and corner in a session of its
own on OpenROAD's extraction, read the core within 0.8 ps of sign-off in every
mode and corner, and the top within 1.5 ps except setup at TT (4.4 ps) and FF
(21.3 ps). There the worst setup is an egress output, and the last reading and
sign-off picked different registers at the same mean (at FF
``u_station3.u_fork.u_buffer.head_data[16]`` against ``head_data[60]``, both at
521.5 ps), whose clock paths give the output different reconvergence credit.
Both figures lie over 120 ps. The correlation tables of this run are in
``runs/correlation.rst``.

Flat timing (flat-r10) reads the top and the paths across the cores' pins at
+10.7 ps of setup and +12.6 ps of hold, on the event ports of ``u_station0``,
and the whole design's least hold at +10.5 ps inside the cores: each the figure
of the level's own sign-off. Its least setup inside the cores was not split
out from the whole design's in this run. ``make handoff`` on this build reads
every view back, and its port comparison fails on ``ingress_ready`` by 2.1 ps
beyond its tolerance (``runs/handoff.rst``).

Closing run at commit b72c542
-----------------------------

After release 1.1 the core's macros got clock gates of their own (commit
09fe3d9), the core's scan order, macro clock arrival and the top's tree
changed (commits d61f160, ade1cb1 and b72c542), as recorded in
``runs/core_power.rst`` and ``runs/top_core_taps.rst``. ``make signoff
SIGNOFF_FLAGS=--record`` ran from a clean clone of commit b72c542 into an empty
build folder, on 2026-12-25 from 02:44 to 04:37, 113 minutes on
15 cores, with a dry run of ``.ci/run`` on the same commit beside it for its
first 26 minutes (exit 0). The whole runs are core-r7 and top-r6, and flat
timing is flat-r9. The routed DEFs are byte for byte those of core-q4 and
top-q6. ``runs/signoff.csv`` is the file that the two whole runs wrote. The
driver's summary::

    PASS  flow                   both levels to GDS, placed views and routed core views
    PASS  signoff neuron_core    SIGNOFF PASS, 28 passed
    PASS  signoff kasai_nc       SIGNOFF PASS, 29 passed
    PASS  flat timing            4 runs, setup +13.4 ps (func SS), hold +9.5 ps (func FF)
    PASS  figures                21 passed, 0 failed, SLVT 8.5% / 26.9%, port skew clk at most 16.1 ps
    PASS  layout neuron_core     15 checks ok
    PASS  layout kasai_nc        35 checks pass
    PASS  four-state neuron_core reset_min, no control output unknown
    PASS  four-state kasai_nc    reset_min BENCH PASS, 26 s
    PASS  scan shift neuron_core 2 of 2 chains shift
    PASS  scan shift kasai_nc    18 of 18 chains shift
    PASS  flat latency           ingress 5 cycles (bound 6), egress 4 (bound 6)
    SIGN-OFF PASS: 12 of 12 items pass, 113 min (logs in build/signoff_all)

Before and after, against the closing run of release 1.1 (core-r6, top-r5,
flat-r8):

=============================================  ====================  ====================
Figure                                         core-r6, top-r5,      core-r7, top-r6,
                                               flat-r8               flat-r9
=============================================  ====================  ====================
core power at the workload (TT, estimate)      134.3 mW              43.5 mW
core power: macros, Liberty / estimates        92.9 / 29.5 mW        2.7 / 29.5 mW
core power: clock / registers / logic          4.6 / 7.0 / 0.3 mW    4.1 / 6.9 / 0.3 mW
cluster power at the workload (estimate)       1,078.9 mW            353.1 mW
core cells, synthesized / placed               33,372 / 41,867       33,137 / 38,608
core hold buffers                              3,553                 952
core hold buffers at macro pins / scan / data  1,644 / 1,507 / 386   85 / 222 / 639
cluster cells, synthesized / placed            273,939 / 347,006     272,320 / 322,206
core setup at SS / hold at FF                  +10.9 / +9.9 ps       +13.4 / +9.5 ps
core port skew, ``clk``                        12.2 ps               16.5 ps
core IR drop, VDD                              0.391%                0.284%
top setup at SS / hold at FF                   +20.5 / +15.2 ps      +19.0 / +15.3 ps
top port skew, ``clk`` in ``func``             9.2 ps                17.5 ps
top mean clock arrival, SS / TT / FF           700 / 560 / 481 ps    724 / 579 / 498 ps
worst setup path of the top                    ``ingress_data[23]``  ``egress_ready`` to
                                                                     station 0's
                                                                     ``out_valid[0]``
worst hold path of the top                     ``ingress_data[6]``   ``ingress_data[30]``
                                                                     to station 0's
                                                                     ``skid_data[30]``
flat setup / hold, top and boundary            +20.5 / +15.2 ps      +19.0 / +15.3 ps
flat setup / hold, whole design                +12.9 / +9.9 ps       +13.4 / +9.5 ps (in
                                                                     the cores)
top IR drop, VDD / VSS                         1.436% / 1.419%       0.782% / 0.822%
top cells, synthesized / placed                6,963 / 12,070        7,224 / 13,342
mutants, core all / control                    28/30, 19/20          28/30, 18/20
mutants, top all / control                     29/30, 20/20          28/30, 20/20
latency, ingress / egress                      5 / 4 cycles          5 / 4 cycles
=============================================  ====================  ====================

Every check of both whole runs passed, coverage at 100% of lines and branches
outside the listed exclusions, crossings, LVS, DRC, equivalence and gate-level
simulation among them. Flat timing reads the whole design's worst paths
inside the cores, at +13.4 ps of setup and +9.5 ps of hold, equal to the core's
own sign-off, and every top and boundary segment at +19.0 ps of setup or more
and +15.3 ps of hold or more, equal to the top's sign-off, so flat timing reads
no path worse than the sign-off of its level. The top now holds 2,167 hold
buffers (1,198 in top-r5) and 26.9% SLVT cells (20.1%), since its routed repair
may no longer use delay cells and aims at 25 ps of hold. Which of the two
raised the SLVT share was not measured. The
cluster's power fell with the cores' from 1,078.9 to 353.1 mW, and with it the
top's IR drop. The core's whole run took 28 minutes, the top's 58 and the top's
scan shift 40, beside the dry run of ``.ci/run``.

Closing run at commit e895b6d
-----------------------------

After release 1.0, ``u_station0`` was changed so that its registers take the
cluster's event inputs with no logic in front of them (commit 2b58d1b), and
the top's routed hold repair aims at 20 ps (commit 49e04c3), as recorded in
``runs/top_port_paths.rst``. ``make signoff SIGNOFF_FLAGS=--record`` ran from
a clean clone of commit e895b6d into an empty build folder, on 2026-12-24 from
20:28 to 22:40, 132 minutes on 15 cores, with a dry run of ``.ci/run`` on
commit b53a4d9 beside it for its first 25 minutes (exit 0). The whole runs are
core-r6 and top-r5, and flat timing is flat-r8. The core's routed DEF is byte
for byte that of core-r5, and the top's that of top-t12. ``runs/signoff.csv``
is the file that the two whole runs wrote. The driver's summary::

    PASS  flow                   both levels to GDS, placed views and routed core views
    PASS  signoff neuron_core    SIGNOFF PASS, 28 passed
    PASS  signoff kasai_nc       SIGNOFF PASS, 29 passed
    PASS  flat timing            4 runs, setup +12.9 ps (func SS), hold +9.9 ps (func FF)
    PASS  figures                21 passed, 0 failed, SLVT 8.8% / 20.1%, port skew clk at most 16.7 ps
    PASS  layout neuron_core     15 checks ok
    PASS  layout kasai_nc        35 checks pass
    PASS  four-state neuron_core reset_min, no control output unknown
    PASS  four-state kasai_nc    reset_min BENCH PASS, 4 s
    PASS  scan shift neuron_core 2 of 2 chains shift
    PASS  scan shift kasai_nc    18 of 18 chains shift
    PASS  flat latency           ingress 5 cycles (bound 6), egress 4 (bound 6)
    SIGN-OFF PASS: 12 of 12 items pass, 132 min (logs in build/signoff_all)

    SIGNOFF PASS neuron_core: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kasai_nc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Before and after, against the second closing run (core-r5, top-r4, flat-r7):

=============================================  ====================  ====================
Figure                                         core-r5, top-r4,      core-r6, top-r5,
                                               flat-r7               flat-r8
=============================================  ====================  ====================
top setup at SS, worst mode                    +2.8 ps               +20.5 ps
top hold at FF, worst mode                     +0.4 ps               +15.2 ps
top port skew, ``clk`` in ``func``             20.9 ps               9.2 ps
top mean clock arrival, SS / TT / FF           724 / 582 / 503 ps    700 / 560 / 481 ps
worst setup path of the top                    ``egress_ready`` to   ``ingress_data[23]``
                                               station 0's           to station 0's
                                               ``main_data[35]``     ``head_data[23]``
worst hold path of the top                     ``ingress_data[23]``  ``ingress_data[6]``
                                               to station 0's        to station 0's
                                               ``head_data[23]``     ``head_data[6]``
flat setup (func SS), top and boundary         +2.8 ps               +20.5 ps
flat hold (func FF), top and boundary          +0.4 ps               +15.2 ps
flat setup and hold, whole design              +2.8 / +0.4 ps        +12.9 / +9.9 ps (in
                                                                     the cores)
core setup / hold                              +10.9 / +9.9 ps       +10.9 / +9.9 ps
top IR drop, VDD / VSS                         1.435% / 1.419%       1.436% / 1.419%
cluster power at the workload (estimate)       1,078.8 mW            1,078.9 mW
top cells, synthesized / placed                7,004 / 12,030        6,963 / 12,070
top SLVT share                                 18.0%                 20.1%
top mutants, all / control                     29 of 30 / 20 of 20   29 of 30 / 20 of 20
latency, ingress / egress                      5 / 4 cycles          5 / 4 cycles
=============================================  ====================  ====================

The core's figures are those of core-r5 throughout, and the top's coverage,
crossings, LVS, DRC and gate-level simulation pass as before. The flat figures of the whole design now sit
inside the cores, where flat timing reads them equal to or better than the
core's own sign-off. The core's whole run took 31 minutes and the top's 66,
and the top's scan shift 46 minutes, beside the dry run of ``.ci/run``.

Closing run at commit 93b6acd
-----------------------------

After release 1.0 both benches gained a tenth run (``runs/mutants.rst``), the
interface's minimum ring reset changed, and coverage exclusions followed. The
RTL, constraints and layout scripts did not change. ``make signoff
SIGNOFF_FLAGS=--record`` ran again from a clean clone of commit 93b6acd into an
empty build folder, on 2026-12-24 from 07:57 to 09:58, 121 minutes on 15
cores, with a dry run of ``.ci/run`` on the same commit beside it for its
first 21 minutes (exit 0). The whole runs are core-r5 and top-r4, and flat
timing is flat-r7 (``runs/runs.csv``). The routed DEFs of both levels are
byte for byte those of the run below, and ``runs/signoff.csv`` came out
unchanged. The driver's summary::

    PASS  flow                   both levels to GDS, placed views and routed core views
    PASS  signoff neuron_core    SIGNOFF PASS, 28 passed
    PASS  signoff kasai_nc       SIGNOFF PASS, 29 passed
    PASS  flat timing            4 runs, setup +2.8 ps (func SS), hold +0.4 ps (func FF)
    PASS  figures                21 passed, 0 failed, SLVT 8.8% / 18.0%, port skew clk at most 11.9 ps
    PASS  layout neuron_core     15 checks ok
    PASS  layout kasai_nc        35 checks pass
    PASS  four-state neuron_core reset_min, no control output unknown
    PASS  four-state kasai_nc    reset_min BENCH PASS, 5 s
    PASS  scan shift neuron_core 2 of 2 chains shift
    PASS  scan shift kasai_nc    18 of 18 chains shift
    PASS  flat latency           ingress 5 cycles (bound 6), egress 4 (bound 6)
    SIGN-OFF PASS: 12 of 12 items pass, 121 min (logs in build/signoff_all)

    SIGNOFF PASS neuron_core: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kasai_nc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every figure of the whole runs equals that of core-r4 and top-r3 below, but
for the mutants: the top's control draw now catches 20 of 20 (29 of 30 over
all modules), and the core's stays at 28 of 30 and 19 of 20. The core's whole
run took 31 minutes, its gate-level simulation now including
``ring_reset_open``, and the top's 58 (``drc`` 3,495 s). The release runs of
``runs/release.rst`` were made on the build of the run below and were not
repeated on this one.

Closing run at commit 074f09b
-----------------------------

The closing run is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone
of commit 074f09b into an empty build folder, on 2026-12-24 from 01:21 to
03:05, 104 minutes on 15 cores. It built both levels to GDS (4 minutes), then
ran the sign-off command's whole runs of the core and the top with
``--record`` in one lane and the project's own checks in the other. The whole
runs are core-r4 and top-r3, and the flat timing is flat-r5
(``runs/runs.csv``). ``runs/signoff.csv`` is the file that the two whole runs
wrote.

The same command on the same commit ran once before, on another machine, on
2026-12-23 (from 23:36). Its whole runs and own checks gave the same verdicts
and the same figures as far as that session read them (slack, port skew,
clock arrival, IR drop, power, cell counts, mutants and coverage), but the
machine was replaced before its flat timing ended and its results were lost.
The run here is the one recorded. Commit 074f09b differs from 4a5eee7 of that
first run only in two committed pictures.

A start before that, at commit 7aa41f6, built both levels but ended its whole
runs at once, for two faults of the driver's set-up. ``--record --release``
together is refused by the command (``SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own``), and the driver then
took ``--record`` alone for an option of its own. Commit 4a5eee7 passes the
flags as one argument, and the release runs are runs of their own
(``runs/release.rst``).

Summary
-------

The driver's lines as it printed them, in the order the items ended::

    PASS  flow                   both levels to GDS, placed views and routed core views  [4 min]
    PASS  layout neuron_core     15 checks ok  [0 min]
    PASS  layout kasai_nc        35 checks pass  [0 min]
    PASS  four-state neuron_core reset_min, no control output unknown  [0 min]
    PASS  four-state kasai_nc    reset_min BENCH PASS, 2 s  [0 min]
    PASS  scan shift neuron_core 2 of 2 chains shift  [3 min]
    PASS  signoff neuron_core    SIGNOFF PASS, 28 passed  [28 min]
    PASS  scan shift kasai_nc    18 of 18 chains shift  [35 min]
    PASS  flat latency           ingress 5 cycles (bound 6), egress 4 (bound 6)  [0 min]
    PASS  signoff kasai_nc       SIGNOFF PASS, 29 passed  [53 min]
    PASS  flat timing            4 runs, setup +2.8 ps (func SS), hold +0.4 ps (func FF)  [18 min]
    PASS  figures                21 passed, 0 failed, SLVT 8.8% / 18.0%, port skew clk at most 11.9 ps  [1 min]
    SIGN-OFF PASS: 12 of 12 items pass, 104 min (logs in build/signoff_all)

Verdict lines of the whole runs::

    SIGNOFF PASS neuron_core: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kasai_nc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable in a run that writes the record. The top's
``levels`` check passed, and its ``drc`` took 3,156 s of the top's 53 minutes.

Against the earlier runs
------------------------

core-r3 and top-r2 are the recorded whole runs from before RTL freeze
(``runs/signoff_whole.rst``), and flat-r4 is flat timing of their layouts on
sign-off's parasitics (``runs/flat_timing.rst``). The top's changes between
them are recorded in ``runs/top_clock_tree.rst``. The core's RTL did not change
at freeze, and core-r4 gives every figure of core-r3.

==============================  ===============  ===============  ===============  ===============
Figure                          core-r3          core-r4          top-r2           top-r3
==============================  ===============  ===============  ===============  ===============
setup slack, worst              +10.9 ps         +10.9 ps         +5.1 ps          +2.8 ps
hold slack, worst               +9.9 ps          +9.9 ps          +3.3 ps          +0.4 ps
port skew (clk, sign-off)       not recorded     12.2 ps          23.6 ps          20.9 ps
mean clk arrival at SS          not recorded     259 ps           833 ps           724 ps
IR drop VDD                     0.391%           0.391%           1.435%           1.435%
power                           134.3 mW         134.3 mW         1,077.2 mW       1,078.8 mW
synthesized cells               33,372           33,372           6,903            7,004
placed cells                    41,867           41,867           not recorded     12,030
mutants (all, control)          28/30, 19/20     28/30, 19/20     28/30, 19/20     29/30, 19/20
flat setup, flat hold           \-               \-               +5.1, +3.3 ps    +2.8, +0.4 ps
==============================  ===============  ===============  ===============  ===============

The flat figures of the top columns are flat-r4 and flat-r5. In both the
binding paths are the top's own port paths, which the top's sign-off reports
with the same slack, and flat timing adds no worse path across the core
boundary. The cost of the top's new clock trunk and reset is the 2.3 ps of
setup and 2.9 ps of hold that the port paths lost. In exchange its insertion
fell by 109 ps, its result no longer depends on a lucky rebuild
(``runs/top_clock_tree.rst``), and every register-to-register path of the top
has at least +24 ps of setup at SS and +6.7 ps of hold at FF.

Flat timing after the closing run
---------------------------------

Run flat-r6 is flat timing of the same layouts and the same sign-off
parasitics with the scripts of commit a818e74, which add the scan and reset
wires and each port net's delay to the tables. It met in both modes at SS and
FF with the figures of flat-r5 (+2.8 ps setup at func SS, +0.4 ps hold at func
FF, and the same slack on every segment), and the bus plan's tables come from
it. The hand-off views of these layouts are recorded in ``runs/handoff.rst``
and the release runs in ``runs/release.rst``.

What failed or went unchecked
-----------------------------

Nothing failed. The following stand:

* The top's margins (+2.8 ps setup at SS, +0.4 ps hold at FF) are below the
  aim of about 10 ps that the core keeps. Both sit on the ingress port paths
  into ``u_station0``, whose window is set by the 270 ps of input delay and the
  derates on about 700 ps of clock insertion. ``runs/top_clock_tree.rst``,
  section What still binds, gives the cause and the two changes that would
  move it, neither of which was tried.
* The memories have typical views only, so every path through a memory, the
  power and the IR drop are estimates.
* ASAP7's extraction rules hold one RC corner, so SS and FF read the same wire
  parasitics at sign-off and in flat timing. Flat timing does not run TT.
* The sign-off command's mutant draws leave 2 and 1 survivors in the core and
  1 and 1 in the top, each answered by reasoning from the RTL in
  ``runs/mutants.rst`` and not proved or caught.
* The figures and own checks were seen to fail on damaged input on earlier
  layouts (``runs/own_checks.rst``), not again on these.
