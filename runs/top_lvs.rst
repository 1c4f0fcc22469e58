Shorts at the cores' constant outputs
=====================================

The top's lvs check found 8 shorts in the first whole run, one for each core.
The top was built again on the reset-synchronizer change, and the same shorts
came back. The net names were unchanged::

    fail shorts: 8 shorts: _02150_ to _02151_ to _02152_ to _02172_,
    _02225_ to _02226_ to _02227_ to _02247_, _02000_ to _02001_ to _02002_
    to _02022_, _01850_ to _01851_ to _01852_ to _01872_, _01700_ to _01701_
    to _01702_ to _01722_ and 3 more

Cause
-----

In every core the four nets are the top's nets on ``event_out_data[18]``,
``[19]``, ``[20]`` and ``[40]``. They are four of the 25 egress bits that the
core drives to a constant 0. Synthesis gives these bits one tie cell with a
buffer for each port. Timing-driven global placement then removes every
buffer, so the 25 ports end up on the tie's net. The router joins their pins
inside the core with a vertical M3 wire at x = 99.945 um, which runs from
y = 45.86 to 51.76 um along the east edge, with a VIA34 under each M4 pin.
Only the core's net ``event_out_data[18]`` had more than one port, and the
top had no such net.

In the top's GDS the join shows at u_core5 (FN at 130.464, 570.240). The top
brings ``_01850_``, ``_01851_``, ``_01852_`` and ``_01872_`` in on M4 to the
pins at y = 617.292, 617.484, 617.580 and 617.676 um. The core's M3 pieces at
x = 130.510 to 130.528 join the VIA34s below those pins. The shorts show in
unflipped cores (u_core0, u_core2) as well as in flipped ones (u_core1, u_core3,
u_core5), so mirroring plays no part. The trace reports only these four of the
25 pins. A possible explanation is that the trace follows the core's metal
only a short way from each pin. The M3 pieces from pin 18 to pin 40 are 0.11
to 0.21 um long, and the piece on to pin 41 is 0.31 um. This was not checked.

Fix
---

After global placement, the core's placement stage now runs a hook that
splits every net with more than one port. Each extra port gets a tie cell of
the driver's kind on a net of its own, placed by its pin. The hook stops the
flow if such a net is driven by anything but a tie. Here it added 24 tie cells
(FLW-0023), and the routed core has no net with two ports. The top was then
built again on the new core.

Results
-------

====================  ============================  =============================
Item                  Before (``signoff/lvs``)      After (``signoff/lvs_after``)
====================  ============================  =============================
shorts                8                             0
opens                 0 of 13,180 nets              0 of 12,699 nets
ports                 0 of 194 lack their label     0 of 194 lack their label
gds/wires, gds/cells  0, 0                          0, 0
====================  ============================  =============================

The count of nets changed because the top's repair stages ran again on the new
core views and added a different number of hold buffers. ``lvs_after`` failed
only on the pending row, which is now removed. With the row gone, lvs and
routing were run together (``signoff/lvs_routing_after``)::

    PASS  lvs          7 of 7 items passed, 311 s
    PASS  routing      6 of 6 items passed, 480 s

Routing found 0 rule violations, 0 shorts and 0 of 12,697 signal nets open,
with 314,950 um of wire.

A build from an empty folder also stopped at once, because the top's
synthesis script was handed down to the core's synthesis. The setting is now
private to the top's target, so ``make final-top`` builds the core first as
intended.

Timing of the rebuilt top
-------------------------

Slack and electrical were run on the rebuilt top (``signoff/timing_ties``).
Electrical passed. Slack failed on setup in ``func`` at SS::

    fail setup/func/SS: -0.009472 ns (at least 0), ingress_data[24] to
    u_station0.u_fork.u_buffer.u_head_gate.u_icg/ENA; 4 of 3735 endpoints
    miss, by 0.01245 ns in all

The path runs from an input port through station 0's logic to a clock gate's
enable, and no core lies on it. The top was not timed before the fix, so the
miss is not compared with anything. It is left open. Hold was met by 1.5 ps.

Unchecked
---------

On the core, structure, lvs and routing passed again with the new ties
(``signoff/core_ties``). Structure still lists the 25 constant outputs. The
core's timing, DRC and the rest of its checks were not run again, and neither
were the top's DRC and the checks beyond lvs, routing, slack and electrical.
