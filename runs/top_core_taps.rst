The top on the new core views
=============================

After the core's changes for power and cells (``runs/core_power.rst``), the top
was built again on the new core views with its flow of release 1.1 (run
top-q1). Sign-off's slack check failed::

    fail setup/func/SS: -0.000176 ns (at least 0), u_station1.g_staged_reset.rst_n_q$_DFF_P_/QN
         to u_station2.u_merge.g_gated.u_main_gate.u_icg/ENA
    fail hold/func/FF: -0.002391 ns (at least 0), ingress_data[62] to
         u_station0.u_fork.u_buffer.skid_data[62]$_SDFF_PP0_/D

Cores inside a station's subtree
--------------------------------

The tree stage's log showed the cause. Every subtree is padded until its
registers come at the time of the latest one, and in top-q1 the latest was a
subtree of band 2 that held 420 registers of ``u_station2`` and the clock pin
of a core::

    Subtree clkbuf_12_3__f_clk: band 2, 420 sinks, cores 1, root at 430.2 ps, registers at 810.0
    Trunk: ... registers aimed at 810.0 ps (core insertion 255.1)

In release 1.1 (top-r5) each core had a subtree of its own and the aim was
720.5 ps. The tree builder had found the core's pin among the station's
registers and delayed those registers by the core's own insertion, 380 ps of
tree under the subtree's root. Every other subtree was then padded by about
85 ps at SS to match, and ``u_station0`` got four more stages. The clock paths
of the port paths have no common part with the port reference's, so each such
stage adds its OCV to both sides of the window. The smallest window of an event
port (hold at FF plus setup at SS, in ps) fell from 43 in top-r5 to 27.

Fix: the cores' ``clk`` pins leave the tree while it is built (the same step
that takes the core's memories off, ``TREE_DETACHED_MASTERS`` and
``TREE_DETACHED_CLOCKS``), and ``flow/scripts/spine_trunk.tcl`` gives each core
a buffer of its own on its band's tap. In top-q2 every core is a subtree of
its own and the aim is 724.0 ps again, with the core insertion 16 ps longer
than in release 1.1. Sign-off: setup +7.3 ps at SS, hold +11.7 ps at FF, the
smallest port window 30 ps.

Delay cells from the routed repair
----------------------------------

The setup path left in top-q2 runs from ``u_station1``'s staged reset to the
enable of the head clock gate of ``u_station2``. Its stem carried a delay cell
``HB1xp67`` of 74 ps at SS, which the routed repair had put there for the hold
of ``u_station1``'s own registers (44.9 ps of hold in hand at FF on the flow's
parasitics afterwards). The flow's timer read this path at +21.7 ps on the
flow's parasitics and at +7.2 ps on sign-off's, so the two extractions differ
there. A larger kept setup margin (top-q3, 18 ps) left sign-off's figures as
they were, and with a larger first setup margin (top-q4, 26 ps) the first
repair call already read +29.6 ps and changed nothing, so sign-off was not run
on it. The flow bars cells matching
``*xp*``, but the routing stage does not carry that list into its hook, so the
routed repair had placed 828 delay cells in top-q4. With the list applied in the hook
(top-q5) the top has none, and sign-off reads +21.7 ps of setup and +10.0 ps of
hold, the hold on the event port ``ingress_data[37]``.

The routed repair now read the event ports' hold about 10 ps better than
sign-off, so its hold margin went from 20 to 25 ps (top-q6). Sign-off then
reads +19.0 ps of setup (``egress_ready`` into ``u_station0``'s output
register) and +15.3 ps of hold (``ingress_data[30]``), with port skew on
``clk`` of 17.5 ps at SS.

==========================  =========  =========  =========  =========  =========
Figure                      top-r5     top-q1     top-q2     top-q5     top-q6
==========================  =========  =========  =========  =========  =========
subtree aim at SS           720.5 ps   810.0 ps   724.0 ps   724.0 ps   724.0 ps
setup at SS                 +20.5 ps   -0.2 ps    +7.3 ps    +21.7 ps   +19.0 ps
hold at FF                  +15.2 ps   -2.4 ps    +11.7 ps   +10.0 ps   +15.3 ps
port skew, clk, func, SS    9.2 ps     23.2 ps    17.7 ps    17.5 ps    17.5 ps
delay cells                 258        not read   not read   0          0
==========================  =========  =========  =========  =========  =========

Runs top-q1 to top-q6 ran sign-off's slack, clocks and electrical checks
only. Port skew on ``clk`` rose from 9.2 to 17.5 ps against a limit of 34 ps,
and its cause was not looked into.
