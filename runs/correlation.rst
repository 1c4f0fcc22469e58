Correlation of the flow's timing with sign-off
==============================================

Sign-off times each mode and corner in an OpenROAD session of its own, on a
fresh OpenROAD extraction and the committed constraints of that mode. The flow
repairs on estimates after the tree and on the global routes, and on the layout
tool's own extraction after routing, with both corners in one session and the
flow constraints, whose test pins are free. This record measures what each
stage reads against what sign-off reads, finds the causes of the largest
offsets, and gives the settings that followed.

How it is measured
------------------

``make correlation-core`` and ``make correlation-top`` read a level's build.
Each stage's database is loaded through the flow's own run target, so that the
Liberty of both corners, the platform's wire settings and the stage's written
constraints come in as in the stage itself (``flow/correlation.tcl``). Setup is
read at the slow corner and hold at the fast one, one path an endpoint. The
stages are the tree (``4_cts``, placement estimates), global routing
(``5_1_grt``, estimates from the routes) and the routed layout (``6_final``, the
layout tool's extraction in ``6_final.spef``). ``flow/correlation.py`` sets each
endpoint against the same endpoint of the level's sign-off run (setup at SS and
hold at FF in ``func``, hold of scan inputs in ``shift``) and writes the offset,
the flow's slack less sign-off's, by endpoint class. "Near worst" counts the
endpoints whose sign-off slack lies within 60 ps of sign-off's worst, which are
the ones that repairs and margins decide. The last table sets the flow's last
reading (``make timing-core``, ``make timing-top``) against sign-off's worst
figure of every mode and corner.

The script stops on a missing table, a missing section of sign-off's timing
facts or a line it cannot parse. ``make correlation-damaged`` (in CI) runs it on
a copy of a sign-off run whose ``func`` SS facts lost their setup lines, after a
pass on the intact run, and passes only on the failure::

    correlation: no max slack section in build/correlation/damaged/timing/func/SS/sta.tsv

Release 1.2's layouts
---------------------

Tables of ``make correlation-core`` and ``make correlation-top`` on the closing
build of release 1.2 (core-r7, top-r6, commit b72c542), run with the scripts of
this release. Offsets in ps.

neuron_core:

=========  =====  ==================  ======  =======  ======  ======  ===========
Stage      Check  Endpoint class      Count   Mean     Spread  Near    Near worst
                                                                worst   mean
=========  =====  ==================  ======  =======  ======  ======  ===========
tree       setup  register data         9199     -1.9   343.2     949         +0.9
tree       setup  port                    52    -32.8    10.5       2        -45.4
tree       hold   macro pin             1909     -4.1    15.9    1285         +0.8
tree       hold   port                    52    -13.1     6.0      42        -15.3
tree       hold   register data         9068     -2.7     9.0    6799         -1.8
tree       hold   scan input            9239     -0.5     3.5    9174         -0.5
grt        setup  register data         9199    -25.3   341.5     949        -14.5
grt        setup  clock gate enable       73    -46.7    19.1       1        -21.5
grt        hold   macro pin             1909     +5.9     8.3    1285         +5.3
grt        hold   register data         9068     -0.3     5.6    6799         -0.0
grt        hold   scan input            9239     +0.9     1.7    9174         +0.9
routed     setup  register data         9199    -19.8   341.2     949         -7.7
routed     setup  port                    52    -22.7     4.3       2        -25.9
routed     hold   macro pin             1909     +2.1     1.7    1285         +2.0
routed     hold   port                    52    -18.3     7.1      42        -21.7
routed     hold   register data         9068     -0.4     2.6    6799         -0.0
routed     hold   scan input            9239     +0.7     0.6    9174         +0.6
=========  =====  ==================  ======  =======  ======  ======  ===========

kasai_nc ("macro pin" here means the cores' pins):

=========  =====  ==================  ======  =======  ======  ======  ===========
Stage      Check  Endpoint class      Count   Mean     Spread  Near    Near worst
                                                                worst   mean
=========  =====  ==================  ======  =======  ======  ======  ===========
tree       setup  register data         1673    -17.7    44.2     310        -28.0
tree       hold   register data         1673     +4.3    12.0     794         +4.9
tree       hold   scan input            1734     -7.5     9.5    1727         -7.5
grt        setup  register data         1673    +12.2    22.6     310        +28.0
grt        setup  port                    75    -45.8    11.0       0            -
grt        hold   register data         1673     -3.0     8.4     794         -3.5
grt        hold   scan input            1734     -6.9     8.5    1727         -6.9
routed     setup  register data         1673     +1.6     7.8     310         +5.6
routed     setup  port                    75    -49.6    15.8       0            -
routed     hold   macro pin              416     -1.3     6.0     125         +2.3
routed     hold   port                    93    -36.7    13.0       0            -
routed     hold   register data         1673     +1.6     4.8     794         +1.5
routed     hold   scan input            1734     +0.8     0.9    1727         +0.8
=========  =====  ==================  ======  =======  ======  ======  ===========

The full tables, with clock gate enables, resets and the 10th and 90th
percentiles, are written to ``build/correlation/<level>/tables.rst``. On these
layouts the top's routed repair read its worst hold at +25.1 ps where sign-off
read +15.3 ps, and the core's flow read its worst setup at +8.0 ps where
sign-off read +13.4 ps.

Release 1.3's layouts
---------------------

``make correlation-core`` and ``make correlation-top`` on the closing build of
commit ebd319c (core-r8, top-r7). The stage rows are for the routed stage, the
one whose reading now decides hold (the earlier stages keep the scatter of the
tables above, with hold repaired there only past it). Offsets in ps.

=========  =====  ==================  ======  =======  ======  ======  ===========
Level      Check  Endpoint class      Count   Mean     Spread  Near    Near worst
                                                                worst   mean
=========  =====  ==================  ======  =======  ======  ======  ===========
core       setup  register data         9199    -19.6   341.1     880         -7.7
core       hold   macro pin             1909     +2.3     1.7    1280         +1.9
core       hold   port                    52    -20.2     8.0      42        -24.1
core       hold   register data         9068     -0.3     2.5    6882         -0.0
core       hold   scan input            9239     +0.6     0.5    9182         +0.6
top        setup  register data         1673     +0.8     8.1     444         -0.5
top        setup  port                    75    -50.5    14.8       1        -57.2
top        hold   macro pin              416     +1.9     5.8      60         +4.8
top        hold   register data         1673     +1.9     4.5     705         +2.3
top        hold   scan input            1734     +0.8     1.0    1727         +0.8
=========  =====  ==================  ======  =======  ======  ======  ===========

The flows' last reading against sign-off's (s-o) worst figures:

=====  ======  =================  =================  =================  =================
Mode   Corner  Core setup         Core hold          Top setup          Top hold
               (flow / s-o)       (flow / s-o)       (flow / s-o)       (flow / s-o)
=====  ======  =================  =================  =================  =================
func   SS      +14.0 / +14.8      +27.0 / +27.0      +10.8 / +10.7      +53.1 / +53.2
func   TT      +87.7 / +87.3      +15.8 / +15.8      +121.3 / +125.7    +35.9 / +35.9
func   FF      +125.3 / +125.2    +10.5 / +10.5      +168.9 / +190.2    +12.7 / +12.6
shift  SS      +119.7 / +119.8    +27.0 / +27.0      +1588.0 / +1586.5  +53.1 / +53.2
shift  TT      +298.9 / +299.2    +15.8 / +15.8      +1724.3 / +1723.5  +35.9 / +35.9
shift  FF      +392.6 / +392.8    +10.5 / +10.5      +1796.3 / +1795.8  +12.7 / +12.6
=====  ======  =================  =================  =================  =================

Every reading lies within 0.8 ps of sign-off's but the top's setup at TT and
FF. There the worst setup is an egress output (``egress_valid``), and the last
reading and sign-off count it from different registers at the same mean (at FF
``u_station3.u_fork.u_buffer.head_data[16]`` and ``head_data[60]``, both at
521.5 ps), whose clock paths give it different reconvergence credit. Both lie
over 120 ps of slack. The routed stage of the core still reads its output
ports about 20 ps worse than sign-off in both checks, on the safe side; the
routed repair's own reading of the top after its last round was +12.7 ps of
setup and +25.0 ps of hold, against sign-off's +10.7 and +12.6 ps.

Causes
------

Each cause below was read from the paths of the endpoints with the largest
offsets, reported in full at both ends (``flow/correlation.tcl`` with
``CORRELATION_PATHS``, and ``flow/correlation_paths.tcl`` on the sign-off run).

Hold buffers put in on scattered estimates. The core's hold repairs ran after
the tree (margin 10 ps, 337 buffers) and after global routing (margin 10 ps,
615 buffers) and none after routing. Over all endpoints near the worst the two
stages read hold within 2 ps of sign-off on average, but with 9.0 and 5.6 ps of
spread, and a buffer put in on a low reading is never taken out. The endpoints
that bind release 1.2's 639 register-data hold buffers read +20.0 ps on average
after the tree's repair, +32.5 ps after global routing and +39.4 ps routed,
against +37.5 ps at sign-off. An example is ``u_multiply.mu_target[3]``, fed
from ``mu0_target_q[3]`` through one inverter: the tree stage put in one buffer
and read +15.2 ps, global routing added two more, and sign-off reads +30.1 ps,
where +7 ps would have been left without the two. The paths' clocks agree
within 4 ps at both ends; the launch and capture registers sit behind
different clock gates (``u_mu0_gate`` and ``u_mu1_gate``) whose branches differ
by 43 ps at FF, and the second repair saw that skew on other wires.

Port references. The flow's stages read the constraints that the tree stage
wrote, with the register that it chose for the mean clock arrival. In the core
that register (``u_fetch.ram_write_data_q[86]``) arrived about 20 ps after
sign-off's reference on the routed layout, so the flow read the output ports
20 to 24 ps worse in both setup and hold. A session that holds both corners
counts the port delays from one register for both, chosen as the best
compromise between the two corners' means. At the top that register lay 94 ps
before sign-off's at SS on the egress side (``egress_data[33]``: 677 against
771 ps, with 32 ps of reconvergence credit in the flow and none at sign-off),
so the flow read the egress outputs 45 to 65 ps worse in setup. Even in
one-corner sessions two registers can sit within 0.1 ps of the mean
(``u_station3.u_fork.u_buffer.skid_data[47]`` and
``u_station3.u_merge.g_gated.main_data[48]`` at 723.9 ps at SS), and the
reconvergence credit of a port path then follows whichever the timer picks:
4.3 ps at the top's worst SS setup, 3.9 ps at the core's FF setup.

Extraction. With sign-off's SPEF loaded into the flow's session, the flow read
every internal endpoint of the top within 0.3 ps of sign-off on average and
register data near the worst hold within 1.3 ps. The remaining offsets of the
routed stage therefore come from the extraction. The layout tool's extraction
is its own, not OpenROAD's. On the routed core it read setup 2.5 ps (``func``)
to 12 ps (``shift``) worse at SS than OpenROAD's on the same layout, and hold
within 0.6 ps. At the top it read the clock trunk up to 42 ps earlier at FF
(``u_station0.u_fork.u_buffer.skid_data[30]``: capture clock at 491.8 against
533.4 ps), which put the ingress hold 10 ps better than sign-off. OpenROAD's
extraction takes the cuts' resistance from the technology, whose LEF gives
none, and sign-off sets the platform's via values. The layout tool's extraction
reads the same with or without them (+12.05 ps at the top's worst hold both
ways), and with ``-lef_res`` within 0.2 ps.

Constraints. The flow constraints leave ``scan_en`` and ``test_mode`` free. They
time 9,312 scan enable pins and, through the reset synchronizers' bypass, the
ring node's registers under the 500 ps reset bound, which ``func`` does not.
Those paths keep 250 ps or more of setup at every stage and never bind; they
make the mean and spread of the setup rows for register data large. Hold of the
scan inputs reads the same in the flow constraints and in ``shift`` (0.6 ps on
the routed core). ``shift`` holds ``scan_en`` at 1, and the clock gates' Liberty
conditions their clock arc on ``ENA`` or ``SE``, which the timer then reads as
passing no rising edge, so the last reading takes a copy of the sequential
Liberty without that condition, as sign-off does.

Fixes
-----

Each fix was estimated from the tables above before it was run.

* Hold is repaired once on extracted wires at both levels (``tools/routed_repair.tcl``
  on the core too). The tree and global routing stages repair only misses
  beyond about twice their spread below sign-off's aim: -10 and -3 ps in the
  core, -14 ps after the top's tree.
* No repair on the top's global routes (``SKIP_INCREMENTAL_REPAIR = 1``). There
  the spine hops from ``u_station1`` into ``u_station0``'s egress registers read
  65 to 83 ps short, and the repair, which sizes the whole top together,
  changed the threshold of 2,168 cells and took SLVT from 12% to 29%.
* Port references. The routed repair reads the flow constraints again on its
  extraction, and names the register at each corner's own mean, so that the
  late port delays count from the slow corner's and the early ones from the
  fast corner's, as sign-off counts them one corner at a time (the flow
  constraints take ``::flow_port_reference`` where it is set). At the top it
  passes over the registers of ``u_station0``, whose branch the ingress
  registers share: such a reference gave the ingress paths about 8 ps of
  reconvergence credit that sign-off, whose register at the mean lay in
  ``u_station3``, did not give.
* The routed repair's margins from the measured offsets. In the core hold
  aims at 8 ps: the repair reads within 0.6 ps of sign-off at registers and
  1.9 ps better at memory pins, and ends 2.2 to 2.4 ps over its aim. At the
  top, setup is repaired first to 25 ps (sign-off's 10 ps, the 12.6 ps by which
  the repair's extraction read the spine hop into
  ``u_station2.u_merge.g_gated.main_data[47]`` better, and 2 ps), then hold to
  25 ps keeping 6 ps of setup, since the repair's extraction read the ingress
  hold 11.6 to 12.9 ps better than OpenROAD's even with the fast corner's
  reference (top-u3, top-u4) and the ingress setup about as much worse.
* The last reading of each level (``timing-core``, ``timing-top``) takes
  OpenROAD's extraction of the routed DEF with the cuts' resistance
  (``flow/scripts/routed_extract.tcl``), one mode and one corner a session, and
  logs the register that each clock's port delays count from.
* Not made: the routed repair on OpenROAD's extraction. The layout tool's
  repair extracts for itself with its own engine, which has no option that
  matched OpenROAD's here, so the top's margins carry the difference. Not made
  either: a calibration of the wire estimates by layer. With hold left to the
  routed repair and no repair on the top's global routes, the estimates decide
  only setup repairs of the tree stage and large hold misses, and the core's
  near-worst offsets there are under 2 ps on average.

Attempts
--------

All from the placement of release 1.2, which these changes leave as it was.
Sign-off figures are ``signoff run`` on each layout (slack and clocks, or the
whole run where named). A "u" run's figures are the flow's last reading, which
on the layouts where both ran lay within 1 ps of sign-off's at the binding
checks. A dash marks a figure that was not measured.

==========  ==============================================  =======  ======  ======  =====
Run         Change                                          Hold     Setup   Hold    SLVT
                                                            buffers  SS      FF
==========  ==============================================  =======  ======  ======  =====
core-r7     release 1.2                                     952      +13.4   +9.5    8.5%
core-s1b    hold once routed, margins -10 / -3 / 10 ps      1,042    +16.1   +12.1   -
core-s2     routed margin 8 ps                              845      +17.0   +10.5   -
core-s3     tree skew bound 20 ps (from 30)                 1,266    -       -       -
core-s4     delay cells (HB1xp67 to HB4xp67) allowed        832      -       -       -
core-c6     closing run of b3507b7 (as core-s2)             845      +17.0   +10.5   8.6%
core-u1     port references by corner                       850      +14.0   +10.5   8.6%
top-r6      release 1.2                                     2,167    +19.0   +15.3   26.9%
top-t1      hold once routed, margins -14 / -7 / 12 ps      687      +15.1   +7.0    28.4%
top-t2      power recovery after global routing             -        -       -       -
top-t3      no repair on global routes, routed margin 16    727      +14.1   +8.4    12.7%
top-c6      closing run of b3507b7, routed margin 19        -        -2.4    -12.7   -
top-u1      port references by corner, margin 15            -        +3.3    +7.4    -
top-u2      setup 25 / kept 23, hold 19                     -        +9.5    +1.0    -
top-u3      reference outside u_station0, 25 / 12 / 15      -        +13.6   +2.3    -
top-u4      as top-u3, hold 25                              -        +13.2   +8.3    -
top-u5      as top-u4, more rounds for hold                 -        +13.2   +8.3    -
top-u6      as top-u5, hold keeps 6 ps of setup             1,497    +10.8   +12.6   13.3%
==========  ==============================================  =======  ======  ======  =====

core-s1b first took hold to 7.3 ps with 293 buffers and then to 12.2 ps with
501 more, besides 248 from the earlier stages: with one repair on the right
wires, about 800 endpoints of the core still need a buffer to reach 10 ps. At 8
ps (core-s2) the routed repair put in 597. Of core-s2's 845 buffers, 475 bind at
register data (174 on ``u_multiply.mu_target``, 73 on ``u_target.ts_weight_q``,
41 on ``ts_prefix_q``), 279 at scan inputs and 91 at memory pins. The
``mu_target`` registers are clocked behind ``u_mu1_gate``, whose branch lies two
buffers deep and 43 ps after that of ``u_mu0_gate`` at FF, so each of their
one-inverter paths needs two or three buffers. core-s3 bounded the tree's skew
at 20 ps: its own estimate of skew fell from 24.3 to 8.1 ps, but the routed
core then missed setup by 27.8 ps and the repair put in 1,266 hold buffers, so
the tree's skew at 30 ps pays for itself in setup. core-s4 let every repair of
the core use the delay cells that the flow bars (``HB1xp67`` to ``HB4xp67``):
the repairs put in 832 hold cells, 765 of them ``HB1xp67``, and the routed
repair read setup +20.4 ps and hold +10.2 ps. A larger cell did not lower the
count, because about 800 endpoints each need at least one cell.

At the top, top-t2 stopped in the flow's power recovery step, whose power
report needs a corner when two are loaded (STA-0103), so recovery was not
tried further. top-t3's routed repair mended the egress hops with 340 cells
and kept SLVT at 12.7%. Its hold at sign-off bound at the ingress registers of
``u_station0``, which the repair read 7.6 ps better, so the closing run of
commit b3507b7 aimed at 19 ps. On that run's new core views the repair ended
short of its aim with +5.3 ps, since more hold would have cost setup at the
ingress registers, and sign-off's slack check in the dry run of CI read
-12.7 ps of hold and -2.4 ps of setup, so that closing run was stopped after
the core had passed its whole sign-off (core-c6, 28 checks). The "u" runs then
took the port references by corner and the margins above, one change at a
time, on the core of core-u1. In top-u4 and top-u5 the hold repair stopped at
+19.9 ps on its own extraction, where more hold would have cost the 12 ps of
setup that it kept at the ingress registers; OpenROAD's extraction read those
registers 11.6 ps worse in hold and about as much better in setup. With 6 ps of
setup kept (top-u6) the repair reached its 25 ps, at the cost of 1,093 hold
buffers in that call, and the last reading gave +10.8 ps of setup (at the
ingress register ``u_station0.u_fork.u_buffer.head_data[16]``) and +12.6 ps of
hold.

Open
----

The core's hold buffers stay over 500 (850 in core-u1). Four different
attempts above did not bring them there. What limits them is the count of
endpoints under 10 ps on the routed layout, about 800, many of them behind the
skew between clock gates' branches, which neither repair margins, the tree's
skew bound nor larger hold cells remove.

The top's routed repair reads its own extraction, so its margins carry the 12
to 13 ps by which that extraction reads the spine's wires faster than
OpenROAD's. At the ingress registers, which sit between setup and hold, that
costs about 1,100 hold buffers, and the top holds 1,497 against a bound of
1,500, with +10.8 ps of setup at sign-off's reading. A repair that read
OpenROAD's extraction would not need the offset.

A port path's reconvergence credit still follows the register that the timer
picks at the mean, which can differ between the flow's last reading and
sign-off when two registers lie within 0.1 ps of it.
