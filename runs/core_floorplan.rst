Core floorplan and global routing
=================================

Runs core-p1 and core-p2 of ``runs.csv``, and the floorplan trials between
them, each judged by a global route (M2 to M5, the platform's layer adjustment
of 0.25) after placement. Overflow is in tracks, M2 / M3 / M4 / M5.

Cause
-----

``core-p1`` used the plan's floorplan: four synapse macros in two columns of
two on the west edge, pins east. It placed with WNS +19.9 ps but global
routing was 15,974 tracks over capacity (5,730 / 2,086 / 6,082 / 2,076), 15%
of the die, up to 211%. About 13,000 of those tracks lay between x = 27 and
59 um, at the inner column and just east of it, and one 9 um band between the
stacked memories of the columns held 4,712. 581 nets had pins on both sides
of the inner column: the west column's read words, and the shared write data
and address. The macros block M1 to M4, M2 and M4 are the only horizontal
layers below M5, so these wires had no way east but the corridor.

Trials
------

=====  ==================================================  ==========================  =====  ========
Run    Floorplan                                           Overflow                    Worst  WNS (ps)
=====  ==================================================  ==========================  =====  ========
base   two columns of two, corridor 8.64, channel 12       5730/2086/6082/2076         211%   +19.9
e7     inner column turned to face west, channel 14        4522/1888/5213/2243         222%   +18.3
e1     column of 3, fourth beside the middle one           1805/3234/1905/2526         150%   +16.4
e3     fourth beside the bottom one                        376/29/459/17               121%   +19.5
e2     fourth beside the top one, 1.9 um strip above it    393/63/371/66               133%   +21.1
e10    fourth 8.64 um below the column's top               117 in all                  108%   +23.2
e13    as e10, east bank band 4 um, crossbar channel 22    62 in all                   109%   +19.3
final  e13 on the committed flow (core-p2)                 13/6/26/4                   109%   +21.8
=====  ==================================================  ==========================  =====  ========

Turning the inner column did not help, since it still blocked 168 um of
height. A fourth memory at mid-height split the lane logic into two halves,
whose wires overflowed the gap beside it. Beside the top of the column, the
strip above it became the pin channel's way east, and overflowed until the
memory was lowered by 8.64 um. The last hot spot was the east bank stack:
with a 12 um band behind it the placer put the sweep and some bank registers
there, and their wires crossed its corridors; a 4 um band and a 22 um
crossbar channel kept them between the stacks. Different placement seeds
moved the total by 30 to 250 tracks, so smaller differences are noise.

Result
------

``core-p2`` (commit cb9e477): three synapse memories in a column on the west
edge, the fourth beside the top one, pins east. Global routing overflows by
49 tracks (13 / 6 / 26 / 4), 109% at the worst spot, and the router's
routability estimate has about 1.5% of the die above 100%. Placed WNS
+21.8 ps, hold +20.3 ps, shift +146 ps. No RTL change was needed. The column
takes 256.3 um of the 260.82 um core height, so a core that shrinks by about
2% needs a new floorplan. Detailed routing was not run in these trials.
