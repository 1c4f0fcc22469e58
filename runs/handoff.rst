Hand-off views
==============

``make handoff`` gathers each level's GDS, LEF, Liberty at SS, TT and FF,
routed netlist, SPEF of each corner and SDC of each mode into
``build/handoff/neuron_core`` and ``build/handoff/kasai_nc``. The core's LEF
and Liberty are its routed views. The top's are written by
``flow/scripts/top_views.tcl`` from the routed database, one corner a session,
with the constraints of the layout less their driving cells and with sign-off's
parasitics of the corner. The check then reads every view of a level back,
once for each mode, and compares the top's south-edge ports with flat timing.
*Kasai-NC integration notes*, section Hand-off views, gives what it judges.

Layouts of release 1.3
----------------------

``make handoff`` ran in the clone of the closing run of commit ebd319c, on its
layouts and sign-off runs (core-r8 and top-r7) and its flat timing
(flat-r10). Its first try ran before flat timing had written its port paths
and stopped on that (``the session wrote no port_paths.txt``); the second ran
after it. The core passes. The top reads every view back, and its port
comparison fails on one port::

    hand-off neuron_core: every view read back, ports and arcs complete
    hand-off kasai_nc: ingress_ready: the view's output is 1062.9 ps, flat timing's 1081.1 ps
    hand-off kasai_nc: failed

=========================  ==========  ================================  ======================
Ports                      Rows        view - (flat - wire), ps          wire, ps
=========================  ==========  ================================  ======================
inputs, setup              66          -1.5 to +5.3                      not taken off
outputs, clock-to-output   66          -14.1 to -2.9                     2.9 to 7.8
=========================  ==========  ================================  ======================

``ingress_ready`` comes from the reset synchronizer's last stage
(``u_rst_sync/stage4_q``) and lies 14.1 ps before flat timing in the view,
against 7.6 ps in release 1.2 and a tolerance of 12 ps; every other output lies
within 8.0 ps. The cause was not found in this release, and the damaged copies
(``make handoff-damaged``) were not run on these views. The miss stands as a
listed failure of the hand-off check.

Layouts of release 1.2
----------------------

``make handoff`` ran in the clone of the closing run of commit b72c542, on its
layouts and sign-off runs (core-r7 and top-r6) and its flat timing (flat-r9),
in 7 minutes, and both levels pass::

    hand-off neuron_core: every view read back, ports and arcs complete
    hand-off kasai_nc: every view read back, ports and arcs complete

=========================  ==========  ================================  ======================
Ports                      Rows        view - (flat - wire), ps          wire, ps
=========================  ==========  ================================  ======================
inputs, setup              66          -2.8 to +3.1                      not taken off
outputs, clock-to-output   66          -7.6 to -1.5                      2.7 to 6.4
=========================  ==========  ================================  ======================

Some rows, in ps::

    port               kind     view ps  flat ps  wire ps  diff ps  flat endpoint
    egress_data[0]     output    1058.8   1068.9      4.7     -5.4  u_station0.u_merge.g_port_pair.read_q$_SDFF_PP0_/QN
    egress_valid       output    1061.5   1071.3      3.8     -6.0  u_station0.u_merge.g_port_pair.read_q$_SDFF_PP0_/QN
    ingress_ready      output    1024.4   1035.9      3.9     -7.6  u_rst_sync/stage4_q$_DFF_P_/QN
    egress_ready       setup     -398.5   -399.8      0.0      1.3  u_station0.u_merge.g_port_pair.out_valid[0]$_SDFF_PP0_/D
    ingress_valid      setup     -416.7   -416.7      0.0      0.0  u_station0.u_fork.u_buffer.skid_valid$_SDFF_PP0_/D

The check's session with all three corners loaded reads the top's ``func``
setup at SS as +17.9 ps and hold at FF as +13.7 ps, against sign-off's +19.0
and +15.3 ps, since that session takes the port delays from one reference
register for all corners. The difference is no sign-off figure.

Layouts of release 1.1
----------------------

``make handoff`` ran in the clone of the closing run of commit e895b6d, on its
layouts and sign-off runs (core-r6 and top-r5) and its flat timing (flat-r8),
and both levels pass::

    hand-off neuron_core: every view read back, ports and arcs complete
    hand-off kasai_nc: every view read back, ports and arcs complete

=========================  ==========  ================================  ======================
Ports                      Rows        view - (flat - wire), ps          wire, ps
=========================  ==========  ================================  ======================
inputs, setup              66          -2.5 to +3.4                      not taken off
outputs, clock-to-output   66          -8.5 to -3.7                      2.6 to 5.7
=========================  ==========  ================================  ======================

Some rows, in ps::

    port               kind     view ps  flat ps  wire ps  diff ps  flat endpoint
    egress_data[0]     output    1044.2   1053.9      4.6     -5.1  u_station0.u_merge.g_port_pair.read_q$_SDFF_PP0_/QN
    egress_valid       output    1034.5   1043.5      2.7     -6.3  u_station0.u_merge.g_port_pair.read_q$_SDFF_PP0_/QN
    ingress_ready      output    1052.5   1065.7      4.7     -8.5  u_rst_sync/stage4_q$_DFF_P_/QN
    egress_ready       setup     -381.0   -383.0      0.0      2.0  u_station0.u_merge.g_port_pair.out_valid[0]$_SDFF_PP0_/D
    ingress_valid      setup     -409.4   -410.9      0.0      1.5  u_station0.u_fork.u_buffer.head_valid$_SDFF_PP0_/D

The egress outputs now come through station 0's multiplexer of its two output
registers, whose select ``read_q`` starts their longest paths, about 100 ps
later than the single output register of release 1.0. Flat timing still gives
the egress port +79.6 ps of setup at SS. Slack of the read-back sessions, all
three corners loaded, in ps (the core's figures are estimates):

======  ======  ==================  ==================
Mode    Corner  core setup / hold   top setup / hold
======  ======  ==================  ==================
func    SS      11.9 / 21.6         20.4 / 39.2
func    TT      83.0 / 14.2         130.5 / 26.8
func    FF      118.4 / 9.9         192.0 / 15.3
shift   SS      127.3 / 27.1        1632.4 / 47.2
shift   TT      297.7 / 15.9        1755.2 / 29.5
shift   FF      389.5 / 10.5        1819.6 / 17.3
======  ======  ==================  ==================

These agree with sign-off's single-corner figures (+20.5 and +15.2 ps at the
top) to within 0.1 ps. ``make handoff-damaged`` failed the check on all three
damaged copies of the top's views, and so passed: a removed setup arc (``no
setup_rising arc of ingress_data[5] from clk``), a removed port
(``egress_valid``) and the SS view under the FF view's name (372 clock-to-output
tables not below TT and SS).

Closing run's layouts (release 1.0)
-----------------------------------

The hand-off views of the final design come from the layouts and sign-off runs
of the closing run (core-r4 and top-r3, ``runs/closing.rst``) and the flat
timing of flat-r6.

The first pass, with the scripts of commit 074f09b in the closing run's
clone, built every view, and the core passed. The top failed on one port::

    hand-off neuron_core: every view read back, ports and arcs complete
    hand-off kasai_nc: egress_valid: the view's output is 1003.2 ps, flat timing's 1017.2 ps
    hand-off kasai_nc: failed

A timing session of the top alone at SS, with the constraints of ``func``,
shows where the 14.0 ps come from. The constraints' driver at ``clk`` takes
12.1 ps, which the view leaves to the integrator, as for every output. The
path then ends in a hold buffer whose net to the pin adds 4.8 ps
(``hold7322/Y`` to ``egress_valid``). The other outputs' nets add 0.6 to 7.4
ps, and their differences stayed within the tolerance. A Liberty view drives its output as a lumped load, here the net's
5.03 fF as the pin's capacitance, so that net's resistive delay is in no view.
Flat timing now writes each port net's delay in its port table, and the check
takes it off an output's flat figure before applying the 12 ps tolerance. The
integration notes state that the views leave it out, at most 7.4 ps here.

The same pass showed that nothing in the check would see a fast view written
with the slow corner's delays, the fault that a session with several corners
loaded makes. The check now wants every clock-to-output table to fall from SS
to TT to FF at its smallest slew and load, and a third damaged copy
(``corner``: the SS view written as the FF view) must fail it.

The second pass used the scripts of commit a818e74 from the main checkout,
pointed at the closing run's build::

    make handoff HANDOFF_BUILD=... HANDOFF_CORE_RESULTS=... HANDOFF_CORE_VIEWS=... HANDOFF_TOP_RESULTS=... \
        HANDOFF_CORE_SIGNOFF=... HANDOFF_TOP_SIGNOFF=... HANDOFF_FLAT=<flat-r6>
    make handoff-damaged HANDOFF_BUILD=... HANDOFF_FLAT=<flat-r6>

Both levels pass::

    hand-off neuron_core: every view read back, ports and arcs complete
    hand-off kasai_nc: every view read back, ports and arcs complete

=========================  ==========  ================================  ======================
Ports                      Rows        view - (flat - wire), ps          wire, ps
=========================  ==========  ================================  ======================
inputs, setup              66          -1.9 to +6.9                      not taken off
outputs, clock-to-output   66          -9.2 to -2.9                      0.6 to 7.4
=========================  ==========  ================================  ======================

Some rows, in ps::

    port               kind     view ps  flat ps  wire ps  diff ps  flat endpoint
    egress_data[0]     output     939.2    949.4      3.1     -7.1  u_station0.u_merge.main_data[0]$_SDFFE_PP0P_/QN
    egress_valid       output    1003.2   1017.2      4.8     -9.2  u_rst_sync/stage4_q$_DFF_P_/QN
    ingress_ready      output    1013.3   1023.5      3.4     -6.8  u_station0.u_fork.u_buffer.skid_valid$_SDFF_PP0_/QN
    egress_ready       setup     -383.3   -383.7      0.0      0.4  u_station0.u_merge.main_data[35]$_SDFFE_PP0P_/D
    ingress_data[53]   setup     -387.6   -389.0      0.0      1.4  u_station0.u_fork.u_buffer.skid_data[67]$_SDFF_PP0_/D

The read-back sessions time each mode with all three corners loaded. Slack in
ps; the core's figures rest on the memories' typical view, so they are
estimates.

======  ======  ==================  ==================
Mode    Corner  core setup / hold   top setup / hold
======  ======  ==================  ==================
func    SS      11.9 / 21.6         2.6 / 21.7
func    TT      83.0 / 14.2         113.0 / 11.9
func    FF      118.4 / 9.9         169.1 / -0.3
shift   SS      127.3 / 27.1        1674.0 / 23.0
shift   TT      297.7 / 15.9        1781.1 / 12.6
shift   FF      389.5 / 10.5        1837.2 / 7.7
======  ======  ==================  ==================

The top's hold at FF reads -0.3 ps here against +0.4 ps at sign-off, which
loads one corner a session, and its setup at SS 2.6 against 2.8 ps. The check
judges only that every corner has a finite slack, so it passes. The
difference comes from the port reference. The SDC takes the input and output
delays from the clock arrival at one register, the one nearest the mean
arrival. With three corners loaded, one register serves all three, and its
clock arrives 0.8 ps earlier at FF (470.0 against 470.8 ps on the launch side
of the worst hold path, ``ingress_data[63]`` to
``u_station0.u_fork.u_buffer.head_data[50]``) and 0.2 ps later at SS (771.1
against 770.9 ps) than the register that sign-off picks with each corner
alone. A session with all corners loaded is what the check reads back, not a
sign-off figure. A user of the views should time the top one corner a
session, as sign-off does.

``make handoff-damaged`` failed the check on all three damaged copies of the
top's views and so passed. The first two are as in the first run below. The
third printed 372 lines of this kind, one for each clock-to-output table::

    kasai_nc_FF.lib: the SS view's delays under the FF view's name
    damaged view: corner
    hand-off kasai_nc: kasai_nc_FF.lib: early cell_fall of egress_data[0] from clk not below TT and SS (840.0, 668.8, 840.0)
    ...
    hand-off kasai_nc: kasai_nc_FF.lib: late cell_rise of scan_out[9] from ring_clk not below TT and SS (2009.4, 1504.2, 2009.4)
    hand-off kasai_nc: failed
    check exit status 1

First run, on the layouts of flat-r4
------------------------------------

The first run of ``make handoff`` used copies of the layouts of flat-r4 (the
core's routed layout and views, and the top's routed layout from before the
RTL freeze), the SPEFs of sign-off's ``--only slack`` runs of flat-r4, and a
flat session of ``func`` at SS with the scripts of the time for the port
figures::

    make flat-timing FLAT_MODES=func FLAT_CORNERS=SS FLAT_JOBS=1 FLAT_THREADS=2 \
        FLAT_BUILD=build/flat_ports FLAT_CORE_SIGNOFF=... FLAT_TOP_SIGNOFF=...
    make handoff HANDOFF_FLAT=build/flat_ports HANDOFF_CORE_SIGNOFF=... HANDOFF_TOP_SIGNOFF=...
    make handoff-damaged HANDOFF_FLAT=build/flat_ports

Its results
~~~~~~~~~~~

Both levels pass::

    hand-off neuron_core: every view read back, ports and arcs complete
    hand-off kasai_nc: every view read back, ports and arcs complete

==========================  ===================  ===================
Item                        ``neuron_core``      ``kasai_nc``
==========================  ===================  ===================
ports (netlist, LEF, each   160                  192
Liberty)
timing groups a corner      222                  386
ports without an arc        25 tied outputs,     ``test_mode``
                            25 unread inputs,
                            ``test_mode``
GDS top cell                100.000 x 263.250    230.904 x 1108.350,
                            um, as the LEF       as the LEF, with
                                                 ``neuron_core`` in it
drivers without parasitics  64, none loaded      1, none loaded
==========================  ===================  ===================

The read-back sessions time each mode with all three corners loaded. Slack in
ps; the core's figures rest on the memories' typical view at SS and FF, so
they are estimates.

======  ======  ==================  ==================
Mode    Corner  core setup / hold   top setup / hold
======  ======  ==================  ==================
func    SS      11.9 / 21.6         5.1 / 17.6
func    TT      83.0 / 14.2         117.6 / 7.4
func    FF      118.4 / 9.9         170.3 / 3.4
shift   SS      127.3 / 27.1        1716.0 / 28.7
shift   TT      297.7 / 15.9        1806.4 / 12.5
shift   FF      389.5 / 10.5        1855.7 / 4.9
======  ======  ==================  ==================

Sign-off gives the core +10.9 ps of setup at SS and +9.9 ps of hold, and the
top +5.1 and +3.3 ps. The core's setup reads 1 ps better here than in the same
session with SS alone (10.9 ps), and the top's hold 0.1 ps better. The cause
was not traced.

South-edge ports in the first run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``build/handoff/south_ports.txt`` holds all 132 rows. No row passes a memory.

=========================  ==========  ==============  ================
Ports                      Rows        view - flat ps  worst row
=========================  ==========  ==============  ================
inputs, setup              66          -4.0 to +3.0    ``ingress_data[53]``
outputs, clock-to-output   66          -10.7 to -7.3   ``ingress_ready``
=========================  ==========  ==============  ================

Some rows, in ps::

    port               kind     view ps  flat ps  diff ps  flat endpoint
    ingress_data[53]   setup     -540.8   -536.8     -4.0  u_station0.u_fork.u_buffer.skid_data[65]$_SDFF_PP0_/D
    ingress_valid      setup     -537.0   -535.6     -1.4  u_station0.u_fork.u_buffer.u_skid_gate.u_icg/ENA
    egress_ready       setup     -533.3   -536.3      3.0  u_station0.u_merge.turn[2]$_SDFFE_PP0P_/D
    egress_data[0]     output    1176.0   1183.8     -7.8  u_station0.u_merge.main_data[0]$_SDFF_PP0_/QN
    ingress_ready      output    1171.1   1181.8    -10.7  u_rst_sync/stage4_q$_DFF_P_/QN

The flat figures include the drive of the constraints' BUFx4 at ``clk`` (9.3 ps
late at SS) and at each data pin (7.0 to 13.2 ps), which the views leave to
the integrator. Clock-to-output
therefore reads about 8 ps lower in the view, and setup, where both drivers
count, within 4 ps either way. The tolerance is 12 ps.

The clock-to-output arcs of the view carry no OCV derate, while its setup arcs
do. Read as a cell with the port at 25.1 ps of clock slew and 5 fF, the view
gives ``egress_data[0]`` 1120.0 ps, and 1176.0 ps once the constraints' 5%
late cell derate is applied to it; flat timing gives 1183.8 ps. The setup of
``ingress_data[53]`` is -541.5 ps either way. The check therefore applies the
late cell derate of the ``func`` constraints to the view's clock-to-output, and
the integration notes tell the integrator to do the same.

Damaged views in the first run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-damaged`` copies the top's views twice, takes the first setup
arc of ``ingress_data[5]`` out of one copy of ``kasai_nc_SS.lib`` and the whole
``egress_valid`` pin out of the other, and runs the check on each. The target
passes only if both checks fail. It printed::

    kasai_nc_SS.lib: setup arc of ingress_data[5] taken out
    damaged view: arc
    hand-off kasai_nc: kasai_nc_SS.lib: no late setup_rising arc of ingress_data[5] from clk
    hand-off kasai_nc: kasai_nc_SS.lib: no setup_rising arc of ingress_data[5] from clk
    hand-off kasai_nc: failed
    check exit status 1
    kasai_nc_SS.lib: port egress_valid taken out
    damaged view: port
    hand-off kasai_nc: Liberty SS: port egress_valid of the netlist is missing
    hand-off kasai_nc: kasai_nc_SS.lib: no early rising_edge arc of egress_valid from clk
    hand-off kasai_nc: kasai_nc_SS.lib: no late rising_edge arc of egress_valid from clk
    hand-off kasai_nc: kasai_nc_SS.lib: no rising_edge arc of egress_valid from clk
    hand-off kasai_nc: failed
    check exit status 1

and ended with status 0.

Faults met on the way
---------------------

* ``read_sdc -mode`` with a second mode in the same OpenROAD session stopped
  with signal 11 in ``create_clock``. In OpenSTA alone the first mode's scenes
  then timed no path. Each mode therefore gets a session of its own.
* Reading each corner's SPEF with ``read_spef -name`` annotated the nets, but
  the timer used none of them: the core's hold read -54.4 ps at a memory's
  write data. Without ``-name`` the same session gives sign-off's figures.
* The first flat port run used ``-from u_station0`` for the outputs and missed
  the worst path to ``ingress_ready``, which starts at the top's reset
  synchronizer. The view was then 23.6 ps above flat. Outputs now take the worst
  path from any register.

Not checked
-----------

* Hold arcs, and the TT and FF views, against flat timing. The TT and FF
  views are checked only for the order of their clock-to-output tables.
* The core's views against flat timing of the core's ports.
* The ``shift`` mode's timing through the views, which are written in
  functional timing only.
* Reading the views in another tool than OpenROAD and OpenSTA.
