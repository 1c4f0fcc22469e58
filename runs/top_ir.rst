Static IR drop of the top
=========================

The top's grid was redesigned so that sign-off's static drop, fed from the
chip's bumps, meets the top's limit of 2.25% on each rail. Every figure below
comes from ``signoff run signoff/kasai_nc.toml --only power,ir`` at TT and
0.7 V, with each ``neuron_core`` counted at the 134 mW of its own run (1,074 mW
in all).

Results
-------

==========================  ===============  ===============
Figure                      old grid         new grid
==========================  ===============  ===============
drop on VDD                 14.5% (101 mV)   1.71% (12.0 mV)
drop on VSS                 15.2% (107 mV)   1.74% (12.2 mV)
worst place, VDD            ``u_core3``      ``u_core1``
worst place, VSS            ``u_core3``      ``u_core7``
worst top cell, VDD / VSS   28 / 35 mV       6.4 / 7.1 mV
bump feed points, VDD/VSS   1,782 / 1,005    2,772 / 2,613
run                         tir_base         tir_1, tir_2
==========================  ===============  ===============

Both layouts were built in a separate build folder from the same core and flow, and
differ only in the grid script. Each was measured with feed points written
from its own M9 straps. The
earlier measurement of the old grid (run kasai_nc.pir2, in the main build,
with an older feed-point file) gave 15.7% and 16.7%.

Sign-off's lines for the new grid::

    drop/VDD: 1.7143 % (at most 2.25), 12 mV at u_core1 (180.292, 153.225)
    drop/VSS: 1.741 % (at most 2.25), 12.2 mV at u_core7 (180.484, 976.185)
    note: static, with ideal supplies: VDD at the 2772 points of power.sources;
          VSS at the 2613 points of power.sources

Cause
-----

The current files of the old grid's run (``ir/VDD.current.csv`` of
tir_base) show where the drop came from. Sign-off draws a core's whole
current at the centres of its supply pin shapes. Each M5 strap of the core
is one long shape and two 0.024 um slivers at its ends, so the current
leaves every strap at three points, its middle and both ends. The old
grid's nearest M6 straps lay 4.9 and 5.9 um from the middle and 7 to 8 um
from the ends. The M5 strap is 0.12 um wide (3.9 ohm/um), so the 3.0 mA that
reached the middle of one of ``u_core3``'s straps over the 4.9 um piece lost
about 57 mV on it alone::

    M5,180.2920,422.6370,M5,180.2920,427.5450,2.956e-03
    M5,180.2920,427.5450,M5,180.2920,433.4370,2.712e-03

The top's own cells, away from these pieces, saw at most 28 and 35 mV, which
is the share of the M6 to M9 mesh and its bumps.

Fix
---

* Over each core the M6 straps lie in three bands, on the middle and on the
  ends of the core's straps. A band has nine straps of each net, 0.288 um wide
  and alternating 0.384 um apart, with ground centred on the end slivers and
  power on the middle.
* M7 pairs (0.544 um straps, 0.096 um apart) stand every 5.4 um from the
  core's first M5 pair and join the bands to the M8 mesh. On the final layouts
  the core's M5 pairs are 2.52 um apart, so an M7 pair lines up with one of them only every
  37.8 um, three times across a core, and elsewhere the current reaches the
  core's straps along the M6 bands.
* M8 and M9 are 1.6 um straps at a pitch of 5.2 um for both nets (was 12.5),
  over the whole die, so each bump's pad covers two or three straps of its
  net.
* The mirrored cores have a grid of their own, and both grids take the
  straps' places from the core's abstract.

The old M6 and M7 straps stay in the spine, the channels and the south band.
The bump array is unchanged (50 um a rail, staggered, 16 um pads); its feed
points were written again from the new M9 straps.

Routing and checks
------------------

The router ended with 0 violations. Global routing left 551 gcell edges
over the adjusted capacity by 554 tracks, all in the spine and all with free
tracks, against 481 edges and 482 tracks with the old grid; no edge is short
of tracks. Sign-off on the routed top (run tir_check)::

    PASS  grid         7 of 7 items passed
    PASS  routing      6 of 6 items passed

The top's power counts the cores' 134 mW only when it finds a core run on
the same GDS that has the power figure. A run with ``--only power`` reads the
DEF alone, and the top then fell back to the core's Liberty with only a note
(2.5 mW in all, and 1.03% of drop in run tir_0, which is therefore no
measurement). It fell back again once a later core run on the same GDS had
only drc and lvs, so sign-off seems to take the newest such run. The core's
run is now one ``--only power,drc,lvs`` run in ``build/signoff/neuron_core``
(134.0 mW, DRC on 54 of 270 windows, LVS 7 of 7), which serves the top's
power and its DRC.

The rows ``kasai_nc:power`` and ``kasai_nc:ir`` left the pending list, since
nothing fails under them.

On the final layouts
--------------------

On the final layouts of both levels (the core's 2.52 um straps and the top
without DC clock gates, commit 421234d), run kasai_nc.pir3 gave 1.435% on VDD
(10.0 mV at ``u_core1``) and 1.419% on VSS (9.93 mV at ``u_core7``), with the
top at 1,077 mW. The core's own run gave 0.391% and 0.371%, so the two levels
add up to about 1.83% of the 3% in all. Slack, DRC and the rest on this
layout are in *Whole sign-off runs*.

Still open in the earlier runs
------------------------------

* DRC of the new layout is not judged yet. The deck cuts the die into 533
  windows here and ran about four a minute with ``-j 4`` on a loaded machine
  (run tir_drc2, still going when this was written), far longer than the
  50 minutes expected. The 142 windows that an aborted ``-j 2`` run finished
  (tir_drc) held markers mostly of the via alignment rules (V7.M8.AUX.2,
  V4.M5.AUX.2, V5.M6.AUX.2, V2.M3.AUX.2, V6.M7.AUX.2) and of LIG.S.4-5,
  M4.S.5 and M5.S.5. The earlier whole run passed with markers of rules that
  stock blocks break too, but which of these sign-off judges is only known
  from the finished run. The only M6 width markers (M6.W.5) lay on signal
  wires in the spine, not on the bands.

* Slack was not judged, because the top's tree is being reworked. The flow's
  final report gives setup WNS -46.1 ps (TNS -7,759 ps) and a worst hold path
  of +1.7 ps with the new grid, and WNS -736 ps (TNS -150,851 ps) for the old
  grid rebuilt in the same folder, so the tree's result swings widely with
  small changes of the layout.
* The spine's global-routing excess over the adjusted capacity (above) was
  there before and grew by about 15%.
* The split of the drop between the core's M5 pieces, the bands and the
  M8/M9 mesh was not measured for the new grid; only the totals are.
