Kasai-NC bus plan
=================

The spine carries the ingress bus up from ``u_station0`` through one station
per pair, and the egress bus back down. Each station taps its two cores, and
the ring runs from the ring head through ``u_core0`` to ``u_core7`` and back.
Every hop is a single registered cycle of its clock, with repeaters only. The
planned layers and routes are given in *Kasai-NC integration notes*, section
Bus plan. This note gives the routed ones with their flat timing.

The figures come from run flat-r1: commit 07d8e46, the routed netlists and
SPEFs of both levels, timed flat in OpenSTA with all eight cores read through
``read_spef -path``. The top's ``func`` constraints apply, with propagated
clocks, plus the core's own bounds on its clock crossing. Slack is the worst of
the segment at the slow corner (SS). The layers are read from the top's DEF and
count only the nets of a segment that are 50 um or longer, the span from which
the layout assigns the spine's layers.

Segments
--------

==========================  =====  ================  =======================  ========  =======
Segment                     Width  Layers (long)     Route                    Setup ps  Hold ps
==========================  =====  ================  =======================  ========  =======
ingress port to             66     no long nets      south band               -14.9     65.0
``u_station0``
``u_station0`` to egress    70     no long nets      south band               179.1     148.3
port
``u_station0`` to           66     M7 (91%), M6      spine channel            58.2      237.3
``u_station1``
``u_station1`` to           70     M7 (97%)          spine channel            42.5      157.4
``u_station0``
``u_station1`` to           66     M7 (85%), M6, M5  spine channel            50.6      168.6
``u_station2``
``u_station2`` to           70     M7 (92%)          spine channel            53.4      137.2
``u_station1``
``u_station2`` to           66     M7 (90%), M6      spine channel            65.0      159.0
``u_station3``
``u_station3`` to           70     M7 (94%)          spine channel            60.9      131.2
``u_station2``
``u_station0`` to           66     M7 (90%), M6      up the spine channel to  122.1     217.7
``u_core0``                                          pair 0's pins
``u_station0`` to           66     M7 (89%), M6      up the spine channel to  144.3     178.5
``u_core1``                                          pair 0's pins
``u_station1`` to           66     M7 (73%), M6, M5  spine channel            103.9     183.8
``u_core2``
``u_station1`` to           66     M7 (71%), M6, M5  spine channel            68.7      228.1
``u_core3``
``u_station2`` to           66     M7 (78%), M6, M5  spine channel            100.0     227.5
``u_core4``
``u_station2`` to           66     M7 (78%), M6, M5  spine channel            80.4      223.9
``u_core5``
``u_station3`` to           66     M7 (49%), M3, M4  spine channel            118.3     204.0
``u_core6``
``u_station3`` to           66     M7 (50%), M3, M4  spine channel            107.2     213.3
``u_core7``
``u_core0`` to              66     M7 (90%), M6      spine channel, 3 long    1287.6    151.2
``u_station0``                                       nets
``u_core1`` to              66     M7 (90%), M6      spine channel, 2 long    1292.2    152.2
``u_station0``                                       nets
``u_core2`` to              66     M7 (77%), M5, M6  spine channel, some      939.5     129.8
``u_station1``                                       over the cores' edges
``u_core3`` to              66     M7 (80%), M5      spine channel            943.8     111.3
``u_station1``
``u_core4`` to              66     M7 (84%), M6      spine channel, some      545.0     108.6
``u_station2``                                       over the cores' edges
``u_core5`` to              66     M7 (80%), M5      spine channel, some      549.4     82.2
``u_station2``                                       over the cores' edges
``u_core6`` to              66     M7 (76%), M6, M5  spine channel, some      415.1     111.1
``u_station3``                                       over the cores' edges
``u_core7`` to              66     M7 (80%), M5      spine channel            390.1     109.8
``u_station3``
ring head to ``u_core0``    9      M7 (81%), M6      spine channel and over   9506.8    264.0
                                                     pair 0's west edge
``u_core0`` to ``u_core1``  9      not measured      across the spine         \-        \-
``u_core1`` to ``u_core2``  9      M7 (94%)          up the spine channel     9162.6    486.4
``u_core2`` to ``u_core3``  9      not measured      across the spine         \-        \-
``u_core3`` to ``u_core4``  9      M7 (85%), M6      up the spine channel     9102.1    483.5
``u_core4`` to ``u_core5``  9      not measured      across the spine         \-        \-
``u_core5`` to ``u_core6``  9      M7 (89%), M6      up the spine channel     9148.0    503.5
``u_core6`` to ``u_core7``  9      not measured      across the spine         \-        \-
``u_core7`` to ring head    9      M7 (96%)          down the spine channel   8340.1    1080.7
==========================  =====  ================  =======================  ========  =======

The widths count data, valid and ready, and the egress hops also carry the
4-bit waiting count. Each station-to-station row holds every path from the
lower station's registers to the upper one's, or back, so the ready wires of
the opposite bus are included. The taps from ``u_station0`` to pair 0 climb
from the south band up the spine to the cores' event pins. ``u_station3``
reaches its pair's pins mostly on M3 and M4.

The ring hop inside a pair joins the two cores' pins with a single top net and
no top cell. OpenSTA finds no path through two hierarchical pins on one net, so
flat-r1 gave these four hops no figure. Run flat-r2, on later layouts, times
each hop from the sending core's pins to the receiving core's registers: about
9.5 ns of setup at SS and 92 ps of hold at FF (*Flat timing of both levels*,
section Segments).

Port registers
--------------

The clock arrival at the registers on each side of a hop is taken midway
between early and late, as sign-off takes it, in the same run. The core's own
figures count only the core's registers and the top's only its own, so the
skew across a hop is seen only here.

========================================  ========  ==============  ===================
Hop                                       Clock     Launch mean ps  Capture mean ps
========================================  ========  ==============  ===================
ingress port to ``u_station0``            clk       (port)          791.6
``u_station0`` to ``u_core0``             clk       792.2           827.5
``u_core0`` to ``u_station0``             clk       842.4           790.1
``u_station1`` to ``u_core2``             clk       736.2           759.8
``u_core2`` to ``u_station1``             clk       774.9           743.1
``u_station1`` to ``u_core3``             clk       734.6           723.0
``u_core3`` to ``u_station1``             clk       735.6           743.8
``u_station2`` to ``u_core4``             clk       749.6           750.7
``u_core4`` to ``u_station2``             clk       762.8           753.9
``u_station2`` to ``u_core5``             clk       749.0           737.6
``u_core5`` to ``u_station2``             clk       748.7           753.4
``u_station3`` to ``u_core6``             clk       752.6           753.1
``u_core6`` to ``u_station3``             clk       765.0           748.8
``u_station3`` to ``u_core7``             clk       752.2           748.0
``u_core7`` to ``u_station3``             clk       759.4           750.8
ring head to ``u_core0``                  ring_clk  705.4           721.6
``u_core7`` to ring head                  ring_clk  699.0           705.5
========================================  ========  ==============  ===================

Pair 0 is clocked about 35 ps after ``u_station0`` on the way in and about
52 ps after it on the way out, which is the largest skew of any hop and costs
the return hop setup. Its slack is still over 1.2 ns there. The ring hops see
under 20 ps of skew. A register group is every register in the fan-out or
fan-in of the hop's pins, so a group can include a register of the other
level on the same net.

Open points
-----------

Flat setup at SS misses by 14.9 ps (TNS -234.7 ps) on the ingress ports into
``u_station0``. In flat-r1 the port budget's reference was taken over the
cores' registers too, and came out in ``u_core6``. Flat timing now takes it
over the top's own registers, as sign-off does. On the later layouts of run
flat-r2 that made the ingress miss 12 ps worse, not better, and the top's
sign-off misses at the same gate enable (*Flat timing of both levels*). The
platform's extraction rules hold one RC corner, so SS and FF read the same
parasitics.

=========  ======  =============  =============  ============  ============
Mode       Corner  Setup WNS ps   Setup TNS ps   Hold WNS ps   Hold TNS ps
=========  ======  =============  =============  ============  ============
func       SS      -14.9          -234.7         22.2          0.0
func       FF      167.2          0.0            8.2           0.0
shift      SS      84.1           0.0            27.0          0.0
shift      FF      368.7          0.0            9.8           0.0
=========  ======  =============  =============  ============  ============
