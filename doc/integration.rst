Kasai-NC integration notes
==========================

Kasai-NC is delivered as one hardened block, ``kasai_nc``, 230 um wide and
about 1,100 um tall, which contains eight placed copies of ``neuron_core``. It
stands between the neighboring clusters on the east and west, and every port is
on the south edge, next to the NoC router. Signals use M1 to M7, and M8 and M9
carry only power. The ports, flit formats, function and reset rules are
given in *Kasai-NC interface*, and the design and its budgets in *Kasai-NC
specification*.

The height follows from the core's outline of 100 x 263 um. The top's layout
has so far run only on a stand-in core view, which gave a die of
230.904 x 997.110 um, so the final outline will be set by the top's run on the
real core views.

The 192 pins are on M5 along the south edge, in this order from west to east:
ring and scan inputs, ingress, clocks, resets and test, egress, and scan
outputs. The supply pins are the M9 straps, 1.6 um wide at a pitch of 5.2 um,
and the chip's bumps feed them from above.

Integration contract
--------------------

The cluster holds its ingress while a sweep waits on egress, so the router
must never make egress wait on the cluster's ingress. The buffering or traffic
class that this takes, and the case that deadlocks without it, are given in
*Kasai-NC interface*, section Integration contract. It matters most when the
cluster's outputs are routed back into the same cluster.

Clocks and resets
-----------------

``clk`` and ``ring_clk`` enter on the south edge and are asynchronous to each
other. Their periods in the ``func`` and ``shift`` modes are listed in
*Kasai-NC interface*, section Clocks. The block builds its own clock trees
from these two pins.

``rst_n`` and ``ring_rst_n`` are active low and may be asserted at any time.
Both are synchronized inside the block in every clock domain of both levels,
so the chip needs no synchronizer of its own. Registers reset on clock edges,
so both clocks must run while a reset is low. The minimum lengths, and what
the ports do during and after each reset, are in *Kasai-NC interface*,
section Resets. ``test_mode`` passes both resets through the synchronizers
untouched, so the tester controls them directly, except at three stations of
the spine (see Scan chains).

The port budgets are derived in *Kasai-NC specification*, section Port
budgets, and the SDC view carries them by mode.

The register ring works wherever ``ring_clk`` is at least three times slower
than ``clk``. At a faster ring clock a ring access can miss its deadline and
return busy, and a write may still take effect.

Scan chains
-----------

=============  =====  =====  ======================================================
Port           Dir    Width  Use
=============  =====  =====  ======================================================
``scan_en``    in     1      shift enable of every chain, also opens the clock gates
``test_mode``  in     1      high in every test mode, static
``scan_in``    in     18     chain inputs
``scan_out``   out    18     chain outputs
=============  =====  =====  ======================================================

Each chain holds the registers of one clock domain and shifts on that clock.
Which chain belongs to which core and domain is given in *Kasai-NC
interface*, section Top-level ports. The chains are stitched in the layout of
each level. The lengths below come from the first placement of the core and
from the top's stand-in run, and the top's chains will be confirmed on the
real core views.

=============  ================================  =======  ======================================
Chains         Registers                         Flops    Run
=============  ================================  =======  ======================================
2k             core clock of ``u_core``\ k       9,034    first placement of the core
2k + 1         ring clock of ``u_core``\ k       205      first placement of the core
16             core clock of the top             1,660    top's stand-in run, to be confirmed
17             ring clock of the top             18       top's stand-in run, to be confirmed
=============  ================================  =======  ======================================

Here k runs from 0 to 7. The longest chain sets the shift time, 9,034 cycles or
about 90 us at 100 MHz. The synchronizers are on no chain, 14 flops in each
core and 8 at the top.

The registers that carry the core-clock reset up the spine, one at each of
``u_station1`` to ``u_station3``, are ordinary flops on chain 16, and
``test_mode`` does not bypass them. With ``test_mode`` high, the reset of
those three stations therefore comes from the values shifted into these flops,
and not from ``rst_n`` directly as it does everywhere else.

Hand-off views
--------------

The Makefile builds the following views from each level's routed database. They
are built from a checkout of the repository and are not kept in it.

============  ===========================  ==================================================
View          Level                        Content
============  ===========================  ==================================================
GDS           ``neuron_core``,             the layout, with the eight core layouts merged
              ``kasai_nc``                 into the top's
LEF           ``neuron_core``,             the abstract: outline, pins, routing obstructions
              ``kasai_nc``                 and the supply pins
Liberty       ``neuron_core``,             the timing of the ports, for each mode and corner
              ``kasai_nc``                 of sign-off
netlist       ``neuron_core``,             the routed gate-level Verilog, with the scan
              ``kasai_nc``                 chains stitched
SPEF          ``neuron_core``,             the parasitics extracted from the routed database
              ``kasai_nc``
SDC           ``neuron_core``,             the constraints, one file for each of ``func``
              ``kasai_nc``                 and ``shift``
============  ===========================  ==================================================

Bus plan
--------

The bus plan below is the planned one. It will follow the routed database,
which adds each bus's measured route and its flat slack on every segment. On
the top's stand-in run the station hops were placed at 344, 254 and 235 um,
and nets longer than 50 um after global placement were assigned to M6 and M7.

=====================  ===========================  ===============  ========  ======================================
Bus                    Width                        Stations         Layer     Route
=====================  ===========================  ===============  ========  ======================================
ingress                64 data, valid, ready        ``u_station0``   M7        up the spine channel and over the
                                                    to                         cores' spine-side edges
                                                    ``u_station3``
egress                 64 data, valid, ready,       ``u_station3``   M7        down the spine channel and over the
                       4-bit waiting count          to                         cores' spine-side edges
                                                    ``u_station0``
station to core        64 data, valid, ready        one each         M6        from the station across the spine
                       each way                                                to the core's pins
ring                   8 data and frame             ring head,       set at    across the spine inside each pair,
                                                    no stations      routing   up the spine between pairs, and from
                                                                               ``u_core7`` back to the ring head
resets, test, scan     ``rst_n``, ``ring_rst_n``,   none             set at    from the south band up the spine to
                       ``scan_en``, ``test_mode``,                   routing   each core's pins
                       four scan wires a core
=====================  ===========================  ===============  ========  ======================================
