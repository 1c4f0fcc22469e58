Kasai-NC integration notes
==========================

Kasai-NC is delivered as one hardened block, ``kasai_nc``, about 230 um wide
and 970 um tall, which contains eight placed copies of ``neuron_core``. It
stands between the neighboring clusters on the east and west, and every port is
on the south edge, next to the NoC router. Signals use M1 to M7, and M8 and M9
carry only power. The ports, flit formats, function and reset rules are given
in *Kasai-NC interface*, and the design and its budgets in *Kasai-NC
specification*.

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
untouched, so the tester controls them directly.

The port budgets are derived in *Kasai-NC specification*, section Port
budgets, and the SDC view carries them by mode.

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
interface*, section Top-level ports.

The chains are stitched in the layout of each level, and their lengths will be
entered here from the stitched layout of the routed database.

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
which adds each bus's measured route and its flat slack on every segment.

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
