The top's margins at their causes
=================================

The top signed off in run top-r2 with +5.1 ps of setup and +3.3 ps of hold, but
five rebuilds while the station lag was tried had moved setup at SS between
-18.1 and +5.1 ps (``runs/top_port_skew.rst``). The reports named three causes.
Each was fixed where it arose, and a fourth came out on the way. Figures below
are sign-off's (``signoff run signoff/kasai_nc.toml --only slack,clocks -j 6``,
each in its own out folder) on the routed top of each experiment, built from
the same placement of commit ced5766 in folders of their own, so that only the
clock tree and the routed repair differ.

Ingress ports on clock-gate enables
-----------------------------------

``ingress_valid`` and the mask bits reached the enables of the two skid-entry
gates in ``u_station0`` in the same cycle, and a gate's clock runs one or two
buffers ahead of its registers. ``egress_ready`` reached the enable of the
egress output register's gate the same way. Since commit ced5766 the ingress
entries of station 0 load whenever they are free and their valid bits alone say
what they hold, and station 0's egress output register holds its flit through
a multiplexer. No port ends on a clock-gate enable now, and the port paths end
on register data pins. The cluster bench passes its nine runs, two-state and
four-state.

Reset across the strip
----------------------

``u_station1`` took the synchronized reset from the same net that resets
``u_station0``, one branch of a tree of some 400 loads, and each station above
did the same with its own reset. That hop had between -6.5 and +94 ps between
rebuilds. Each station now passes the reset up through a register whose only
load is the station above (``g_upward_reset``), so each hop is a two-pin wire,
and station k (k of 1 to 3) enters and leaves reset k + 1 cycles after station
0. The minimum reset length of the interface (4 ring clock periods, 59 core
clock periods) is far longer than the four cycles of the climb, and the bench's
``reset_min`` run asserts each reset at that length. Setup on the hops (run top-t9):

=========================================  ============
Path                                       Setup, SS
=========================================  ============
``u_rst_sync`` to station 0's upward reg   +407.3 ps
station 0 upward to station 1              +196.8 ps
station 1 upward to station 2              +151.4 ps
station 2 upward to station 3              +161.2 ps
=========================================  ============

The trunk's insertion delay
---------------------------

The old trunk was padded until each subtree arrived as it had in the tree
builder's tree, which was rooted in the strip's middle and had about 870 ps of
insertion at SS. A port budget counts from a register at the mean clock arrival,
with no common path credited, so the 5% derates take about a tenth of the
insertion delay from every port path, in setup at SS and in hold at FF alike.

``flow/scripts/spine_trunk.tcl`` now builds the trunk for the least insertion
that balance allows:

* The trunk is a binary tree of BUFx16f up the middle of the spine: a run from
  the south band to the strip's middle, two runs from there to the points
  between pairs 0 and 1 and between pairs 2 and 3, and one run from each of
  those to each pair's middle. Every band gets its clock through the same
  stages and the same length of wire, so a routed wire that is slower than its
  estimate moves every band alike. A straight trunk from the port with BUFx12
  (run top-t2) had put band 3 some 80 ps later after routing than estimated, and
  ``u_station0`` came 41 ps before the mean, which failed port skew at every
  corner.
* The walk down the builder's tree goes on through buffers that drive a single
  buffer and through every buffer above a core's clock pin. These were the
  builder's delays for its own long trunk (eight buffers, about 250 ps, above
  station 3's registers).
* Every subtree is then padded until its registers come at the latest
  subtree's time, where a core counts at its clock pin plus the mean of its
  view's shortest and longest clock paths (239 ps at SS), so that the stations
  are clocked with the cores' own registers. The cores' clock pins of band 3
  now set that time.

Estimates at the tree (``Trunk:`` line of the flow's log): registers at 701 ps
against 885 ps in the builder's tree, with 49 pads. Routed, the mean clock
arrival at SS went from 833 ps (top-r2) to 724 ps.

The port reference
------------------

With the new tree the ingress paths still missed setup by 8 ps while they held
32 ps of hold at FF, where 6 ps is asked. The routed repair read the same paths
17 ps better in setup than sign-off, also with exact extraction (run top-t7). The
cause was the reference register. The flow picks the register at the mean
clock arrival once, after the tree on placement estimates, and every later
stage's constraints carry that register. On the routed top it lay 27 ps before
the mean (``u_station2.u_fork.u_buffer.skid_data[6]``, 709 ps against 737 ps
midway at SS), so the repairs saw the port paths 27 ps better in setup and worse
in hold than sign-off did, and filled them with hold buffers. Picked on the
global routes, the register lay 15 ps after the mean. So detailed routing now
runs twice: ``flow/scripts/port_reference.tcl`` picks the register on the
first, unrepaired routes, and the second run, whose routes are the same,
repairs against it. Hold repair before routing lost its 10 ps margin too, since
hold buffers put in before routing are never taken out.

Results
-------

======  ===========================================  ==========  =========  ===========  ==========
Run     Change                                       Setup SS    Hold       Port skew    Mean SS
======  ===========================================  ==========  =========  ===========  ==========
top-r2  recorded top (old RTL, padded trunk)         +5.1 ps     +3.3 ps    23.6 ps      833 ps
top-t2  new RTL, straight BUFx12 trunk, least pads   +3.0 ps     +8.4 ps    41.1 ps      846 ps
top-t4  binary trunk of BUFx16f                      -20.3 ps    +6.9 ps    9.7 ps       778 ps
top-t5  and no delay chains above cores              -8.4 ps     +5.2 ps    8.7 ps       730 ps
top-t6  hold margin 0, routed margins 30 and 25 ps   -8.9 ps     +2.8 ps    18.5 ps      735 ps
top-t7  exact extraction in the routed repair        -3.8 ps     +2.4 ps    18.9 ps      737 ps
top-t9  port reference picked on the routed layout   +2.8 ps     +0.4 ps    20.9 ps      724 ps
======  ===========================================  ==========  =========  ===========  ==========

Port skew is the largest of SS, TT and FF. In top-t9 every check of slack and
clocks passes. Between registers, setup at SS is at least +24 ps (the spine
hops had +3.0 ps in top-t2) and hold at FF at least +6.7 ps.

What still binds
----------------

The top's margins stay small on the port paths alone, where setup at SS and
hold at FF now meet on the same paths (``ingress_data[23]`` to
``u_station0.u_fork.u_buffer.head_data[23]``: +0.6 ps of hold at FF, and the
same port's slot paths +3.5 ps of setup at SS). With 270 ps of input delay in a
680 ps period and about 10% of the mean insertion delay lost to the derates at
each corner, the window between setup at SS and hold at FF is about 200 ps at
SS. A port bit feeds both a data register through one multiplexer and the slot
logic, and the repair puts its hold buffers on the port's common stem, which
delays the long paths as much as the short ones, and a hold buffer costs about
2.5 times its fast-corner delay at SS. So the aim of about 10 ps at sign-off, as
in the core, was not reached here. The flow's runs repeat exactly at a fixed
thread count, so a clean rebuild gives the same layout. What would move the
result is a port register ahead of the slot logic (one more cycle of ingress
latency, 6 against a bound of 6) or hold buffers on the short branches only.
Neither was tried.

Hold buffers on the port paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To put a figure on these two changes, ``make port-window`` timed every
register endpoint of the event inputs (``ingress_valid``, ``ingress_data``,
``egress_ready``) on the closing run's top layout (top-r3, commit 074f09b),
with that run's parasitics and the functional constraints, setup at SS and
hold at FF in a session each::

    make port-window PORT_WINDOW_SIGNOFF=<closing build>/signoff/kasai_nc \
        CORE_ROUTED_VIEWS=<closing build>/flow/neuron_core/views

    endpoints 218, with hold buffers on the worst setup path 218
    hold buffers on the worst setup path at SS: 67 to 244 ps
    SS over FF delay of a shared hold buffer: median 2.45 over 651 buffers
    least balanced margin: 3.1 ps at u_station0.u_fork.u_buffer.head_valid$_SDFF_PP0_/D
    least balanced margin with the buffers off the hold path moved: 5.7 ps at u_station0.u_fork.u_buffer.skid_data[34]$_SDFF_PP0_/D

The worst setup paths give the same slack as sign-off (+2.8 ps on
``egress_ready`` to ``u_station0.u_merge.main_data[35]``). Some rows, all in
``u_station0``, slack and buffer delay in ps:

=================================  ========  =======  =======  =========  ========  ===============================
Endpoint                           Setup SS  Hold FF  Hold     Off the    Balanced  Worst setup / hold from
                                                      buffers  hold path
=================================  ========  =======  =======  =========  ========  ===============================
``u_merge.main_data[35]``          2.8       14.7     108      28         11.3      ``egress_ready`` / same
``u_fork.u_buffer.skid_data[45]``  3.5       11.8     170      0          9.4       ``ingress_data[63]`` / same
``u_fork.u_buffer.head_data[68]``  3.7       4.0      177      74         3.9       ``ingress_data[21]`` / ``[23]``
``u_fork.u_buffer.skid_valid``     5.1       2.5      134      134        3.2       ``ingress_data[46]`` / ``[23]``
``u_fork.u_buffer.skid_data[70]``  5.9       11.6     123      123        9.9       ``ingress_data[45]`` / ``[63]``
``u_fork.u_buffer.head_valid``     8.5       0.9      134      134        3.1       ``ingress_data[46]`` / ``[23]``
=================================  ========  =======  =======  =========  ========  ===============================

Every one of the 218 worst setup paths passes hold buffers, 67 to 244 ps of
them at SS. A picosecond of such a buffer at FF costs 2.45 ps at SS, so
taking buffers out of, or adding them to, the part that an endpoint's worst
setup and hold paths share can at best bring both slacks to (setup + 2.45 x
hold) / 3.45, the balanced column. That is 3.1 ps at ``head_valid`` and 3.2 ps
at ``skid_valid``, so no such trade reaches 10 ps.

The buffers off the hold path are those that the endpoint's worst hold path
does not pass. At ``head_valid`` and ``skid_valid`` they are 134 ps, mostly the
two buffers that the repair put on the ``ingress_data[46]`` port net ahead of
its input buffer (``hold5605`` and ``hold5606``, 94 ps at SS). The worst hold
paths of these two endpoints come from ``ingress_data[23]`` through the slot
logic, with no buffer on that port's net. Moved from the port net to the
branches whose hold needs them, these buffers would give the slot-valid paths
up to 134 ps of setup, which bounds what the second change can gain at these
endpoints. Taken off every setup path and then traded as above, the buffers
off the hold path would still leave a balanced margin of only 5.7 ps, at
``u_fork.u_buffer.skid_data[34]`` (+13.8 ps of setup, +2.3 ps of hold, every
buffer shared). So hold buffers on the short branches alone do not reach
10 ps either. A port register ahead of the slot logic would leave each port
path a port net and an input buffer, about 40 ps at SS and 17 ps at FF on the
paths above. Setup allows 290 ps of data delay at SS (``egress_ready`` to
``main_data[35]``) and hold needs 97 ps at FF (``ingress_data[63]`` to
``head_data[50]``), so such a path would balance at about
(250 - 2.45 x 80) / 3.45 = 16 ps. These bounds come from the paths of the
unchanged layout, and any of the changes alters the paths themselves, so
they are estimates.

After release 1.0 the first of these, registers at station 0's event inputs
with no logic in front of them, was made without an added cycle, and the top's
margins rose to +20.5 ps of setup and +15.2 ps of hold
(``runs/top_port_paths.rst``).
