Kasai-NC interface
==================

This document gives everything that can be seen at the ports of the two
levels, ``kasai_nc`` (the cluster) and ``neuron_core`` (the partition placed
eight times), and at the registers and memories reached over the register
ring. A testbench can be written from it alone. Sizes and timing are derived
in the specification.

Clocks
------

=============  ==========================  ==========  ===========
Clock          Port                        func        shift
=============  ==========================  ==========  ===========
core clock     ``clk``                     0.68 ns     10 ns
ring clock     ``ring_clk``                10 ns       10 ns
=============  ==========================  ==========  ===========

The two clocks are asynchronous to each other. Every port below except the
resets is sampled or launched on the rising edge of the clock named for it.
``ring_clk`` may stop while no packet is on the ring, and ``clk`` while, in
addition, no flit, sweep, clear or ring access is in the cluster.

Top-level ports
---------------

All ports of ``kasai_nc`` are on the south edge.

======================  =====  ======  ============  ==========================================
Port                    Dir    Width   Clock         Use
======================  =====  ======  ============  ==========================================
``clk``                 in     1                     core clock
``ring_clk``            in     1                     ring clock
``rst_n``               in     1       async         reset of every core-clock register, low
``ring_rst_n``          in     1       async         reset of every ring-clock register, low
``ingress_valid``       in     1       ``clk``       an ingress flit is offered
``ingress_ready``       out    1       ``clk``       the cluster takes the flit at this edge
``ingress_data``        in     64      ``clk``       ingress flit
``egress_valid``        out    1       ``clk``       an egress flit is offered
``egress_ready``        in     1       ``clk``       the router takes the flit at this edge
``egress_data``         out    64      ``clk``       egress flit
``ring_in_data``        in     8       ``ring_clk``  ring byte from the ring master
``ring_in_frame``       in     1       ``ring_clk``  high for every byte of a packet
``ring_out_data``       out    8       ``ring_clk``  ring byte back to the ring master
``ring_out_frame``      out    1       ``ring_clk``  high for every byte of a packet
``scan_en``             in     1       both          scan shift enable
``test_mode``           in     1       static        high in every test mode
``scan_in``             in     18      see below     scan chain inputs
``scan_out``            out    18      see below     scan chain outputs
======================  =====  ======  ============  ==========================================

A transfer on ingress or egress happens at a rising edge of ``clk`` at which
valid and ready are both high. Valid must not depend on ready, and the data
must stay unchanged while valid is high and ready is low. ``ingress_valid``
may fall without a transfer. ``egress_valid`` stays high until its flit is
taken, unless ``rst_n`` resets the cluster first.

Scan chains at the top: chain 2k is the core-clock chain of ``u_core``\ k and
chain 2k+1 its ring-clock chain (k = 0 to 7), chain 16 holds the top's own
core-clock registers and chain 17 its ring-clock registers. No chain mixes
the two clock domains. The synchronizers (reset and signal) are on no chain.

Core ports
----------

All ports of ``neuron_core`` are on its spine side. ``u_core(2k)`` is placed
as drawn and ``u_core(2k+1)`` mirrored, so the same edge faces the spine.

======================  =====  ======  ============  ==========================================
Port                    Dir    Width   Clock         Use
======================  =====  ======  ============  ==========================================
``clk``                 in     1                     core clock
``ring_clk``            in     1                     ring clock
``rst_n``               in     1       async         core-clock reset, low
``ring_rst_n``          in     1       async         ring-clock reset, low
``event_in_valid``      in     1       ``clk``       an input flit is offered
``event_in_ready``      out    1       ``clk``       the core takes the flit at this edge
``event_in_data``       in     64      ``clk``       input flit (ingress format)
``event_out_valid``     out    1       ``clk``       an output flit is offered
``event_out_ready``     in     1       ``clk``       the station takes the flit at this edge
``event_out_data``      out    64      ``clk``       output flit (egress format)
``ring_in_data``        in     8       ``ring_clk``  ring byte from the previous node
``ring_in_frame``       in     1       ``ring_clk``  packet frame from the previous node
``ring_out_data``       out    8       ``ring_clk``  ring byte to the next node
``ring_out_frame``      out    1       ``ring_clk``  packet frame to the next node
``scan_en``             in     1       both          scan shift enable
``test_mode``           in     1       static        high in every test mode
``scan_in``             in     2       see below     chain 0 core clock, chain 1 ring clock
``scan_out``            out    2       see below     chain 0 core clock, chain 1 ring clock
======================  =====  ======  ============  ==========================================

Every core input other than the clocks, resets, ``scan_en`` and
``test_mode`` is captured by a register at the pin, and every core output
comes from a register at the pin, so the core's port budgets are those of a
single register stage. The core has no identity pins: the station adds the
source core to every egress slot, and the ring addresses a core by its
position.

Ingress flit
------------

An ingress flit carries up to two spikes (slots), or an end of timestep.

========  ==========  =====================================================
Bits      Field       Meaning
========  ==========  =====================================================
63        kind        0: spikes, 1: end of timestep
62:54     reserved    driven 0 and ignored, see below
53:27     slot 1      second spike, same layout as slot 0
26:0      slot 0      first spike
========  ==========  =====================================================

============  ==========  =====================================================
Slot bits     Field       Meaning
============  ==========  =====================================================
26            valid       the slot holds a spike
25:18         mask        bit k set: the spike is meant for ``u_core``\ k
17:8          axon        input axon, 0 to 1,023
7:0           delta       signed INT8 graded spike value
============  ==========  =====================================================

Bits 62:54 are reserved because two slots and the kind take only 55 of the
64 bits. The spine carries them unchanged and the cores ignore them.

An end-of-timestep flit uses slot 0 alone: its valid bit is set and its mask
names the cores that end their timestep. Its axon and delta are ignored, and
the spine clears slot 1 of such a flit, whatever it holds. An end-of-timestep
flit whose slot 0 is invalid or has an empty mask is taken and dropped at the
ingress port. A core takes every flit of kind 1 as an end of timestep,
whatever its slots hold.

Delivery rules of the spine:

* Each copy that the spine delivers to a core keeps a slot valid only if that
  core's mask bit is set in the slot. A copy with no valid slot is not
  delivered, so a core never sees an empty spike flit.
* A spike flit with no valid slot, or whose valid slots have an empty mask,
  is taken at the ingress port and dropped. Like an end flit that is
  dropped, it holds an entry of the port's two-entry buffer for at least one
  cycle, so while the spine is stalled it counts against ``ingress_ready``
  as any other flit does.
* The core ignores the mask field. A core never takes a spike from a slot
  whose valid bit is clear.
* Flits meant for one core reach it in the order in which they entered the
  ingress port. An end of timestep therefore follows every earlier spike to
  that core. There is no order between flits that go to different cores.

Egress flit
-----------

An egress flit carries up to two output events of one core, or that core's end
of timestep.

========  ==========  =====================================================
Bits      Field       Meaning
========  ==========  =====================================================
63        kind        0: events, 1: end of timestep
62:44     reserved    driven 0, see below
43:22     slot 1      second event, same layout as slot 0
21:0      slot 0      first event
========  ==========  =====================================================

============  ==========  =====================================================
Slot bits     Field       Meaning
============  ==========  =====================================================
21            valid       the slot holds an event
20:18         core        source core, 0 to 7 (the core drives 0, the station
                          fills it in)
17:8          neuron      neuron index in the source core, 0 to 1,023
7:0           delta       signed INT8 change of the neuron's output
============  ==========  =====================================================

Bits 62:44 are reserved because two slots and the kind take only 45 bits.
Every bit of an invalid slot is 0.

Rules for the output of one core:

* The events of one sweep leave in increasing neuron order, slot 0 before
  slot 1. Slot 0 of an event flit is always valid. Whether a flit carries one
  or two events is up to the core, so a testbench compares the sequence of
  events and not the packing.
* The events of each aligned group of four neurons (one value of ``n[9:2]``)
  go into at most two flits, so a sweep sends at most 512 event flits.
* After the last event of a sweep the core sends one end-of-timestep flit:
  kind 1, slot 0 valid with its neuron and delta zero, slot 1 invalid. The
  station fills in the core field of slot 0, so the router sees which core
  has finished.
* Flits of one core keep their order through the spine. Flits of different
  cores are interleaved by the egress merge.

Function of a core
------------------

Each core holds 1,024 neurons with a 32-bit pre-activation each, and the
memories below. For every valid slot of a spike flit (slot 0 first), with axon
``a`` and delta ``x``, the core reads the row entry of ``a`` and applies
every synapse of the row:

.. code-block:: text

    entry  = lookup[a]
    target = entry.base * 8
    for i in 0 .. entry.length - 1:
        word    = synapse[(entry.first + i / 8) mod 1024]
        syn     = word.synapse[i mod 8]
        target  = (target + syn.target_delta) mod 1024
        pre[target] = (pre[target] + (sext(x * syn.weight) << entry.exponent)) mod 2^32

The product is the 16-bit signed product of two INT8 values, sign-extended
to 32 bits before the shift. Addition wraps at 32 bits, so the order of
updates never changes the result.

At an end-of-timestep flit, once every earlier spike has been applied, the
core sweeps its neurons in increasing order:

.. code-block:: text

    for n in 0 .. 1023:
        r    = max(pre[n], 0)
        q    = min(r >> SHIFT, 127)
        diff = q - last_sent[n]               (signed, no overflow)
        if |diff| > THRESHOLD:
            d = clamp(diff, -128, 127)
            emit (n, d)
            last_sent[n] = last_sent[n] + d

The sweep leaves the pre-activations unchanged; they persist across
timesteps. THRESHOLD is unsigned, so a THRESHOLD of 0 emits every change.

Memories of a core
------------------

============  ==============  =========  ==========================================
Memory        Words x bits    Macros     Layout
============  ==============  =========  ==========================================
lookup        512 x 64        2          axon ``a`` in word ``a[9:1]``, bits
                                         31:0 for even ``a``, 63:32 for odd
synapse       1,024 x 128     4          word address bits 9:8 select the macro
pre-act.      1,024 x 32      8 banks    neuron ``n`` in bank ``n[2:0]``, word
                                         ``n[9:4]``, half ``n[3]``
last sent     128 x 64        1          neuron ``n`` in word ``n[9:3]``, byte
                                         ``n[2:0]``, signed INT8
============  ==============  =========  ==========================================

A row-lookup entry is 32 bits:

========  ==============  ===============================================
Bits      Field           Meaning
========  ==============  ===============================================
31:25     base            target base, in units of 8 neurons
24:21     exponent        left shift of the product, 0 to 15
20:10     length          synapses in the row, 0 to 1,024
9:0       first           first synapse word of the row
========  ==============  ===============================================

A length above 1,024 is taken as 1,024. A row starts at synapse 0 of its first
word, and a row of ``L`` synapses uses ``ceil(L/8)`` words, wrapping from word
1,023 to word 0. Synapse ``i`` of a word is bits ``16i+15:16i``: bits 7:0 are
the signed INT8 weight and bits 15:8 the unsigned target delta.

Rows whose targets step by one from a base that is a multiple of 8 (first
target delta 0, the rest 1) put the eight synapses of each word in eight
different banks. Such a row is conflict-free and is applied at eight updates
a cycle.

Register ring
-------------

The ring is one byte wide with a frame bit, clocked by ``ring_clk``. It runs
from ``ring_in_data`` through the ring head in the south band, then through
``u_core0``, ``u_core1`` and so on to ``u_core7``, and back through the ring
head to ``ring_out_data``. ``u_core``\ k is at position k. Each core passes
every byte on two ``ring_clk`` cycles later (a register at its input pins and
one at its output pins), and the ring head adds one cycle on the way in and
one on the way out, so a byte leaves ``ring_out_data`` 18 cycles after it
entered ``ring_in_data``.

A packet is 33 bytes with the frame high on each. Packets must be separated
by at least one cycle with the frame low. Bytes that arrive with the frame low
are passed on unchanged and otherwise ignored.

======  ===================  ==================================================
Byte    Field                Meaning
======  ===================  ==================================================
0       route                bit 7: broadcast; bits 6:0: hop count
1       command              0x01 read, 0x02 write, 0x03 clear
2       address high         bits 7:4 target, bits 3:0 offset bits 11:8
3       address low          offset bits 7:0
4-9     gap                  passed unchanged
10-25   data                 data bytes 0 to 15, byte 0 holds bits 7:0
26-31   gap                  passed unchanged
32      status               the host sends 0; see below
======  ===================  ==================================================

A core is addressed when the broadcast bit is clear and the hop count is 0 as
the packet reaches it. Each core passes a non-broadcast route byte on with the
hop count decremented modulo 128, so hop count k addresses ``u_core``\ k, and a
packet comes back with its hop count lowered by 8. With the broadcast bit set
every core acts on the packet, and the route byte passes unchanged.

Targets and offsets:

=======  ===============  ========  =============  ==========================
Target   Memory           Offsets   Data bytes     Access
=======  ===============  ========  =============  ==========================
0        lookup           0-511     0-7            read, write
1        synapse          0-1,023   0-15           read, write
2        pre-activation   0-1,023   0-3            read, write (one neuron)
3        last sent        0-127     0-7            read, write
4        registers        0-2       0              see the register table
=======  ===============  ========  =============  ==========================

Registers (target 4):

======  =============  =====  ===========  ====================================
Offset  Name           Bits   Reset        Meaning
======  =============  =====  ===========  ====================================
0       THRESHOLD      7:0    0            emit when the change exceeds this
1       SHIFT          4:0    0            right shift of the requantization
2       STATUS         2:0    0            read only: bit 0 sweep running,
                                           bit 1 a spike between row lookup
                                           and bank write, or a clear writing
                                           the banks, bit 2 clear running
======  =============  =====  ===========  ====================================

A read replaces the data bytes with the value read, bytes beyond the width
with 0. A read that is not done passes the data bytes on unchanged. A write
takes the data bytes as they pass the addressed core, and passes them on
unchanged. Clear ignores the address and the data, and sets every
pre-activation and every last-sent value of the core to 0, taking 131
core-clock cycles from the first edge that sees its request. The lookup and
synapse memories and the registers keep their contents. STATUS reads 0x06
from the fourth to the 68th of those cycles, while the clear writes the banks,
and 0x04 for the rest of them. During a sweep, also one held by egress, it
reads 0x01.

A ring access is taken as done once the ring node has seen the core's answer.
A core reset after that leaves the status at done, and a read still returns
the value it read. A reset before that returns bit 2 alone, and a write handed
to the core before the reset may or may not have taken effect. A packet
addressed to a core returns exactly one of bits 0 to 3 from that core. A clear
is answered done when it starts, and the core returns busy to accesses until
it ends. Reads of THRESHOLD, SHIFT and STATUS are served while the datapath is
busy; every other access then returns busy. An error (bit 3) is reported
whether or not the core is in reset or busy.

Each access fits in the gaps of its packet when the ``ring_clk`` period is at
least three times the ``clk`` period, as it is in ``func``. At a smaller ratio
an access can miss its packet: the status then says busy, a write or a clear
may still take effect, and the core finishes the access before it takes the
next one.
The ring is not used in ``shift`` mode.

Status byte, each bit ORed in by every core that acts on the packet:

======  =============  ===========================================================
Bit     Name           Meaning
======  =============  ===========================================================
0       done           the access was carried out
1       busy           the core's datapath was active, or the access missed its
                       packet; nothing was done, except that a write or a clear
                       that missed its packet may still take effect
2       reset          the core clock domain was in reset; nothing was done
3       error          unknown command or target, offset out of range, a write to
                       STATUS, or a broadcast read; nothing was done
7:4     reserved       0
======  =============  ===========================================================

Where requests meet
-------------------

==================================================  =========================================
Case                                                Outcome
==================================================  =========================================
Updates to one neuron in consecutive cycles,        Every update is applied exactly once; a
from one row or from several spikes                 read that meets an earlier update between
                                                    its read and its write takes the newer sum
                                                    by forwarding. The order is free, because
                                                    addition wraps.
Several lanes want one bank in one cycle            The bank takes one request a cycle,
                                                    round-robin; the others wait in their lane
                                                    queues. Only throughput changes.
Both slots of one flit for one core                 Slot 0 is applied, then slot 1. Their
                                                    updates may interleave; the result is the
                                                    same.
End of timestep behind spikes in flight             The end flit waits at the head of the
                                                    core's event FIFO until every earlier
                                                    spike is written: nothing in row
                                                    lookup (LK0 to LK2), a looked-up row not
                                                    yet fetched, synapse fetch, target sums,
                                                    multiply, the lane queues with their spare
                                                    entry, the crossbar or the bank pipeline.
                                                    Only then does the sweep start. Spikes
                                                    behind the end flit (in the FIFO or the
                                                    input register) wait until the core's end
                                                    flit has been written into its output
                                                    FIFO.
Ring access while the datapath works                The datapath wins. An access that reaches
                                                    the core while any spike is between row
                                                    lookup and bank write, or while a sweep or
                                                    a clear runs, returns busy and does
                                                    nothing, except reads of THRESHOLD,
                                                    SHIFT and STATUS, which are served. An
                                                    access that finds the core idle holds
                                                    new spikes and the sweep start for the
                                                    few cycles that it takes.
Ring write to a neuron or memory word also          Cannot happen: see the previous row.
written by the datapath
Two packets addressed to one core, back to back     The second is served after the first has
                                                    finished; the gaps in the packet give the
                                                    core time for both.
==================================================  =========================================

Resets
------

Both clocks must run while a reset is low. Each reset is asserted
asynchronously and is synchronized in every clock domain of every level. Two stages release it, two more stages assert and
release it on the domain's clock, and that last stage alone resets registers,
gates the clock gates open and holds the ready signals low. A domain is *in
reset* while that last stage is low. With ``test_mode`` high the synchronizers
are bypassed and the reset port drives that signal directly. With
``test_mode`` high and ``scan_en`` low the cluster otherwise works as in
``func``.

``rst_n`` alone resets every core-clock register of the top and of each core:
every flit in the spine and in the cores is discarded, the event and output
FIFOs are emptied, a sweep or a clear stops (a stopped clear leaves each
pre-activation and last-sent value either 0 or as it was), and THRESHOLD and
SHIFT return to 0. Memories keep their contents. ``ingress_ready``,
``egress_valid`` and each core's ``event_in_ready`` and ``event_out_valid``
are low while their domain is in reset. The ring domain keeps running: a packet that addresses a core in
reset passes with status bit 2 set, and a write that was already handed to the
core before the reset may or may not take effect.

``ring_rst_n`` alone resets every ring-clock register: packets on the ring are
discarded, ``ring_out_frame`` is low and ``ring_in`` bytes are ignored while
the ring domain is in reset. The core clock domain keeps running, and an
access already handed to it completes there with its result dropped. A packet
that reaches the core while that earlier access is still open (a clear takes
longer than the minimum ring reset) returns busy and does nothing, except
reads of THRESHOLD, SHIFT and STATUS, which are served.

In the top, each station passes the core-clock reset up through a register
of its own, and ``u_station1`` to ``u_station3`` register it once more for
their own logic, so station k (k of 1 to 3) enters and leaves reset k + 1
cycles after ``u_station0``, whose registers drive the ports. These stages
keep the reset path to each station within one clock period; ``test_mode``
does not bypass them.

Minimum lengths, low time at the port:

==============  ===========================  ==================================
Reset           Minimum                      Reason
==============  ===========================  ==================================
``rst_n``       4 ``ring_clk`` periods       every ring node must see its core
                (40 ns, 59 ``clk`` periods   in reset through its two-stage
                in ``func``)
                                             synchronizer before the core leaves
                                             reset
``ring_rst_n``  4 ``ring_clk`` periods       the four synchronizer stages of the
                and 16 ``clk`` periods,      ring domain, and the core must see
                whichever is longer          the ring node's request fall and end
                                             an access that it had started (at
                                             most about 10 ``clk`` cycles, a
                                             clear aside) before a new packet
                                             can change the request's fields
==============  ===========================  ==================================

In ``func`` the ring clock's 4 periods (40 ns) are the longer. A ring clock
faster than 4 ``clk`` periods (2.72 ns) needs ``ring_rst_n`` held for 16
``clk`` periods (10.88 ns). A shorter ring reset can let an access that the
core has not yet started take the next packet's offset or data, or hand the
earlier access's answer to the next packet, as the core bench's
``ring_reset_open`` run showed at ring periods of 0.1 and 0.05 ns.

A reset of either length or longer, asserted in any cycle, alone or with the
other, leaves every port idle and every register defined. A transfer that
completes at an edge before its domain is in reset, which includes up to three
``clk`` edges after ``rst_n`` falls, is discarded with the rest. Ready outputs
rise on the fourth edge of their clock after the reset rises (the fifth, where
the rise misses the first stage's recovery time), and a transfer offered in
that first cycle is taken. The ring has no ready. The first packet after
``ring_rst_n`` rises may start with its route byte sampled on the sixth
``ring_clk`` edge after the rise, or later, because the ring head and the
cores can release the reset one edge apart.

Integration contract
--------------------

The cluster holds its ingress while a sweep waits on egress, so egress must
never wait on ingress. An end of timestep can make each core named in its
mask emit 512 event flits and its end flit, 4,104 flits when all eight are
named. The router must either carry egress in a traffic class that never
waits on the cluster's ingress, or hold 513 flits of buffering for each core
named in an end of timestep that it has sent, until every core named in it
has returned its end flit (4,104 flits when all eight are named), and send no
further end of timestep while that buffering is not free. Because a core's
FIFO can hold an end, a spike and another end, a router that offers only 4,096
flits, or buffering for one timestep while sending the next end, can
deadlock.
