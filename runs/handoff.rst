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

The run used copies of the layouts of flat-r4 (the core's routed layout and
views, and the top's routed layout from before its current RTL change), the
SPEFs of sign-off's ``--only slack`` runs of flat-r4, and a flat session of
``func`` at SS with the committed scripts for the port figures::

    make flat-timing FLAT_MODES=func FLAT_CORNERS=SS FLAT_JOBS=1 FLAT_THREADS=2 \
        FLAT_BUILD=build/flat_ports FLAT_CORE_SIGNOFF=... FLAT_TOP_SIGNOFF=...
    make handoff HANDOFF_FLAT=build/flat_ports HANDOFF_CORE_SIGNOFF=... HANDOFF_TOP_SIGNOFF=...
    make handoff-damaged HANDOFF_FLAT=build/flat_ports

Results
-------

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

South-edge ports
----------------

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

Damaged views
-------------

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

* Hold arcs, and the TT and FF views, against flat timing.
* The core's views against flat timing of the core's ports.
* The ``shift`` mode's timing through the views, which are written in
  functional timing only.
* Reading the views in another tool than OpenROAD and OpenSTA.
