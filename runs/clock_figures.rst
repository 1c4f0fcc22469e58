Clock figures between release 1.1 and release 1.2
==================================================

Both levels count their port budgets from the mean clock arrival at their
registers, and sign-off's port skew is the largest distance between a port
register's arrival and that mean, where a register's arrival is the mean of its
early and late arrival. The limit is 34 ps on ``clk``. Three clock figures moved
between the closing build of release 1.1 (commit e895b6d, runs core-r6 and
top-r5) and that of release 1.2 (commit b72c542, runs core-r7 and top-r6). The
core's port skew on ``clk`` rose from 12.2 to 16.5 ps, the top's from 9.2 to
17.5 ps as recorded (8.3 to 17.5 ps at SS), and ``ring_clk`` now reaches the
top's registers at 720 ps at SS instead of 472 ps.

The two builds
--------------

The build of release 1.1 is the one of the closing run at commit e895b6d in the
record *Closing run*. Its files are dated 2026-12-24 between 20:28 and 22:56,
its driver summary is the one recorded there (12 of 12 items, 132 min), and the
input hashes in both of its sign-off reports match every source file of commit
e895b6d and the build's own DEF, GDS and core views on disk. The build of
release 1.2 matches commit b72c542 in the same way and is dated 2026-12-25
between 02:44 and 04:48.

One figure of release 1.1 does not read as recorded. The top's
``report.json`` gives ``port_skew_ns`` as 22.7 ps for top-r5, which is the
``shift`` mode at SS, where the end of a scan chain
(``u_station3.u_fork.u_buffer.head_data[67]``) is a port register too. The
9.2 ps of the records is the largest of the three ``func`` corners and comes
from FF. At SS top-r5 read 8.3 ps, so the SS row of the record *The top on the
new core views* compares an FF figure with an SS one. Below, both runs are
compared at the same corner.

Arrivals were read register by register in ``openroad -exit -no_splash``
sessions on each run's ``layout/final.odb`` and ``parasitics/SS.spef``, with
the run's own Liberty list and the commit's SDC (the same at both commits), as
the mean of ``get_property`` ``arrival_max_rise`` and ``arrival_min_rise`` at
each clock pin. Each clock path
was then walked back through the database to the port, with the cell, place,
fanout and routed wire length of every stage. The means and port skews agree
with the sign-off reports to 0.1 ps, and the same arrivals are in each run's
``timing/func/SS/sta.tsv`` (rows ``sink``) with the port registers in
``audit.tsv`` (rows ``port_register``). The top was also read on the flow's own
parasitics (``6_final.spef``).

Core port skew on ``clk``
-------------------------

The earliest port register sets the figure in both runs.

.. list-table::
   :header-rows: 1
   :widths: 10 36 10 10 34

   * - Run
     - Register
     - Arrival, SS
     - Against the mean
     - Clock path
   * - core-r6
     - ``u_event_out.out_valid_q`` (earliest)
     - 247.0 ps
     - -12.2 ps
     - 7 buffers, 351 um, leaf ``clkbuf_leaf_67_clk`` (BUFx8, 23 pins)
   * - core-r6
     - ``u_target.tg_sum[107]`` (latest)
     - 265.5 ps
     - +6.3 ps
     - 7 buffers and ``u_target``'s clock gate, 340 um
   * - core-r7
     - ``u_event_in.in_axon1_q[5]`` (earliest)
     - 257.1 ps
     - -16.5 ps
     - 7 buffers, 381 um, leaf ``clkbuf_leaf_223_clk`` (BUFx12, 20 pins)
       under ``clkbuf_leaf_23_clk``
   * - core-r7
     - ``u_event_in.ready_q`` (latest)
     - 278.3 ps
     - +4.7 ps
     - 8 buffers, 351 um

The tree of core-r7 was built anew on the placement of release 1.2, after the
core's netlist and flow changed in commits 09fe3d9 and ade1cb1, and what moved
the figure is the balance between its free and gated registers. Every one of
its 5,291 registers behind a clock gate has the gate in addition to the seven
buffers that 3,598 of the 3,749 free registers have, and the gated registers
arrive 11.9 ps after the free ones on average. In core-r6, 682 gated registers
had a buffer fewer and the gap was 4.8 ps. The mean therefore moved from 2.8 to
6.9 ps after the free registers, which hold all the early port registers.
Inside the free registers nothing changed much. The earliest port register sits
9.4 ps before their mean in core-r6 and 9.5 ps in core-r7. In core-r7 that
register is one of the 36 event inputs of ``u_event_in`` on the three leaves
under ``clkbuf_leaf_23_clk`` (12.0 to 13.9 ps early on average), with ten of
``u_event_out``'s registers on leaves under ``clkbuf_leaf_8_clk`` and
``clkbuf_leaf_10_clk`` just behind at about 13 ps. The tree builder's log puts
the spread of the whole tree at its own estimate at 24.3 ps against 18.5 ps in
core-r6, both within its ``-max_skew 30``, and the flow's own figure check
reads the same register 16.1 ps early on the flow's parasitics.

This is a fault of the tree rather than of a deliberate change. No step of the
core flow aims the port registers at the mean that the port budgets count from,
so the figure falls wherever the port registers land in the builder's spread.
A pass at the end of the memory clock step of ``flow/scripts/tree_repair.tcl``
can do it, in the way that step already moves its memory feeds pass by pass.
The leaf driver of every port register that arrives more than 6 ps before the
register mean is sized down one step (BUFx12 to BUFx8 to BUFx4) while the
registers' own paths keep their margins. Moving the six early leaves of core-r7
8 ps later would give 8.5 ps at SS, with ``clkbuf_leaf_225_clk`` (-8.0 ps)
next in line.

Top port skew on ``clk``
------------------------

Every port register of ``clk`` at the top lies in the subtree of ``u_station0``
(471 sinks on band 0), whose port registers span 15.4 ps in top-r5 and
16.4 ps in top-r6. The spread hardly changed. What changed is where the subtree
lands against the mean of all 1,720 registers, and one branch inside it.

.. list-table::
   :header-rows: 1
   :widths: 10 36 10 10 34

   * - Run
     - Register
     - Arrival, SS
     - Against the mean
     - Clock path below the band 0 tap
   * - top-r5
     - ``u_station0.u_merge.g_port_pair.out_valid[0]`` (earliest)
     - 692.0 ps
     - -8.3 ps
     - 5 pads, root ``clkbuf_18_2__f_clk``, 2 buffers, 1,384 um from the port
   * - top-r5
     - ``u_station0.u_fork.u_buffer.head_data[59]`` (latest)
     - 707.4 ps
     - +7.0 ps
     - 5 pads, root, 2 buffers and the head gate, 1,394 um
   * - top-r6
     - ``u_station0.u_fork.u_buffer.skid_data[38]`` (earliest)
     - 724.9 ps
     - +1.1 ps
     - 3 pads, root ``clkbuf_10_0_0_clk``, 4 buffers and the skid gate,
       1,409 um
   * - top-r6
     - ``u_station0.u_merge.g_port_pair.out_data0[36]`` (latest)
     - 741.3 ps
     - +17.5 ps
     - 3 pads, root, 5 buffers through ``clkbuf_leaf_6_clk`` and
       ``clkbuf_14_1__f_clk``, 1,384 um

In release 1.2 the builder gave the stations another tree, since it no longer
sees the cores' clock pins (commit ade1cb1) and the top was placed anew. The
subtree of ``u_station0`` now starts at level 10 and holds 196 ps of tree under
its root at the trunk step's estimate, against 133 ps from level 18 in top-r5,
and it gets three pads instead of five. The trunk step pads each subtree with
whole BUFx4 pads of about 25 ps at SS and stops within half a pad of the aim,
so subtrees can land up to 12 ps apart. ``u_station0`` landed 2.3 ps after the
register mean at that step and on the flow's routed parasitics, and 7.2 ps
after it at sign-off. In top-r5 it landed 1.9 ps before the mean at that step,
5.9 ps before on the flow's parasitics, and 0.2 ps after at sign-off.
Sign-off's extraction puts ``u_station0`` 5 to 6 ps later against the rest in
both releases, so top-r5 came out near the mean only because it had started
early. Inside the subtree, ``clkbuf_leaf_6_clk`` is a BUFx4 that drives both
the clock pin of the skid gate of ``u_merge.g_source[2]`` and
``clkbuf_14_1__f_clk``, another BUFx4 that drives five leaves where its
siblings drive four. Its 63 registers (62 port registers of the egress side)
come 7.2 ps after those of the two sibling branches at sign-off and 7.7 ps
after on the flow's parasitics, so the imbalance is in the layout and not in
the extraction. The band 0 tap stands 133 um north of ``u_station0`` in both
runs and did not move the figure.

Both parts are faults of the tree's balancing and not a consequence of hanging
the cores on the taps, which only gave the builder a new tree to balance. Two
changes would bring the figure down.

* In the delay step of ``flow/scripts/spine_trunk.tcl``, trim each subtree
  after its pads by choosing the master of its last pad among BUFx4, BUFx8 and
  BUFx12, so that it lands within about 2 ps of the aim, and set
  ``TRUNK_STATION_LAG`` to about -5 ps for the extraction gap seen in both
  releases. Had ``u_station0`` landed 10 ps earlier, top-r6 would read 10.2 ps
  at SS.
* In the same step, size the drivers of the late port leaves of ``u_station0``
  up to the mean of their siblings (here ``clkbuf_leaf_6_clk`` and
  ``clkbuf_14_1__f_clk`` from BUFx4 to BUFx8, about 4 and 2 ps). That alone
  gives 11.1 ps, and together with the trim about 5 ps.

Ring clock at the top
---------------------

No script of the flow treats ``ring_clk`` differently at the two commits. The
flow takes only the cores' pins of ``TREE_DETACHED_CLOCKS`` off the tree, which
is ``clk`` in release 1.2, and at the top it took nothing off in release 1.1.
The builder therefore got the same 30 sinks of ``ring_clk`` in both runs, the
22 ring registers of the top beside the south edge and the eight cores'
``ring_clk`` pins. ``flow/scripts/spine_trunk.tcl`` only puts repeaters into
``ring_clk`` wires longer than 100 um, unchanged since release 1.1 (27 in
top-r5, 15 in top-r6). ``flow/scripts/tree_prepare.tcl`` and
``flow/scripts/tree_repair.tcl`` do not name it, and the top's makefiles name it
only for scan chain 17.

The builder's own tree is what changed. In top-r5 all 18 buffers in front of
the top's ring registers stand within 25 um of the port, 13 of them driving a
single buffer as delay, and the registers are reached through about 370 um of
wire at 472 ps. The
cores' pins come between 392 and 784 ps, so with the 197 ps of core-r6's own
ring tree their ring registers ran up to 509 ps after the top's, and the
builder's log gives the tree a skew of 489 ps. In top-r6 the tree's first split
stands in the middle of the strip, 536 um up the spine. The top's registers
are reached through 18 buffers again but 1,290 um of wire, up the spine and
back and then through three delay buffers at the port, at 720 ps. The cores'
pins come between 595 and 668 ps and their ring registers (143 ps inside
core-r7) between 737 and 810 ps, within 91 ps of the top's, and the builder's
log gives 18 ps. The builder allows for the cores' insertion from their views,
as the top's tree settings note, so the 250 ps is the wait of the top's ring
registers for the cores' ring registers. Which of the builder's new inputs
turned the tree was not separated. The core view's ``ring_clk`` insertion fell
from 187 to 130 ps (the mean of its shortest and longest path at the smallest
slew, after the core's own ring tree went from six levels to four), its pin
capacitance rose from 2.50 to 3.07 fF, and the top was placed anew.

This is not a fault and no change is proposed. ``ring_clk`` runs at 10 ns, the
ring ports count from the mean arrival, its port skew is 0.4 ps against a
limit of 500 ps, and the hold of the ring link from ``u_ring_head`` into
``u_core0`` rose from +69 to +88 ps at FF. The chip's tree must take
``ring_clk`` at the arrival that *Kasai-NC integration notes*, section Clocks,
gives (720 ps at SS). Taking the cores' ``ring_clk`` pins off the tree as well
would shorten it, but the ring links would then pay for the skew in hold.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 32

   * - Figure (``func``)
     - Release 1.1
     - Release 1.2
     - Source in each build
   * - core port skew, ``clk``, SS / TT / FF
     - 12.2 / 8.3 / 6.2 ps
     - 16.5 / 12.2 / 9.9 ps
     - ``signoff/neuron_core/report.json``, check clocks
   * - core mean ``clk`` arrival, SS
     - 259.2 ps
     - 273.5 ps
     - same
   * - core gated against free registers, SS
     - +4.8 ps
     - +11.9 ps
     - arrivals on the sign-off layout
   * - core ``ring_clk`` mean inside the core, SS
     - 197.3 ps
     - 142.8 ps
     - ``signoff/neuron_core/report.json``
   * - top port skew, ``clk``, SS / TT / FF
     - 8.3 / 8.4 / 9.2 ps
     - 17.5 / 14.5 / 12.3 ps
     - ``signoff/kasai_nc/report.json``, check clocks
   * - top port skew, ``clk``, ``shift`` at SS
     - 22.7 ps
     - 17.5 ps
     - same, and ``port_skew_ns``
   * - top mean ``clk`` arrival, SS
     - 700.4 ps
     - 723.8 ps
     - same
   * - ``u_station0`` against the register mean, SS
     - +0.2 ps
     - +7.2 ps
     - arrivals on the sign-off layout
   * - same, on the flow's parasitics
     - -5.9 ps
     - +2.3 ps
     - arrivals with ``6_final.spef``
   * - top ``ring_clk`` mean, SS / TT / FF
     - 472 / 345 / 272 ps
     - 720 / 553 / 458 ps
     - ``signoff/kasai_nc/report.json``
   * - ``ring_clk`` wire to the top's registers
     - 367 to 387 um
     - 1,285 to 1,293 um
     - routed wire on the sign-off layout
   * - ``ring_clk`` at the cores' pins, SS
     - 392 to 784 ps
     - 595 to 668 ps
     - arrivals on the sign-off layout
   * - ring repeaters of the trunk step
     - 27
     - 15
     - ``flow_top/logs/asap7/kasai_nc/base/4_1_cts.log``

From the reports
----------------

Sign-off's clock check of the top in ``report.json``, top-r5 and top-r6::

    {"name": "port_skew/func/SS/clk", "status": "pass", "text": "0.0083432 ns (at most 0.034), u_station0.u_merge.g_port_pair.out_valid[0]$_SDFF_PP0_/CLK at 0.692, mean 0.7004; 0 of 262 port registers over"}
    {"name": "port_skew/func/SS/clk", "status": "pass", "text": "0.017482 ns (at most 0.034), u_station0.u_merge.g_port_pair.out_data0[36]$_SDFFE_PP0P_/CLK at 0.7413, mean 0.7238; 0 of 262 port registers over"}

The trunk step of the top flow, top-r5 and top-r6::

    Subtree clkbuf_18_2__f_clk: band 0, 471 sinks, cores 0, root at 447.7 ps, registers at 581.0
    Trunk: middle at 564.7 um, splits at 290.4 and 839.0 um, 86 pads; registers aimed at 720.5 ps (core insertion 239.3); registers at 710.3 ps (178.7 earlier), u_station0 at 708.4
    Ring clock: 27 repeaters

    Clock pins taken off the tree: 8
    Subtree clkbuf_10_0_0_clk: band 0, 471 sinks, cores 0, root at 447.5 ps, registers at 643.9
    Trunk: middle at 564.7 um, splits at 290.4 and 839.0 um, 95 pads; registers aimed at 724.0 ps (core insertion 255.1); registers at 717.3 ps (47.9 earlier), u_station0 at 719.6
    Ring clock: 15 repeaters

What was not checked
--------------------

* No layout was rebuilt. The estimates of the proposed changes shift the
  signed-off arrivals of core-r7 and top-r6, and their effect on the port
  windows and on the paths of the trimmed registers was not timed.
* The builder's tree as it left the builder is not kept in either build, so
  the cause of its new ``ring_clk`` topology was not separated among the core
  view, the top's placement and the cores' ``clk`` pins leaving the tree.
* Whether the memory feeds of commit ade1cb1, which now hang on nets two to
  four levels below the core's root (six on ``clkbuf_3_0__f_clk``), add to the
  late arrival of the core's gated registers was not separated.
* Registers were traced at SS only. The TT and FF figures are sign-off's.
* The flow's own figure check reads the top on the flow's parasitics with a set
  of port registers of its own (16.7 ps for top-r5 and 12.9 ps for top-r6 at
  SS), and it was not reconciled with sign-off's set.

Release 1.3
-----------

Release 1.3 changed the repairs and not the trees (``runs/correlation.rst``).
In its closing run (core-r8, top-r7) port skew on ``clk`` reads 16.4 ps in the
core and 15.5 ps at the top, and ``ring_clk`` reaches the top's registers at
456 ps at SS (330 ps at TT, 259 ps at FF), back near release 1.1's 472 ps. The
ring clock's tree was not changed on purpose, so its return follows the
builder's new balance on the new core views, as its move did in release 1.2.

The higher port skew figures are kept in release 1.3. Both lie under half the
limit of 34 ps, and the port paths they bear on pass sign-off at both levels.
The fixes above (the core's early port leaves sized down, the trunk's last pad
trimmed and the late leaves of ``u_station0`` sized up) were estimated on
release 1.2's layouts and not made. At the top they would move the clock of
the ingress registers, whose paths now sit between setup and hold at +10.7
and +12.6 ps (``runs/correlation.rst``), so they need a run of their own.
