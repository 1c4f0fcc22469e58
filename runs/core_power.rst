Core power and cells
====================

This record starts from core-r6, the core's whole sign-off run in the closing
run of release 1.1 (clean checkout of commit e895b6d). Power is the sign-off
command's figure: the bench's ``workload`` run (86.7 us, ``clk`` at 0.68 ns,
``ring_clk`` at 10 ns), mode ``func``, corner TT, with the activity of a
simulation without cell delays (glitch power is left out). The macros' power is
what their Liberty views give plus the specification's estimates (3, 2 and
1.5 mW a macro), so every power figure here is an estimate. The tables come
from ``make core-power``, which reads a sign-off run's power table, activity
and routed database (``flow/power_breakdown.py``, ``flow/cell_classes.tcl``,
``flow/hold_slacks.tcl`` and ``flow/hold_classes.py``).

Where the power goes
--------------------

Power of core-r6 at the workload, in mW:

=================  ======  ========  =========  =======  ======
Group              Cells   Internal  Switching  Leakage  Total
=================  ======  ========  =========  =======  ======
Macros, Liberty        15     90.99       0.00    1.933   92.93
Macros, estimates                                         29.50
Clock network         687      1.72       2.86    0.005    4.58
Registers           9,253      6.90       0.05    0.013    6.96
Combinational      31,927      0.13       0.15    0.053    0.33
Total                                                    134.30
=================  ======  ========  =========  =======  ======

By threshold voltage, the standard cells take 6.37 mW in RVT (31,428 cells),
4.94 mW in LVT (6,758) and 0.56 mW in SLVT (3,681). Leakage of all standard
cells is 0.07 mW at TT.

The macros take 122.4 mW, 91% of the core. Of that, 91.0 mW is internal power
on their clock pins. The kit's fakeram Liberty puts the whole dynamic energy of
a macro on its clock pin, at every edge, whatever the chip enable says: 3.96 mW
for each single-port macro at 1.47 GHz, and 7.91 mW for each register file,
which has a read and a write clock. In the workload the enables are high in
few cycles:

======================================  =================================
Macro                                   Enable high, share of the cycles
======================================  =================================
synapse 0 (``ce_in``)                   1.1%
synapses 1 to 3 (``ce_in``)             0
lookup 0 and 1 (``ce_in``)              0.01% and 0.02%
banks 0 to 7 (``ren_in``, ``wen_in``)   1.1% and 0.9 to 1.0%
last sent (``ce_in``)                   0.9%
======================================  =================================

So about 90 mW went into clocking macros in cycles that did not use them. A
compiled SRAM gates its own clock internally when its enable is low, so much of
this is an artifact of the views, but the views are what sign-off measures, and
a gate in front of the clock pin also takes the macro's pin load off the tree in
those cycles.

Registers: 4,821 of the 9,253 registers change in fewer than 1% of their
clock's cycles and take 6.71 of the 6.96 mW of register power, and 3,710 of
them sit on a free-running clock. The largest groups are the event output
entries (624 registers, 1.11 mW), the lookup queue (270, 0.48 mW) and the bank
pipelines' sum, value and forwarding registers (1,024, 1.83 mW).

Clock network: 637 tree buffers, 50 clock gates, 23 macro clock pins and 9,253
register clock pins, of which 5,291 (57.2%) lie behind a clock gate.

Hold and repair buffers
-----------------------

Placement, the tree and routing add 8,495 cells to the 33,372 of synthesis, and
3,553 of them are hold buffers. ``flow/cell_classes.tcl`` follows each buffer
through buffers and inverters to the pins it feeds, and ``flow/hold_classes.py``
names the pin with the least hold slack over both modes at SS and FF as the one
that binds it:

=========================  =========  ==========================================
Endpoint                   Buffers    Binding mode and corner
=========================  =========  ==========================================
scan shift (SI pins)           1,507  func or shift, FF
macro data pins                1,339  func, FF
macro address pins               246  func, FF
macro enable pins                 59  func, FF
register data pins               386  func, FF
other                             16
=========================  =========  ==========================================

The causes, read from the paths:

* Macro pins. The macros' typical-only view asks for 50 ps of hold at every
  corner. Each macro's clock pin was fed from a buffer beside the nearest leaf
  buffer, which put it one stage and a stretch of wire after the registers that
  drive its inputs: 30 ps at FF on bank 3's write data (register clock at
  143.7 ps, macro clock at 173.6 ps), so a direct register-to-pin path needed
  about three buffers.
* Scan shift. The chains ran in stripes across the core, regardless of clock
  gates, so 3,113 of the 9,237 shift steps crossed from one gate's branch to
  another's or to a free branch, and the gate's delay came as hold skew there.
  Of the 1,518 hold buffers on SI pins, 1,394 were on such steps (503 on 676
  steps from a free flop into a gated one), 139 on steps between leaves of one
  branch and 29 on steps within one leaf.
* OCV on the insertion. 5% on the clock paths below the point where launch and
  capture part, about 8 to 14 ps between distant leaves, which a direct
  register-to-register step (+9.9 ps within one leaf at sign-off) cannot carry.
* Repair margins. At sign-off, 3,407 of the 3,553 buffers sit on paths with
  20 ps or more of hold in hand, against the flow's margin of 10 ps. The flow
  repairs hold after the tree on placement estimates and after global routing
  on the routes' estimates, and on these paths both read 10 to 30 ps worse
  than the extraction that sign-off uses. A buffer put in then is never taken
  out.

The setup repair added 3,979 buffers and 1,139 cells of the logic cones that it
rebuilt (969 cones by its logs), and the flow 81 slew buffers and 107 port
buffers. Of the setup repair buffers, 2,481 feed logic
gates, 489 the scan enable, 373 scan inputs, 535 macro pins and the rest
register data and clock gate enables (first load of each, as above). These were
not classed further.

Fixes
-----

Each fix was estimated from core-r6's figures before it was tried.

Macro clock gates (RTL). Every macro now takes its clock through the project's
clock gate wrapper, enabled by its own chip enable (a read gate and a write
gate for each bank). Estimate: 91.0 mW of clock-pin power times the share of
idle cycles, about 90 mW. This is the RTL change of the specification's section
on RTL freeze.

Macro clock arrival, chosen per macro (flow). The gate's clock pin leaves the
tree while it is built (``flow/scripts/tree_prepare.tcl``). After the tree
(``flow/scripts/tree_repair.tcl``) the gate is sized up and set beside the
macro's clock pin, and gets a buffer of its own fed beside the nearest leaf
buffer. While the inputs of the macro's port miss the hold margin at either
corner and keep more than 100 ps of setup, the buffer moves one stage up that
leaf's branch. Estimate: the 1,644 buffers at macro pins.

Scan order by clock gate (flow). ``flow/scripts/scan_stitch.tcl`` now takes
the flops behind one clock gate together, gates in stripe order, and the free
flops last. Estimate: the 1,394 buffers on steps between branches.

Repair margins. A hold margin of 9 ps was tried and gave +7.6 ps at sign-off,
below the 8 ps that the core keeps, so the margin stays at 10 ps.

Not done:

* Leakage recovery by a change of threshold voltage on the routed database.
  Leakage of all standard cells is 0.07 mW at TT, the corner where power is
  measured, so such an ECO can save at most 0.05% of the core.
* Clock gates for registers whose data seldom changes. The three largest
  groups above would save about 3.4 mW at most. The bank pipelines' registers
  sit in the one-cycle accumulate loop, where a gate's delay costs the path
  that sets the clock, and the target below was met without them. They stay
  listed.

Runs
----

core-q1 (flow to the tree only). The gates kept the RTL's ICGx1 and their
placed position. One gate took 255 ps at SS and its wire to the macro another
84 ps, so the hold at the macro inputs stood at -100 to -195 ps before repair,
and six passes of the arrival choice left most macros short. Hence the gate is
now sized to ICGx4 in LVT and set 3 um outside the macro's edge beside the pin.

core-q2 (GDS, hold margin 9 ps). Hold buffers fell to 826 and the placed
cells to 38,662. Sign-off's slack, clocks, electrical and power checks: power
43.5 mW, setup +13.7 ps, hold +7.6 ps, and three pins on one enable net over
the slew limit (0.372 ns against 0.32), because moving a gate stretched the
net from its enable register. Hence the margin went back to 10 ps and the
tree stage buffers the stretched nets again (``repair_design`` with 20% slew
and capacitance margins).

core-q3 (GDS). Detailed routing left two shorts at the corner of synapse
macro 3, where a gate stood 1 um from the macro's edge among the pins' access
wires. Hence the gate stands 3 um off the edge.

core-q4 (GDS): routed with no violations. Sign-off's slack, clocks, electrical
and power checks pass: power 43.5 mW, setup +13.4 ps at SS, hold +9.5 ps at
FF.

=============================  ===========  ============
Figure                         core-r6      core-q4
=============================  ===========  ============
power at the workload (TT)     134.3 mW     43.5 mW
macros, Liberty part           92.93 mW     2.72 mW
clock network                  4.58 mW      4.07 mW
registers                      6.96 mW      6.94 mW
hold buffers                   3,553        952
cells as placed                41,867       38,608
setup at SS, both modes        +10.9 ps     +13.4 ps
hold at FF, both modes         +9.9 ps      +9.5 ps
=============================  ===========  ============

In core-q4 the hold buffers bind at register data pins (639), scan inputs
(222), macro data (63), macro address (15) and macro enable pins (7). The scan
steps now cross between branches 50 times (9 buffers), and 214 buffers sit on
steps between leaves of one branch.

Targets, on the closing run
---------------------------

The closing run of commit b72c542 (core-r7, top-r6, flat-r9,
``runs/closing.rst``) rebuilt the core byte for byte as core-q4 and the top as
top-q6 (``runs/top_core_taps.rst``). Against the targets of this work:

==========================================  ====================  ====================
Target                                      Bound                 Closing run
==========================================  ====================  ====================
core power at the workload (TT)             at most 127.6 mW      43.5 mW
hold buffers in a core                      at most 1,500         952
core cells as placed                        at most 39,500        38,608
core setup at SS, both modes                at least +10 ps       +13.4 ps
core hold at FF, both modes                 at least +8 ps        +9.5 ps
top setup at SS and hold at FF              at least +10 ps       +19.0 / +15.3 ps
flat timing against each level's sign-off   no path worse         none worse
==========================================  ====================  ====================

The cluster as placed holds 322,206 cells, against 347,006 in release
1.1.
