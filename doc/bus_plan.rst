Kasai-NC bus plan
=================

The spine carries the ingress bus up from ``u_station0`` through one station
per pair, and the egress bus back down. Each station taps its two cores, and
the ring runs from the ring head through ``u_core0`` to ``u_core7`` and back.
Every hop is a single registered cycle of its clock, with repeaters only. The
planned layers and routes are given in *Kasai-NC integration notes*, section
Bus plan. This note gives the routed ones with their flat timing.

The figures come from run flat-r4: the layouts of commit 421234d (those of
the whole sign-off runs), timed flat in OpenSTA with the routed netlists of
both levels and all eight cores' parasitics read through ``read_spef -path``.
The parasitics are sign-off's own: each corner reads the SPEF that sign-off
extracts for that corner in its run of each level, the slow corner's (maximum
RC) at SS and the fast corner's (minimum RC) at FF. The top's
``func`` constraints apply, with propagated clocks and the port budgets counted
from the mean clock arrival at the top's own registers, plus the core's own
bounds on its clock crossing. Setup is the segment's worst at the slow corner
(SS) and hold its worst at the fast corner (FF). The layers are read from the
top's DEF and count only the nets of a segment that are 50 um or longer, the
span from which the layout assigns the spine's layers; the first layer carries
the share of that wire length given, and the others at least 5% each.

Segments
--------

================================  =====  ========================  =========================================  ========  =======
Segment                           Width  Layers (long)             Route                                      Setup ps  Hold ps
================================  =====  ========================  =========================================  ========  =======
ingress port to ``u_station0``    66     M5 (33%), M4, M6, M3, M2  south band                                 13.5      3.3
``u_station0`` to egress port     70     no long nets              south band                                 102.6     96.0
``u_station0`` to ``u_station1``  66     M7 (88%), M6              spine channel                              14.7      132.7
``u_station1`` to ``u_station0``  70     M7 (98%)                  spine channel                              19.4      54.3
``u_station1`` to ``u_station2``  66     M7 (89%), M6              spine channel                              34.8      36.8
``u_station2`` to ``u_station1``  70     M7 (96%)                  spine channel                              19.6      65.8
``u_station2`` to ``u_station3``  66     M7 (86%)                  spine channel                              68.0      40.6
``u_station3`` to ``u_station2``  70     M7 (96%)                  spine channel                              101.6     73.2
``u_station0`` to ``u_core0``     66     M7 (80%), M6              spine channel                              60.0      97.8
``u_core0`` to ``u_station0``     66     M5 (43%), M3, M4, M7      spine channel                              28.7      46.4
``u_station0`` to ``u_core1``     66     M7 (80%), M6              spine channel                              48.8      121.5
``u_core1`` to ``u_station0``     66     M7 (40%), M5, M3, M6, M4  spine channel                              44.4      28.1
``u_station1`` to ``u_core2``     66     M7 (73%), M6, M3          spine channel                              104.9     51.7
``u_core2`` to ``u_station1``     66     M7 (74%), M6, M5          spine channel                              40.3      68.6
``u_station1`` to ``u_core3``     66     M7 (71%), M6, M3, M4      spine channel                              90.1      63.3
``u_core3`` to ``u_station1``     66     M7 (84%), M6, M5          spine channel                              38.9      55.3
``u_station2`` to ``u_core4``     66     M7 (55%), M3, M5, M6, M4  spine channel                              62.6      76.9
``u_core4`` to ``u_station2``     66     M7 (80%), M6              spine channel                              53.1      61.1
``u_station2`` to ``u_core5``     66     M7 (55%), M3, M5, M6, M4  spine channel                              41.0      83.8
``u_core5`` to ``u_station2``     66     M7 (83%), M5              spine channel                              128.3     60.4
``u_station3`` to ``u_core6``     66     M7 (45%), M4, M3, M5, M6  spine channel                              126.5     103.8
``u_core6`` to ``u_station3``     66     M7 (70%), M6, M5          spine channel, some over the cores' edges  51.1      54.1
``u_station3`` to ``u_core7``     66     M7 (45%), M4, M3, M5, M6  spine channel                              93.9      123.9
``u_core7`` to ``u_station3``     66     M7 (80%), M3, M5          spine channel                              40.1      62.0
ring head to ``u_core0``          9      M7 (87%), M6              spine channel, some over the cores' edges  9436.0    76.8
``u_core0`` to ``u_core1``        9      no long nets              across the spine                           9470.2    117.1
``u_core1`` to ``u_core2``        9      M7 (92%), M6              spine channel                              9308.4    61.7
``u_core2`` to ``u_core3``        9      no long nets              across the spine                           9380.3    180.3
``u_core3`` to ``u_core4``        9      M7 (93%), M6              spine channel                              9231.8    67.9
``u_core4`` to ``u_core5``        9      no long nets              across the spine                           9390.9    171.3
``u_core5`` to ``u_core6``        9      M7 (90%), M6              spine channel, some over the cores' edges  9168.2    144.6
``u_core6`` to ``u_core7``        9      no long nets              across the spine                           9392.5    174.5
``u_core7`` to ring head          9      M7 (95%), M6              spine channel                              7627.7    987.6
================================  =====  ========================  =========================================  ========  =======

The widths count data, valid and ready, and the egress hops also carry the
4-bit waiting count. Each station-to-station row holds every path from the
lower station's registers to the upper one's, or back, so the ready wires of
the opposite bus are included. The taps from ``u_station0`` to pair 0 climb
from the south band up the spine to the cores' event pins. ``u_station3``
reaches its pair's pins mostly on M3 and M4.

The ring hop inside a pair joins the two cores' pins with a single top net and
no top cell, so it has no long net and runs straight across the spine. It is
timed from the sending core's pins to the receiving core's registers.

Port registers
--------------

The table below is from run flat-r1 (commit 07d8e46), on earlier layouts;
flat-r3 writes the same figures into its ``port_registers.txt``. The clock
arrival at the registers on each side of a hop is taken midway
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

Summary
-------

Run flat-r4 meets setup and hold in both modes at both corners. The ingress
ports into ``u_station0`` keep the least setup of the spine and the least hold
at FF. The worst setup of the run, 5.1 ps, is on the path from the top's reset
synchronizer into ``u_station1``, which no segment holds. The top's sign-off
reports the same three paths with the same slack (5.1 ps setup at SS, 17.7 ps
hold at SS, 3.3 ps hold at FF).

ASAP7 has one set of extraction rules, so sign-off extracts each level once
and its SS and FF parasitics are equal. Flat timing therefore sees no
spread of RC between the corners, and neither does sign-off. The typical
corner, which sign-off also times, is not timed flat.

=========  ======  =============  =============  ============  ============
Mode       Corner  Setup WNS ps   Setup TNS ps   Hold WNS ps   Hold TNS ps
=========  ======  =============  =============  ============  ============
func       SS      5.1            0.0            17.7          0.0
func       FF      153.9          0.0            3.3           0.0
shift      SS      127.3          0.0            17.7          0.0
shift      FF      389.5          0.0            3.3           0.0
=========  ======  =============  =============  ============  ============
