Clock trees and routing of both levels
======================================

Runs core-r1 and top-r1 of ``runs.csv``, on the flow of commit c555445 (a
rebuild from that commit gave byte-identical DEFs). Slack is sign-off's
(``signoff run --only slack,electrical,routing``), from the routed layout
with extracted parasitics, worst of ``func`` and ``shift`` at SS, TT and FF.

Results
-------

=========================  ==================  ==================
Figure                     neuron_core         kasai_nc
=========================  ==================  ==================
setup slack, SS            +15.8 ps            +5.2 ps
hold slack, worst corner   +9.4 ps (FF)        +1.4 ps (FF)
router violations          0                   0
wire length                454,951 um          298,675 um
clk insertion, SS / FF     261 / 157 ps        759 / 462 ps
clk spread at registers    33 / 24 ps          66 / 62 ps
port skew (sign-off)       passes              43.9 ps at SS, limit 34
cells, no taps or fill     40,492              11,885
=========================  ==================  ==================

Sign-off lines, both levels: ``PASS electrical 13 of 13``, ``PASS slack 42 of
42``, ``PASS routing 6 of 6``.

Stage by stage (ps, setup WNS then hold WNS; after the tree and at global
route the figures are re-timings with placement estimates):

====================  ==================  ==================  ==================  ==================
Stage                 core SS             core FF             top SS              top FF
====================  ==================  ==================  ==================  ==================
tree, after repair    +12.4, hold +22.4   +117, hold +10.0    -15.2, hold +10.5   +181, hold -25.1
global route          -0.8, hold +26.1    +117, hold +9.7     -31.0, hold -18.7   +169, hold -37.6
routed                +12.2, hold +27.0   +121, hold +9.8     +8.2, hold +22.2    +169, hold +6.3
====================  ==================  ==================  ==================  ==================

The top's misses at the tree and at global route were closed by a repair on
the routed database (setup first, then hold) inside the routing stage.

Causes and fixes
----------------

* The memories' own M5 straps ended at their halos, so all 15 memories were
  cut off from the supply grid and the final power report stopped. The
  memory grid now only connects M4 to the core's M5 straps, which run over
  the memories. This moved the core's placed WNS from +21.8 to +12.2 ps.
* Without a bound on the distance between its buffers, the top's tree ran one
  900 um wire up the spine with 1.9 ns of slew; a distance of 100 um fixed it.
  75 or 150 um gave 300 to 1,000 ps of skew, so the setting is sensitive.
* The router's buffering against crosstalk, which no limit asks for, added
  about 4,500 buffers at the top; it is off.
* The memories' clock pins are taken off the tree while it is built and hung
  on the register tree after it; their mean arrival (260 ps) then matches the
  registers'.

Still open
----------

The top's port skew misses by 9.9 ps at SS: the tree pads ``u_station0``'s
branch, which arrives about 31 ps after the mean, and the reset synchronizer
about 38 ps. Taking one padding buffer out brought ``u_station0`` within
15 ps but hold fell to -62 ps, so it was undone. A balanced spine trunk built
by hand is the likely fix and was not tried. The top's margins (+5.2 ps
setup, +1.4 ps hold) are thin. DRC, LVS, power, IR drop and the rest of the
sign-off checks were not run in these runs.
