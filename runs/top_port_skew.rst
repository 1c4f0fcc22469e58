Port skew of the top's core clock
=================================

At the top, sign-off holds the registers on the port paths of ``clk`` (those of
``u_station0`` and ``u_rst_sync`` in the south band) within 34 ps of the mean
clock arrival over all the top's registers, at SS, TT and FF. The cores are
hardened blocks that the views give about 275 ps of insertion delay inside (SS),
so the tree drives their ``clk`` pins that much ahead of the stations. Slack and
arrivals below are sign-off's (``signoff run --only clocks,slack``) on the
routed top, from commit 946e908 onwards.

Cause
-----

The tree builder roots its tree at the middle of the strip. The clock climbs
from the port to about 530 um and then comes back down to the south band. The
far cores' pins got the clock 620 ps after the port and every register about
890 ps (SS). Where ``u_station0`` lands against the mean is left to the
builder's padding near the root. It was 44 ps late in run top-r1 and 1.5 ps
early after the reset synchronizer change. A small change of the netlist moves
it by tens of picoseconds either way.

The same insertion delay also makes the port paths miss setup. A port budget
counts from a reference register at the mean, with no common path credited, so
the 5% derates take about a tenth of the insertion delay (89 ps at SS) from
setup and hold alike. The ingress paths into ``u_station0`` then fail setup at
SS, or fail hold and get so many hold buffers that setup fails again. The worst
of them ends on a clock gate's enable, whose clock is one or two buffers ahead
of its registers. In the rebuild of commit 946e908, port skew passed (16.0 ps)
but setup missed by 26.6 ps on 89 endpoints.

Mean clock arrival of each group of registers (ps, midway between early and
late; cores at their ``clk`` pin):

============  =========  =========  =========  =========  =========
Group         stock SS   stock FF   trunk SS   trunk TT   trunk FF
============  =========  =========  =========  =========  =========
u_core0 pin   629.8      391.1      584.7      443.9      360.7
u_core6 pin   621.5      375.8      563.6      444.3      373.7
u_rst_sync    875.3      536.2      815.4      616.5      498.3
u_station0    889.6      545.3      829.1      626.9      507.0
u_station1    890.9      534.5      840.6      631.6      508.8
u_station2    890.3      529.0      823.5      626.3      510.8
u_station3    893.8      534.0      837.3      645.6      533.0
all           891.1      535.7      832.6      632.5      514.8
============  =========  =========  =========  =========  =========

Fix
---

A hook after the tree (``spine_trunk.tcl``, run before the shared
``tree_repair.tcl``) keeps the builder's subtrees and replaces its trunk. The
walk goes down from the port to the first buffers whose nets reach a single
pair band, and on through buffers that only drive far-off buffers, so that each
subtree root stands near its sinks (11 roots, 24 buffers of the old trunk
removed). A trunk of BUFx12 goes up the middle of the spine, 95 um between
stages (``CTS_BUF_DISTANCE``). Each root is then delayed with BUFx4 pads until
it arrives as it did in the builder's tree, less one common shift. The builder's
balance of stations against the cores' insertion delay therefore stands.

Wires are as slow at FF as at SS and cells are not. A first version fed band 0
from the bottom of the trunk, through pads alone. ``u_station0`` then came 27 ps
before the mean at FF but on it at SS, and port skew failed at FF (36.3 ps).
Band 0 now hangs on a return line that leaves the trunk at 296 um, half the mean
register height. Its clock then passes about as much wire as the mean register,
and it tracks the mean at every corner. Its roots also take
``TRUNK_STATION_LAG`` (12 ps) so that ``u_station0`` comes after the mean at
SS. Placement estimates miss the routed figure by up to 20 ps here, so after
routing it came 3.5 ps before the mean.

Results
-------

=======================  ================================  ================================
Figure (func)            stock tree (skew_0)               trunk and return (skew_5)
=======================  ================================  ================================
port skew clk SS/TT/FF   16.0 / 9.1 / 12.3 ps              17.3 / 16.1 / 16.6 ps
mean arrival SS/TT/FF    891 / 666 / 536 ps                833 / 633 / 515 ps
setup SS                 -26.6 ps, 89 ends, TNS -854 ps    -20.5 ps, 4 ends, TNS -32 ps
setup TT / FF            +90.6 / +157.3 ps                 +84.6 / +143.7 ps
hold SS / TT / FF        +26.4 / +8.9 / +0.2 ps            +14.9 / +9.6 / +6.0 ps
register spread SS       33.1 ps                           44.6 ps
=======================  ================================  ================================

Sign-off's lines for skew_5::

    pass port_skew/func/SS/clk 0.017302 ns (at most 0.034), u_rst_sync/stage4_q$_DFF_P_/CLK at 0.8152, mean 0.8325
    pass port_skew/func/FF/clk 0.016611 ns (at most 0.034), u_rst_sync/stage4_q$_DFF_P_/CLK at 0.4982, mean 0.5148
    fail setup/func/SS -0.020534 ns (at least 0), ingress_data[23] to u_station0.u_fork.u_buffer.u_head_gate.u_icg/ENA; 4 of 3735 endpoints miss

The four misses at SS are ``ingress_data[23]`` to the head gate's enable
(-20.5 ps), ``u_rst_sync/stage4_q`` to two registers of ``u_station1``
(-6.5 and -4.2 ps) and a spine hop from ``u_station3`` to ``u_station2``
(-0.4 ps). The clocks check fails only on its item for the pending list, whose
row for port skew no longer applies. Two rebuilds of the same commit gave the
same DEF.

Other settings
--------------

* Trunk stages 140 um apart gave 25 ps less insertion in the estimates. After
  routing, the far stations came up to 17 ps late at SS, ``u_station0`` 27 ps
  early, and port skew failed at every corner (41 to 65 ps).
* One pad before the head gate's clock pin, with a lag of 6 ps, left two misses
  at SS (-14.1 ps at the skid gate's enable), and port skew at SS passed the
  limit by 0.1 ps. The padded group lay 18 ps after the mean and the ungated
  registers 34 ps before it. With both gates padded and a lag of 12 ps, setup
  missed on 16 endpoints (-27.6 ps) and port skew failed at every corner.
  Neither was kept.

Closing the ingress paths
-------------------------

Three later changes closed the top's setup on the final layouts.

* The builder's ring clock tree had joined two buffers 634 um apart with one
  wire (1.0 ns of slew, ``electrical`` failed). The trunk script now puts
  repeaters on every ring clock wire longer than the tree's buffer distance
  (27 of them).
* The station lag went from 12 to 30 and then 20 ps. At 12 ps ``u_station0``
  landed 15 ps before the mean and the gates' enables missed; at 30 ps it
  landed 28 ps after it, and the ingress data paths took up to six hold
  buffers, which then missed setup at SS by 11.2 ps.
* The gates on those paths were DC variants of the kit's clock gate, with
  about 60 ps of enable setup at SS against about 37 ps for the other gates of
  their drive. The top's repairs may no longer choose them, and its routed
  repair may trade more area for setup, since the top has more than ten times
  its cells' area free.

=====================  =============  ==================  ===================
Run                    Setup SS, ps   Hold, ps            Port skew clk SS
=====================  =============  ==================  ===================
kasai_nc.check5        -10.0          (passes)            14.7 ps
kasai_nc.check6        -11.2          +7.5                27.6 ps
kasai_nc.check7        +2.4           +6.1                18.1 ps
kasai_nc.check8        -18.1          +7.8                18.0 ps
kasai_nc.check9        +5.1           +3.3                23.6 ps
=====================  =============  ==================  ===================

check8 is the new power grid of ``runs/top_ir.rst`` with the DC gates still
allowed, and check9 the same layout without them, which is the layout of the
recorded whole run.

The remaining points below were written before these changes.

Open
----

Setup at SS still misses by 20.5 ps. The clock gates' enables from the ingress
ports cannot meet the budget while their clock runs one or two buffers ahead of
their registers and the insertion delay stays near 830 ps. The reset path from
``u_rst_sync`` to ``u_station1`` moves with each rebuild (from +94 ps to -6.5 ps
between runs). Only ``clocks`` and ``slack`` were run. Electrical limits,
routing, DRC and LVS of the new layout, and the shift mode's figures beyond
slack, are unchecked.
