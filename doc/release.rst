Kasai-NC releases
=================

Release 1.3, not declared
-------------------------

Release 1.3 is not declared. Its closing run, of commit ebd319c, gave SIGNOFF
PASS at both levels and passed every own check of ``make signoff``, and the
release runs on that build passed at the core (29 checks); the top's release run had passed 26 of its checks and was still in its DRC check when this record was written, so its verdict is not recorded, but ``make handoff`` fails its port
comparison on one port (below), and the release is to keep every figure of
release 1.2, the hand-off read-back among them. Release 1.2 stays the latest.
The candidate changes the layout flows and their
records, and keeps the RTL, the interface, the latencies (5 cycles in and 4
out) and the throughput of release 1.2. Hold is now repaired once, on extracted
wires after routing, at both levels; the earlier stages repair only misses
beyond their measured scatter. The top makes no repair on its global routes.
The routed repair reads the constraints again on its extraction and counts the
late port delays from the register at the slow corner's mean and the early
ones from the register at the fast corner's mean, and its margins come from
the measured offsets between its extraction and sign-off's. The flow's last
reading of each routed level (``make timing-core``, ``make timing-top``) times
every mode and corner in a session of its own on OpenROAD's extraction, as
sign-off does, and ``make correlation-core`` and ``make correlation-top`` set
every stage's reading against sign-off's, endpoint by endpoint. A bench of
station 0 now times review row P2 (``make station0-stall``, in CI).

Why
~~~

Release 1.2 listed figures whose cause was not found: most of a core's hold
buffers on paths with 20 to 40 ps of hold at sign-off, a top whose routed
repair read hold 10 ps better than sign-off and held 2,167 hold buffers and
26.9% SLVT cells, and clock figures that had moved. The record
``runs/correlation.rst`` measured each stage against sign-off and found the
causes: hold buffers put in at three stages on estimates that scatter by 5 to
9 ps an endpoint, port delays counted from one register for both corners, the
layout tool's own extraction, which reads the top's spine faster than
OpenROAD's, and at the top a repair on the global routes that resized the
whole level for spine hops that read 65 to 83 ps short there.
``runs/clock_figures.rst`` traces the clock figures.

Runs behind the figures
~~~~~~~~~~~~~~~~~~~~~~~

The figures come from the closing run, ``make signoff SIGNOFF_FLAGS=--record``
from a clean checkout of commit ebd319c on 2026-12-25. It gave SIGNOFF PASS at
both levels (runs core-r8 and top-r7) and passed every own check: flat timing
(flat-r10), the figures that the command does not measure, the layout checks,
the four-state runs, scan shift of both levels and both latency bounds on the
flat routed netlist (``runs/closing.rst``). On the same build the sign-off
command then ran with ``--release`` at each level (core SIGNOFF PASS 29; top not finished in the session,
``runs/release.rst``), and ``make handoff`` built the views of both levels and
read them back, with the miss below (``runs/handoff.rst``).

=====================================  ==================  ==================
Figure                                 release 1.2         release 1.3
=====================================  ==================  ==================
core hold buffers                      952                 850
top hold buffers                       2,167               1,497
core cells, synthesized / placed       33,137 / 38,608     33,137 / 38,508
top cells, synthesized / placed        7,224 / 13,342      7,224 / 12,692
cluster cells, placed                  322,206             320,756
SLVT share, core / top                 8.5% / 26.9%        8.6% / 13.3%
core setup at SS / hold at FF          +13.4 / +9.5 ps     +14.8 / +10.5 ps
top setup at SS / hold at FF           +19.0 / +15.3 ps    +10.7 / +12.6 ps
flat timing, whole design              +13.4 / +9.5 ps     +10.7 / +10.5 ps
flow's last reading against sign-off   not made            core within 0.8 ps,
                                                           top within 1.5 ps
                                                           but TT and FF setup
port skew (clk), core / top            16.5 / 17.5 ps      16.4 / 15.5 ps
ring_clk mean arrival at the top, SS   720 ps              456 ps
core power at the workload (estimate)  43.5 mW             43.6 mW
cluster power (estimate)               353.1 mW            353.0 mW
static IR drop VDD, core / top         0.284% / 0.782%     0.285% / 0.718%
mutants, core / top (all, control)     28/30, 18/20 /      28/30, 18/20 /
                                       28/30, 20/20        28/30, 20/20
ingress / egress latency               5 / 4 cycles        5 / 4 cycles
=====================================  ==================  ==================

Every other figure of release 1.2 is kept but the hand-off read-back:
utilization (60.0%), the channels (11.07 um), the throughput (8.00 and 6.00),
coverage (100% outside the exclusions), scan shift of every chain, the
four-state runs and equivalence. The top's setup at SS fell from +19.0 to +10.7 ps,
above the aim of 10 ps: the top's routed repair now holds the ingress paths of
``u_station0`` between the two (section Repair margins of the specification).

Open and unchecked in the release 1.3 candidate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A core still holds 850 hold buffers, against an aim of 500. On one repair
  after routing, about 800 endpoints of the core need at least one cell to
  reach 10 ps, many of them behind the skew between clock gates' branches
  (``u_mu0_gate`` and ``u_mu1_gate`` differ by 43 ps at FF). Four attempts
  (``runs/correlation.rst``: the routed repair alone, its margin at sign-off's
  aim, a tighter tree skew bound, larger hold cells) did not bring the count
  there.
* The routed repair reads the layout tool's own extraction, which reads the
  top's spine 12 to 13 ps faster than OpenROAD's, so the top's margins carry
  that offset, and the ingress window of ``u_station0`` costs about 1,100 hold
  buffers. The top holds 1,497 against a bound of 1,500.
* The flow's last reading of the top differs from sign-off by 4.4 ps of setup
  at TT and 21.3 ps at FF, on egress outputs whose reference register at the
  mean the two timers pick differently. Both lie over 120 ps.
* Port skew on ``clk`` stays over release 1.1's (core 16.4 against 12.2 ps,
  top 15.5 against 9.2 ps; limit 34 ps). The causes are in
  ``runs/clock_figures.rst``: the core's early port registers sit on free
  leaves while the gated registers, now over half, pull the mean later, and
  the top's ``u_station0`` lands after the mean. The fixes there were
  estimated and not made. The ring clock's arrival at the top came back to
  456 ps at SS.
* ``make handoff`` reads every view of both levels back, but its port
  comparison fails on ``ingress_ready``, whose view lies 14.1 ps before flat
  timing against a tolerance of 12 ps (7.6 ps in release 1.2). The cause was
  not found (``runs/handoff.rst``).
* Flat timing's least setup inside the cores was not split out from the whole
  design's +10.7 ps, which lies at the top's ingress ports.
* A calibration of the wire estimates by layer was not made; the record gives
  why.
* The SRAMs' typical-only views, the one RC corner of the extraction rules, the
  lumped output loads of the hand-off views, the chip-side assumptions, the
  mutant survivors (core 1, 14, 96, 106; top 13, 22) and the registers on free
  clocks stand as in release 1.2.

Release 1.2
-----------

Release 1.2 is commit 2e1d966. It changes the core and the layout flows,
and keeps the interface, the latencies (5 cycles in and 4 out) and the
throughput of release 1.1. Every macro of ``neuron_core`` now takes its clock
through a clock gate of its own, opened by the macro's enable (a read and a
write gate for each bank). The core's scan chains take the flops behind one
clock gate together, the macros' gates are set beside their macros and
clocked one to three stages ahead of the registers, chosen per macro from its
input slacks, and the top hangs each core on its band of the trunk itself
instead of leaving it to the tree builder. The routed repair of the top now
bars the cells that the flow bars, and aims at 25 ps of hold.

Why
~~~

A core of release 1.1 spent 134.3 mW at the workload, and 91.0 mW of it was
internal power on the macros' clock pins, which the macros' views charge at
every edge while the enables were high in about 1% of the cycles. Placement,
the tree and routing added 8,495 cells to a core, 3,553 of them hold buffers:
1,644 on macro inputs, which need 50 ps of hold at every corner and were
clocked after their registers, and 1,507 on scan steps, most of them from one
gate's branch to another's. The records are ``runs/core_power.rst`` and, for
the top on the new core views, ``runs/top_core_taps.rst``. The RTL change was
reviewed before it was committed (*Kasai-NC design review*, rows G1 and G2).

Runs behind the figures
~~~~~~~~~~~~~~~~~~~~~~~

The figures come from the closing run, ``make signoff SIGNOFF_FLAGS=--record``
from a clean checkout of commit b72c542 on 2026-12-25. It gave SIGNOFF PASS at
both levels (runs core-r7 and top-r6) and passed every own check: flat timing
(flat-r9), the figures that the command does not measure, the layout checks,
the four-state runs, scan shift of both levels and both latency bounds on the
flat routed netlist (``runs/closing.rst``). On the same build the sign-off
command then ran with ``--release`` at each level, and both runs passed (core
29 checks, top 30, ``runs/release.rst``). ``make handoff`` built and read back
the views of both levels from that build (``runs/handoff.rst``), and the bus
plan's tables come from flat-r9.

=====================================  ==================  ==================
Figure                                 release 1.1         release 1.2
=====================================  ==================  ==================
core power at the workload (estimate)  134.3 mW            43.5 mW
cluster power (estimate)               1,078.9 mW          353.1 mW
core hold buffers                      3,553               952
core cells, synthesized / placed       33,372 / 41,867     33,137 / 38,608
cluster cells, placed                  347,006             322,206
core setup at SS / hold at FF          +10.9 / +9.9 ps     +13.4 / +9.5 ps
top setup at SS / hold at FF           +20.5 / +15.2 ps    +19.0 / +15.3 ps
flat timing, whole design              +12.9 / +9.9 ps     +13.4 / +9.5 ps (in
                                                                     the cores)
port skew (clk), core / top            12.2 / 9.2 ps       16.5 / 17.5 ps
static IR drop VDD, core / top         0.391% / 1.436%     0.284% / 0.782%
SLVT share, core / top                 8.8% / 20.1%        8.5% / 26.9%
mutants, core / top (all, control)     28/30, 19/20 /      28/30, 18/20 /
                                       29/30, 20/20        28/30, 20/20
ingress / egress latency               5 / 4 cycles        5 / 4 cycles
=====================================  ==================  ==================

Every figure of release 1.1 is kept or moves within its limit: utilization
(60.0%), the channels (11.07 um), the throughput (8.00 and 6.00), coverage
(100% outside the exclusions), scan shift of every chain, the four-state runs,
equivalence and the hand-off read-back are unchanged. Port skew, the top's
SLVT share and the control draw of the core's mutants moved within their
limits, as the table shows. Flat timing reads no path worse than the sign-off
of its level: the whole design's worst paths lie inside the cores at the
core's own figures, and the top and boundary at the top's.

Open and unchecked in release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The SRAMs are the kit's fakeram views with a typical timing view only.
  Every path through a memory, the power and the IR drop are estimates. The
  power saved by the macro gates rests on these views, which charge a macro's
  whole energy to its clock pin. A compiled SRAM gates its own clock when its
  enable is low, so on real memories the saving would be smaller.
* ASAP7's extraction rules hold one RC corner, so SS and FF read the same
  wire parasitics. Flat timing does not run TT.
* The hand-off views drive each output as a lumped load and leave out the
  port net's resistive delay.
* The 270 ps outside the event ports and the bump plan are assumptions about
  the chip, which has not been timed or analysed with the cluster in it.
* Mutants: in the sign-off command's draws, four survive in the core (1, 14,
  96 and 106) and two in the top (13 and 22). Numbers 96 and 22 are caught by
  the project's bound checkers, which the command's draw cannot run, and the
  others are answered by reasoning in ``runs/mutants.rst``.
* Registers whose data seldom changes still run on free clocks: 3,710 of a
  core's 9,253 registers, 6.7 mW of its 6.9 mW of register power.
* The flow's hold repairs leave most of a core's remaining hold buffers on
  paths with 20 to 40 ps of hold in hand at sign-off. The flow reads these
  paths worse than sign-off's extraction does, and the cause was not found.
* The top's ``ring_clk`` now reaches its registers at 720 ps at SS, 472 ps in
  release 1.1. The ring runs at 10 ns and keeps nanoseconds of slack, and the
  cause was not looked into.
* Port skew on ``clk`` rose in both levels (core 12.2 to 16.5 ps, top 9.2 to
  17.5 ps, limit 34 ps), and its cause was not looked into.
* No bench run times the ingress port while the spine is stalled and flits
  with no destination arrive (review row P2).

Release 1.1
-----------

Release 1.1 is commit c2b1dec. It changes one unit of the
top, ``u_station0``, whose registers now take the cluster's event inputs
(``ingress_valid``, ``ingress_data`` and ``egress_ready``) with no logic in
front of them. The ingress entries take the port's bits as they are and the
slot tags are decoded from the head entry, and two output registers, written
and sent in turn, drive the egress port, so ``egress_ready`` only clears a
valid bit and moves the read pointer. The top's routed hold repair aims at the
new balance of the port paths. The latencies (5 cycles in and 4 out), the
interface, the benches and the core are unchanged, apart from one effect seen
only under a stall: a flit with no destination now holds a buffer entry of
station 0 until it reaches the head (*Kasai-NC interface*, section Ingress
flit).

Why
~~~

At release 1.0 the top signed off with +2.8 ps of setup at SS and +0.4 ps of
hold at FF, both on the event-port paths into ``u_station0``. Each port bit
fed a data register through one multiplexer and also the slot logic or the
hold multiplexers of about 70 registers, and the hold buffers that its short
branches needed delayed the long ones too, so no trade of buffers could bring
both above 3.1 ps. With the change every event input reaches one or two
registers through at most two gates. The record is ``runs/top_port_paths.rst``,
and the change was reviewed before it was made (*Kasai-NC design review*, rows
P1 to P3).

Runs behind the figures
~~~~~~~~~~~~~~~~~~~~~~~

The figures come from the closing run, ``make signoff SIGNOFF_FLAGS=--record``
from a clean checkout of commit e895b6d on 2026-12-24. It gave SIGNOFF PASS at
both levels (runs core-r6 and top-r5) and passed every own check: flat timing
(flat-r8), the figures that the command does not measure, the layout checks,
the four-state runs, scan shift of both levels and both latency bounds on the
flat routed netlist (``runs/closing.rst``). On the same build the sign-off
command then ran with ``--release`` at each level, and both runs passed
(``runs/release.rst``). ``make handoff`` built and read back the views of both
levels from that build (``runs/handoff.rst``), and the bus plan's tables come
from flat-r8. The views are those listed for release 1.0 below.

=====================================  ==================  ==================  ==================
Figure                                 ``neuron_core``     ``kasai_nc``, 1.0   ``kasai_nc``, 1.1
=====================================  ==================  ==================  ==================
setup slack at SS, worst mode          +10.9 ps            +2.8 ps             +20.5 ps
hold slack, worst corner               +9.9 ps             +0.4 ps             +15.2 ps
skew at the port registers (clk)       12.2 ps             20.9 ps             9.2 ps
flat timing, top and boundary          not applicable      +2.8 / +0.4 ps      +20.5 / +15.2 ps
static IR drop, VDD / VSS              0.391% / 0.371%     1.435% / 1.419%     1.436% / 1.419%
power at the workload (estimate)       134.3 mW            1,078.8 mW          1,078.9 mW
synthesized / placed cells             33,372 / 41,867     7,004 / 12,030      6,963 / 12,070
SLVT share                             8.8%                18.0%               20.1%
mutants caught, all / control          28/30, 19/20        29/30, 20/20        29/30, 20/20
ingress / egress latency               5 / 4 cycles        5 / 4 cycles        5 / 4 cycles
=====================================  ==================  ==================  ==================

The core's figures are the same in both releases, and its layout is byte for
byte that of release 1.0. Flat timing of the whole design gives +12.9 ps of
setup and +9.9 ps of hold, both on paths inside the cores, where the core's
own sign-off gives +10.9 and +9.9 ps.

Open and unchecked in release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The SRAMs are the kit's fakeram views with a typical timing view only.
  Every path through a memory, the power and the IR drop are estimates.
* ASAP7's extraction rules hold one RC corner, so SS and FF read the same
  wire parasitics. Flat timing does not run TT.
* The hand-off views drive each output as a lumped load and leave out the
  port net's resistive delay, 2.6 to 5.7 ps at SS. Their hold arcs and their
  TT and FF figures were not compared with flat timing.
* The 270 ps outside the event ports and the bump plan are assumptions about
  the chip, which has not been timed or analysed with the cluster in it.
* Four mutants survive the benches (three in the core's draws, one in the
  top's). Each is answered by reasoning from the RTL in ``runs/mutants.rst``,
  none is proved equivalent.
* No bench run times the ingress port while the spine is stalled and flits
  with no destination arrive (review row P2).
* Less clock insertion at the top, which would widen the port window further,
  was estimated and not tried.

Release 1.0 is rebuilt from its own commit, 663d824, with ``make signoff`` in
a checkout of its own, as the README shows.

Release 1.0
-----------

Release 1.0 is commit 663d824. It holds the full-size cluster, eight
``neuron_core`` partitions with 15 SRAM macros each and the ``kasai_nc`` top
with the event spine and the register ring, from RTL to GDS at both levels.
Chip integration takes the views below, built from the checkout by ``make``.

Views
~~~~~

``make flow`` builds both levels to GDS, ``make signoff`` runs the sign-off of
both levels, and ``make handoff`` then gathers and checks these views in
``build/handoff`` (*Kasai-NC integration notes*, section Hand-off views).
None of them is kept in the repository.

==============================  ==========================================  ==========================================
View                            ``neuron_core``                             ``kasai_nc``
==============================  ==========================================  ==========================================
GDS                             ``neuron_core.gds``                         ``kasai_nc.gds``, with the eight cores
LEF abstract                    ``neuron_core.lef``                         ``kasai_nc.lef``
Liberty at SS, TT and FF        ``neuron_core_SS.lib`` and so on, one       ``kasai_nc_SS.lib`` and so on, one
                                session a corner                            session a corner
netlist                         ``neuron_core.v``                           ``kasai_nc.v``
SPEF at SS, TT and FF           sign-off's parasitics                       sign-off's parasitics
SDC                             ``neuron_core_func.sdc``,                   ``kasai_nc_func.sdc``,
                                ``neuron_core_shift.sdc``                   ``kasai_nc_shift.sdc``
==============================  ==========================================  ==========================================

Runs behind the figures
~~~~~~~~~~~~~~~~~~~~~~~

The figures of this release come from the closing run, ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout of commit 074f09b on
2026-12-24. It gave SIGNOFF PASS at both levels (runs core-r4 and top-r3) and
passed every item of the project's own sign-off: flat timing across both
levels in both modes at SS and FF (flat-r5), the figures that the command does
not measure, the layout checks, the four-state reset runs and scan shift of
both levels, and both latency bounds on the flat routed netlist
(``runs/closing.rst``). The sign-off command then ran once more at each level
with ``--release`` on the same build, and both runs passed
(``runs/release.rst``).

The bus plan's tables come from flat-r6, and the hand-off check from the
views of the same layouts (``runs/handoff.rst``), both with the scripts of
commit a818e74. Between 074f09b and this release only documents, run
records, ``runs/signoff.csv`` (the closing run's record) and the project's own
flat-timing and hand-off scripts changed. The RTL, benches, constraints,
layout scripts and sign-off configuration are those of 074f09b.

=====================================  ==================  ==================
Figure                                 ``neuron_core``     ``kasai_nc``
=====================================  ==================  ==================
setup slack at SS, worst mode          +10.9 ps            +2.8 ps
hold slack, worst corner               +9.9 ps             +0.4 ps
skew at the port registers (clk)       12.2 ps             20.9 ps
static IR drop, VDD / VSS              0.391% / 0.371%     1.435% / 1.419%
power at the workload (estimate)       134.3 mW            1,078.8 mW
synthesized / placed cells             33,372 / 41,867     7,004 / 12,030
outline                                100 x 263.25 um     230.904 x 1108.35 um
=====================================  ==================  ==================

The top's power and cell counts are for the top alone. Its power includes the
eight cores as macros, so 1,078.8 mW is the cluster's.

Open and unchecked
~~~~~~~~~~~~~~~~~~

* The top's margins, +2.8 ps of setup at SS and +0.4 ps of hold at FF, are
  below the aim of about 10 ps that the core keeps. Both sit on the ingress
  port paths into ``u_station0``. A port register ahead of the slot logic or
  hold buffers on the short branches only would move them, and neither was
  tried (``runs/top_clock_tree.rst``).
* The SRAMs are the kit's fakeram views with a typical timing view only.
  Every path through a memory, the power and the IR drop are estimates.
* ASAP7's extraction rules hold one RC corner, so SS and FF read the same
  wire parasitics. Flat timing does not run TT.
* The hand-off views drive each output as a lumped load and leave out the
  port net's resistive delay, 0.6 to 7.4 ps at SS. Their hold arcs and their
  TT and FF figures were not compared with flat timing.
* The 270 ps outside the event ports and the bump plan are assumptions about
  the chip, which has not been timed or analysed with the cluster in it.
* Five mutants of the sign-off command's draws survive the benches (two and
  one in the core's draws, one and one in the top's). Each is answered by
  reasoning from the RTL in ``runs/mutants.rst``, none is proved equivalent.
* The own checks were seen to fail on damaged inputs on earlier layouts of the
  same scripts (``runs/own_checks.rst``), the hand-off check on these.
