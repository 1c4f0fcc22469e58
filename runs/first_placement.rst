First synthesis and placement of both levels
============================================

Runs core-p1, top-p1, top-p2 and top-p3 of ``runs.csv``. core-p1 and top-p1
ran on the working tree that was then committed as da58829. Timing is at SS with
ideal clocks, scan flops, clock gates, 5% OCV (10% on the typical-only
macros) and 20 ps setup and 8 ps hold uncertainty; no clock tree has been
built yet.

Synthesis
---------

The first full-size synthesis of the core gave 32,840 cells and 9,253
registers, 14,432 um2 with the macros (5,176 um2 of cells). That is within 4%
of the planned 34,000, so ``LANES`` stays at 8; four lanes would take about
35% off and halve the throughput. The top's own logic came to 6,667 cells and
1,686 registers, far below the planned 28,000: the stations hold only their
skid buffers, the fork and the merge, and the spine's repeaters are added by
placement. The specification now gives these figures as the sizes.

====================  ===============  ==============
Figure                neuron_core      kasai_nc
====================  ===============  ==============
cells, synthesis      32,840           6,667
registers             9,253            1,686
cells, placed         37,126           10,554
clock gates, placed   50               24
SLVT share, placed    11.5%            13.1%
====================  ===============  ==============

Outline
-------

The core's outline comes from the first synthesis at 60% utilization (the
specification gives the arithmetic): 100 x 262.98 um, 33 um taller than the
plan's 230 um, because the registers counted as scan flops take more area than
the plan's average cell. The strip keeps its width of 230.9 um, which the
neighbouring clusters fix, and grows to 1,101.6 um (aspect 4.77).

Placed timing
-------------

``core-p1`` placed with WNS +19.9 ps, TNS 0 and hold +25.3 ps in ``func``
(+110.2 ps in ``shift``). The worst paths were the crossbar grant
(+19.9 ps, 19 cells), the event output read pointer from ``event_out_ready``
(+23.5 ps) and the bank add loop (+29.2 ps).

``top-p1`` placed on a stand-in core view of 100 x 236 um with WNS +32.0 ps.
Nets longer than 50 um after global placement are kept on M6 and M7; without
that the placed WNS was -130.3 ps, with every hop's wire on the average wire
model. Station windows of 80 um centred on each pair were needed too: without
them the stations slid toward the one below and WNS was -45.7 ps.

``top-p2`` placed on the views written from ``core-p1`` with WNS +28.6 ps on
the flow constraints and +16.4 ps in ``func``. ``top-p3`` placed on the views
of ``core-p2`` with WNS +32.7 ps on the flow constraints; its worst hop is
``u_station1`` to ``u_station0`` at +33.6 ps.

Checks
------

The layout checks (``make check``) passed on ``core-p2`` and ``top-p3``, and
``signoff run --early`` gave PARTIAL with lock, placement, constrained,
exceptions and sdc passing at both levels. The core check was seen to fail on
a DEF with one synapse macro turned from MY to R0. Not run on these layouts:
clock tree, routing, and every whole sign-off check.
