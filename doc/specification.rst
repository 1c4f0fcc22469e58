Kasai-NC specification
======================

Kasai-NC is one neuron-core cluster of the neuromorphic inference processor,
and the chip carries 16 of them. The cluster holds eight copies of one
hardened partition, ``neuron_core``, standing in four mirrored pairs on either
side of a vertical event spine. The top level, ``kasai_nc``, holds the spine.
Spikes arrive from the NoC router on the south edge, climb the spine through
one station per pair and are delivered to the cores whose mask bits are set.
Each core adds the weighted spikes into the pre-activations of its 1,024
sigma-delta neurons, and at the end of a timestep it sweeps the neurons and
sends the changes of their outputs. These output events come back down the
spine, are merged at each station and leave on the south edge. A byte-wide
register ring at 100 MHz, daisy-chained through the eight cores, loads the
memories and thresholds.

The kit is ASAP7 and the core clock is 680 ps at SS, 0.63 V and 100 C. As
synthesized, the cluster has 273,980 cells (eight cores of 33,372 and a top of
7,004) and 120 SRAM macros, and as placed and routed it has 346,966 cells. What is seen at the ports
and registers (flit formats, the function of a core, memory layouts, ring
packets, registers, resets and the integration contract) is given in
*Kasai-NC interface*. This document explains how the design does it and
derives its main sizes and margins.

It describes release 1.0, commit 663d824, whose design files are those
of commit 074f09b, signed off in the closing run (*Kasai-NC release 1.0*).

Neuron core
-----------

A spike carries an axon (10 bits) and a signed INT8 delta. The core looks the
axon's row up, streams the row's synapse words, multiplies each weight by the
delta and adds the products into the 32-bit pre-activations of the target
neurons. Pre-activations persist from one timestep to the next, which is the
sigma part of the neuron. At the end of a timestep the core sweeps all neurons,
and for each neuron whose requantized activation differs from the last value
it sent by more than THRESHOLD it sends the difference and remembers the new
value, which is the delta part.

The pipeline below is built for ``LANES = 8``. Each named stage takes one
cycle, and the synapse macro's read takes one more between FA and FD.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Stage
     - Unit
     - Work
   * - IN
     - event input
     - input register at the pins, then an event FIFO of eight entries, one
       for each spike slot or end flit
   * - LK0, LK1, LK2
     - row lookup
     - read the lookup macro, register its output, select the axon's entry
       and register it
   * - row queue
     - row lookup
     - decode the entry into a row of words and write it into a queue of six
       rows
   * - FA, FD, word
     - synapse fetch
     - issue one synapse-word read a cycle, take the registered output of the
       macros (with a skid entry), register the 128-bit word of the selected
       macro
   * - TS
     - target sums
     - the eight prefix sums of the word's target deltas, each as a
       carry-save sum, their total, and radix-4 Booth digits of the delta
   * - TG
     - target decode
     - add the running base to the prefix sums, and form the eight products
       of weight and delta in carry-save form
   * - MU0
     - multiply lanes
     - final add of each product to 16 bits
   * - MU1
     - multiply lanes
     - sign extension to 32 bits and shift by the row's exponent, then the
       word is offered to the scatter-add
   * - LQ
     - lane queues
     - a queue of four entries for each lane, plus one spare entry
   * - XB
     - crossbar
     - each bank grants one request a cycle, round-robin over the lanes,
       straight into its BK0 register
   * - BK0 to BK3
     - scatter-add
     - read the bank, register the word, add with forwarding, write the half
       word back
   * - sweep
     - sweep
     - issue a group of eight neurons, read them and their last-sent word,
       ReLU and requantize, compare and write back, emit
   * - OUT
     - event output
     - output FIFO of 16 flits, then the output register at the pins

Event input
~~~~~~~~~~~

The flit at the pins is captured in the input register and written into the
event FIFO in the next cycle, one entry for each valid spike slot (slot 0
first) and one entry for an end flit. A flit whose kind is 1 is taken as an
end flit whatever the valid bit of its slot 0 says, because the spine never
delivers an end flit with slot 0 invalid.

``event_in_ready`` comes from a register, so it must allow for a two-spike
flit taken in this cycle and another in the next. It is set when the FIFO
count after this edge, plus 2 if ready is already high, is at most 6. No pin
signal feeds it. The register resets high, and the output is ANDed with the
synchronized reset, so ready rises on the fourth edge after the reset is
released.

Row lookup and targets
~~~~~~~~~~~~~~~~~~~~~~

A row-lookup entry gives the row's first synapse word, its length in
synapses, the weight exponent and a target base in units of eight neurons. A
synapse word holds eight synapses, each an INT8 weight and an unsigned 8-bit
target delta. The first target of a row is eight times the base plus the first
delta, and each later target adds its delta to the one before, modulo 1,024.
The base of the next word is the last target of this one.

LK0 drives the lookup macro, LK1 registers its output and LK2 selects the
axon's entry and registers it. The select and the decode with the queue write
behind it do not fit in one cycle, which is why the entry has a register of
its own. In the next cycle the entry is decoded into a row of words and
written into a row queue of six rows, and a row of length 0 is dropped there.
A credit counter with six credits covers the lookup stages and the queue, so a
spike leaves the event FIFO only when its row is sure to find room. A credit
freed by the fetch is used only in the next cycle, to keep the stall off the
pop path.

The fetch walks the current row one synapse word a cycle. FA holds the macro
inputs, and word address bits 9:8 select one of the four macros. The macro's
output is registered at the end of its read cycle, FD holds it with a one-hot
register of the macro that read, and a word register hands the selected word
to TS. The fetch loads the next row from the queue in the cycle that issues
the last word of the current one, so rows follow each other without a
bubble. The front-end unit bench took 1,000 one-word rows in 1,000
cycles.

Forming eight targets in one stage would put a nine-operand sum inside the
recurrence of the base. TS therefore forms the prefix sums of the deltas and
their total one stage ahead, and TG only adds the base to each prefix sum and
the registered total to the base. The only loop is that 10-bit add of
registered values.

Multiply lanes
~~~~~~~~~~~~~~

Each lane multiplies the spike's delta by one weight. TS recodes the delta into
radix-4 Booth digits, TG forms the partial products and leaves each product in
carry-save form, MU0 adds the two halves into the 16-bit signed product, and
MU1 sign-extends it to 32 bits and shifts it left by the row's exponent. An
8x8 multiply with its final add does not fit one cycle at SS without more SLVT
cells than the limit allows, which is why it is spread over three stages.

The stages from FA to MU1 stall in place on ``lq_stall_q``, a register set from
the lane queues. The macro still reads in a stalled cycle, and FD keeps the
word that its register had to give up in a second entry. The MU1 registers
hold the word offered to the scatter-add while the stall is high.

Lane queues and crossbar
~~~~~~~~~~~~~~~~~~~~~~~~

Each lane queue has four entries and a spare. Entries stay in fixed slots from
push to pop, and a list of five 3-bit slot numbers keeps their order, so only
the list, the valid bits and the banks of the two oldest entries depend on the
grants. The wide data stay out of the grant-and-pop loop.

The stall is registered from each lane's occupancy after this cycle's push,
ignoring this cycle's pops. It is raised when any lane holds 5 entries, or
holds 4 and takes a push in this cycle. Because the stall reaches MU1 one cycle
late, one more word can arrive after a lane has reached four entries, and the
spare entry takes it, so a lane never holds more than five. A credit scheme
across the stages from FA to the queues would have avoided the spare entry but
cost throughput, so the design does not use one.

The crossbar follows one rule. A lane offers its oldest entry to that entry's
bank, and its second entry only to a different bank, so a bank sees at most one
request from each lane and a lane can send two entries in one cycle, to two
banks. Each bank grants one request a cycle, round-robin over the lanes, with
its pointer moved past the lane granted. The granted entry goes straight into
the bank's BK0 register, so the crossbar has no register of its own. Looking
at two entries lets a lane whose oldest entry waits for a busy bank still feed
another bank.

Scatter-add
~~~~~~~~~~~

The pre-activations live in eight banks. Neuron ``n`` is in bank ``n[2:0]``,
word ``n[9:4]``, half ``n[3]``. A row whose consecutive targets step by one
therefore spreads each synapse word over all eight banks and is conflict-free.

Accumulation is 32-bit two's complement with wrap-around, so the order in which
the updates to one neuron are applied never changes the result, and the
crossbar may reorder freely. Each update must still be applied once and only
once. The bank pipeline works as follows:

* BK0 holds the granted update, whose registered address drives the bank's read
  port.
* BK1 registers the word read from the macro.
* BK2 adds the update to the neuron's half.
* BK3 writes that half back with the half mask.

A read and a write of one word at the same edge return the old word. By the
time an update adds in BK2, three earlier updates can therefore be missing
from the word that it read: the one in BK3, the one written at the last edge
and the one written at the edge of its own read. Forwarding covers these three,
newest first, matched on word and half, and the word read is used only when
none of them holds the same neuron. With only the first two sources, the
scatter-add model lost the update written at the edge of the read, which is
why there are three.

BK2 has two adders. The sum in BK3 plus the update is the one-cycle loop of the
scatter-add, and it has an adder of its own followed by a 2:1 mux. The other
sources share the second adder, with the older sums copied a cycle early into
a forward register from BK3 or from a write-behind register. The selects are
worked out a cycle early as well, so no compare lies in the loop. Ring writes
and the clear enter at BK2 as an add to a forwarded zero.

An update is written into its bank at the earliest five edges after it enters
its lane queue.

End of timestep
~~~~~~~~~~~~~~~

An end flit at the head of the event FIFO starts the sweep once every earlier
spike has been written. The core checks that all of the following are empty:

* the row lookup, through its credit counter, which covers LK0 to LK2, the
  decode and every looked-up row that the fetch has not started,
* FA, FD with its skid entry, and the word register,
* TS, TG, MU0 and MU1,
* the lane queues with their spare entries, and BK0 to BK3.

No ring access or clear may be running either. The lane and bank part of this
check comes from the scatter-add as one signal, formed without a register from
the valid bits of the lanes and of BK0 to BK3. It arrives at about 470 to
520 ps, so the logic after it must stay short. The end flit then stays at the
head until the sweep has written the core's own end flit into the output FIFO,
so spikes of the next timestep wait behind it.

The input register and the FIFO entries behind the end flit are not part of
the check, because they hold spikes of the next timestep. A rule that also
waited for the input register deadlocked in the scatter-add model as soon as
the FIFO filled behind the end flit (the end flit and one spike in a FIFO of
two, and a second spike waiting in the input register).

Sweep and output
~~~~~~~~~~~~~~~~

The sweep takes eight neurons a group, which is one half word from each of the
eight banks and one last-sent word. The stages are issue, the bank read, the
bank output register, requantize and compare, followed by an emit stage and the
push registers into the output FIFO. ReLU and requantization to INT8 take one
stage, and the compare, which takes the next, uses bounds of the last value
sent plus and minus THRESHOLD formed beside the difference. THRESHOLD, SHIFT
and a mask of the bits that saturate the requantized value are copied at the
start of the sweep.

The last-sent macro has a single port, and each group reads it and writes it
back three cycles later, so a group is issued at most every second cycle. A
group is issued only when the output FIFO has room for four flits for it and
for every group in flight behind the issue, including what the emit stage and
the push registers still have to write. No stage after the issue ever stalls.
Each group leaves as at most four flits, the lower four neurons and then the
upper four, packed two events a flit within each half, so a sweep sends at
most 512 event flits.

A sweep ends with a done pulse in the cycle after its end flit is written
into the output FIFO. On the RTL it takes 265 cycles from its start to that
pulse with no events, and about 516 cycles with 1,024 events, when the egress
paces it at one flit a cycle.

The output FIFO holds 16 flits and takes two writes a cycle. The output
register takes one flit a cycle from it whenever it is empty or the station
takes its flit. ``event_out_valid`` is the output register's valid ANDed with
the synchronized reset.

Throughput
~~~~~~~~~~

A core applies eight updates a cycle on conflict-free rows, with no bubble
between rows. On random targets the banks conflict, and the look-ahead of two
entries is what keeps the rate above the target of 5.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Workload
     - Updates a cycle
     - Run
   * - conflict-free rows
     - 8.000
     - scatter-add unit bench
   * - random targets, look-ahead of two
     - 5.48 to 5.60
     - scatter-add unit bench, eight seeds
   * - random targets, look-ahead of one
     - 4.55
     - scatter-add unit bench
   * - conflict-free rows, 4,096 updates
     - 8.00
     - core bench, workload run (512 cycles)
   * - random targets, 4,096 updates
     - 6.00
     - core bench, workload run (683 cycles)

The core bench measures its window from the ports (see Verification), so its
random figure comes from its own workload and is not an average over seeds.

Memories
--------

=================  =====================  ========  =============  ====================================
Memory             Macro                  Per core  Size (um)      Use
=================  =====================  ========  =============  ====================================
row lookup         ``fakeram_256x64``     2         16.72 x 42.0   axons 0 to 511 and 512 to 1,023,
                                                                   two entries a word
synapse            ``fakeram_256x128``    4         16.72 x 84.0   1,024 words of eight synapses, word
                                                                   address bits 9:8 select the macro
pre-activation     ``fakeregfile_64x64``  8         8.36 x 28.0    128 neurons each, two 32-bit halves
                                                                   a word, one read and one write port
last sent          ``fakeram7_128x64``    1         16.72 x 21.6   eight INT8 values a word, one port
=================  =====================  ========  =============  ====================================

That is 15 macros a core and 120 in the cluster. Each macro sits behind a
wrapper. Its inputs come from registers and its outputs are registered before
any logic, because the macros' clock-to-output is 218 ps before the 10% derate
that a typical-only view gets. Timing that rests on these typical-only views is
an estimate. The kit's Verilog for ``fakeram7_128x64`` is an empty black box,
and its register-file model has the wrong ports, so the project has its own
simulation models of these macros.

Memories keep their contents through reset. A ring command clears the
pre-activations and the last-sent values.

Each macro takes its clock through a clock gate of its own, in its wrapper,
because the macros' views charge their whole dynamic energy to the clock pin at
every edge. The gate of a single-port macro opens on the macro's chip enable,
and each bank has a read gate on its read enable and a write gate on its write
enable. As with every gate of the design, the synchronized core reset and
``scan_en`` also open it. So a macro's clock pin rises only at an edge where
its enable was high in the cycle before, ``scan_en`` was high, or the
core-clock logic was in reset. Each enable comes from a register on the free
clock, and the macro ignores an edge whose enable is low, so the gate changes no
result. In the bench's ``workload`` run the enables are high in about 1% of the
cycles.

Top level and spine
-------------------

====================================  ==========================================================
Unit                                  Place and work
====================================  ==========================================================
``u_station0``                        in the south band, holds the ingress and egress port
                                      registers and serves pair 0
``u_station1`` to ``u_station3``      in the spine channel beside pairs 1 to 3, with the
                                      ingress fork and egress merge of their pair
``u_ring_head``                       in the south band, one ring register each way
``u_rst_sync``, ``u_ring_rst_sync``   in the south band, the top's reset synchronizers
``u_core0`` to ``u_core7``            pair k is ``u_core(2k)`` on the west (R0) and
                                      ``u_core(2k+1)`` on the east (MY)
====================================  ==========================================================

A 64-bit flit carries two event slots, so the shared spine moves two spikes a
cycle. An ingress slot holds a valid bit, a core mask, an axon and a delta, and
a flit kind marks the end of a timestep. Each core named in an end flit's mask
answers it with its sweep and then an end flit of its own. An egress slot
holds a valid bit, the source core, a neuron and a delta. The core leaves the
source field at 0 and its station fills it in.

Each hop is registered in both directions through a two-entry skid buffer
with a registered ready, so no ready signal crosses more than one hop. The
skid buffers' data registers sit behind clock gates and are written on every
handover. Unlike other wide data registers, they reset to 0. The exception is
``u_station0``, whose registers take the cluster's event inputs with no logic
in front of them. Its two ingress entries take the port's bits as they are
and load whenever they are free, whatever the port holds, and the slot tags
are decoded from the head entry. On the egress side it has two output
registers, written in turn and sent in turn, each holding its flit through a
multiplexer, so ``egress_ready`` only clears a valid bit and moves the read
pointer. Every event input thus reaches one or two registers through at most
two gates, and none reaches a clock gate's enable. The reasons are timing
ones (section RTL freeze). A gate's clock runs one or two buffers ahead of its
registers, and a port bit that fed both a data register and deeper logic got
hold buffers for the short path that also delayed the long one.

Ingress fork
~~~~~~~~~~~~

``u_station0`` takes and drops a spike flit whose valid slots name no core,
and an end flit whose slot 0 is invalid or has an empty mask. It clears all
27 bits of slot 1 of an end flit. Both happen at the head of its buffer, so
such a flit takes a buffer entry like any other and leaves the head, without a
copy, at the edge after it got there. While the head waits on a core or on
``u_station1``, flits with no destination queue behind it and can make
``ingress_ready`` fall earlier than it would for flits that carry spikes.

Each station delivers a flit to each of its two cores whose mask bit is set in
a valid slot, and forwards it upward while any higher mask bit is set. A copy
differs from the flit only in its slot valid bits, and masks and reserved bits
pass unchanged. A core's copy keeps a slot valid only if the slot is meant for
that core, and the upward copy keeps a slot only if a higher mask bit is set in
it. A copy with no valid slot is not sent, so a core sees only its own spikes
and ignores the mask field. The station keeps a delivered bit for each
destination, so each copy leaves as soon as its receiver is ready, and the flit
is released when the last copy has gone. A slow core delays only the flits
held at its own station.

For example, a flit with slot 0 for ``u_core2`` and slot 1 for ``u_core7``
reaches ``u_station1``, which sends ``u_core2`` a copy with only slot 0 valid
and sends upward a copy with only slot 1 valid. ``u_station3`` delivers that
copy to ``u_core7``.

Flits meant for one core arrive in order, so an end flit always follows the
spikes before it.

Egress merge
~~~~~~~~~~~~

Each station writes the source core into bits 20:18 when slot 0 is valid or
the flit is an end flit, and into bits 42:40 when slot 1 is valid. It then
arbitrates round-robin over its west core, its east core and the station above
into its output register.

The merge is weighted by a count that each station registers and sends down
beside the bus. The count is the number of the station's own two cores that
have a flit waiting (output valid high or a full skid entry) plus the count
received from above. When the station above wins, it keeps the turn for as many
grants in a row as the count it received, and at least one. Without
back-pressure from the port, each of the n cores that have flits waiting gets
one n-th of the egress, and this is the rule that verification checks. Two
cores alternate 1:1 wherever they sit. If only ``u_core0`` and ``u_core7``
sweep, for example, ``u_station0`` receives a count of one and alternates
between them. The count lags by one cycle for each station, so the shares
hold once the traffic has settled.

``u_station0`` merges into two output registers in turn. Its merge grants only
while the register next in turn was free at the start of the cycle, and the
register in turn for sending drives ``egress_valid`` and ``egress_data``
through a multiplexer. With ``egress_ready`` high a flit leaves every cycle,
and when the router holds it low, station 0 holds two flits before its merge
stops granting.

Register ring
~~~~~~~~~~~~~

The ring enters at ``ring_in_data``, passes the ring head and then ``u_core0``
to ``u_core7`` in order, and returns through the ring head. Each core's ring
node has a register at its ring input pins and one at its output pins, so a
byte passes a core in 2 ring cycles, and with one cycle in the ring head each
way the ring takes 18 ring cycles in all. The ring crosses the spine inside each
pair and climbs one pair between ``u_core(2k+1)`` and ``u_core(2k+2)``. The
packet format is given in *Kasai-NC interface*, section Register ring.

A packet that addresses a core hands its access to the core clock domain as a
request held high with its fields held stable, and the core answers with an
acknowledge held until the request falls. Reads and clears are requested as
soon as the low address byte is in, and writes once data byte 15 is in. The
answer must be back before the first data byte or the status byte leaves the
node. The core answers in the following number of core cycles, counted from
the first edge that sees the synchronized request:

==========================================  ======
Access                                      Cycles
==========================================  ======
register access, busy answer, clear start   0
lookup or synapse memory                    4
pre-activation or last-sent memory          7
==========================================  ======

Inside the core, the sweep unit serves a pre-activation read in 6 cycles and a
write in 5, a last-sent read in 5 and a write in 3, and a clear in 130. The
clear writes one last-sent word a step, and one word of every bank in each of
its first 64 steps. It is answered done when it starts, spikes and the sweep
start are held until it ends, and accesses in between return busy. Reads of
THRESHOLD, SHIFT and STATUS are served while the datapath is busy, and register
writes then return busy.

The ring node works wherever ``ring_clk`` is at least three times slower than
``clk``. The ring node's unit bench ran it with ``ring_clk`` at 10 ns against
``clk`` at 0.68 ns, and at ratios of 3.0 and 3.1. If the answer misses its
deadline (a clock ratio outside that range, or a handshake still open from
before a ring reset), the node returns busy, the handshake finishes in the
background and a write or a clear may still take effect. A packet error is
answered with bit 3 even if the core is in reset or busy.

The node drops the request as soon as it sees the answer, and the core holds
its result and read data, through a core reset as well, until its next
request. An access is therefore done once the node has seen the answer, a
later core reset leaves the status at done and a read still returns the value
read. A reset before the answer returns bit 2 alone, and a write handed over
before the reset may or may not have taken effect. The core's reset is
synchronized into the ring domain so that a core in reset is answered at once.

Latency
-------

.. list-table::
   :header-rows: 1
   :widths: 46 34 20

   * - Path, without contention
     - Registers passed
     - Cycles
   * - ingress port to the input register of ``u_core6`` and ``u_core7``
     - ``u_station0`` to ``u_station3``, core input register
     - 5
   * - output register of ``u_core(k)`` to the egress port
     - ``u_station(k/2)`` down to ``u_station0``
     - k/2 + 1 (4 for ``u_core6`` and ``u_core7``)
   * - ``ring_in_data`` to ``ring_out_data``
     - ring head, two in each core, ring head
     - 18 ring cycles
   * - a flit taken by a core to its first update offered to the lane queues
     - IN to MU1
     - about 17, by stage count
   * - an update entering its lane queue to its bank write
     - BK0 to BK3
     - 5 at the earliest

A flit that is valid at ``ingress_data`` in cycle 0 is in ``u_station0`` at
edge 1, in ``u_station1`` to ``u_station3`` at edges 2 to 4 and in the input
register of ``u_core6`` or ``u_core7`` at edge 5. On the way out, a flit in the
output register of ``u_core7`` at edge 0 is in ``u_station3`` at edge 1 and in
one of the two output registers of ``u_station0`` at edge 4, which drives
``egress_data``. The top bench
measured 5 cycles on ingress, k/2 + 1 cycles on egress from ``u_core(k)`` and
18 ring cycles on the ring. The specification's bound is 6 cycles each way,
which leaves one spare cycle on ingress and two on egress.

Apart from the cores' input and output registers, the station registers are
the only registers on these paths, and those of ``u_station0`` are the port
registers themselves. A hop that does not close timing is fixed with
repeaters or by moving it to a faster layer, never with another register. A
register on a valid and ready hop is a full skid stage of two 64-bit entries
on the most crowded part of the strip, and on ingress it takes the only spare
cycle. Repeaters and layers also leave the cycle counts unchanged, so the
counts that the bench measures on the RTL hold for the routed netlist.

Clocks, resets and test
-----------------------

Clocks
~~~~~~

The core clock ``clk`` and the ring clock ``ring_clk`` are asynchronous to
each other, and their periods in the ``func`` and ``shift`` modes are listed in
*Kasai-NC interface*, section Clocks. Uncertainty is 20 ps for setup and 8 ps
for hold in both modes. Setup and hold are checked in both modes at the slow
corner (SS, 0.63 V, 100 C) and the fast corner, with extracted parasitics and
5% OCV, flat across both levels.

Each level builds its own tree for each clock. The hop from a station's
register to a core's input register runs between the two levels, so the top's
tree is balanced against the insertion delay of the core's tree, and skew at
the port registers is checked by sign-off. The core's views carry its
insertion delay at their clock pins (a mean of 274 ps at SS on the routed
core).

Inside the core, the clock pins of the macros' clock gates are taken off the
clock while the tree is built. Each gate is then set beside its macro's clock
pin and fed by a buffer of its own, which starts beside the nearest leaf buffer
and moves up that leaf's branch, one stage a pass, while the inputs of the
macro's port miss the hold margin and keep more than 100 ps of setup. A
macro's inputs come straight from registers and need 50 ps of hold at every
corner, so the macros end up clocked one to three stages ahead of their
registers, and their inputs need almost no hold buffers (``runs/core_power.rst``).

The top's ``clk`` tree is a binary trunk of ``BUFx16f`` buffers up the middle
of the spine. One run goes from the south band to the middle of the strip, two
go from there to the points between pairs 0 and 1 and between pairs 2 and 3,
and one goes from each of those to the middle of each pair. Every band gets its
clock through the same stages and the same length of wire, so a routed wire
that is slower than its estimate moves every band alike. Below the trunk, each
subtree is padded until its registers come at the time of the latest
subtree. A core counts at its clock pin plus the mean of its view's shortest
and longest clock paths (255 ps at SS), so the stations are clocked with the
cores' own registers, and the cores set that time. The cores' clock pins are
taken off the clock while the top's tree is built, and each core then gets a
buffer of its own on its band's tap. When the builder had found a core's pin
among a station's registers, it had delayed those registers to the core's own
insertion, and every subtree was then padded to match. A
straight trunk from the port had put pair 3 some 80 ps later after routing
than estimated.

The port budgets count from a reference register at the mean clock arrival,
and every stage after the tree carries that register in its constraints. A
register picked on the placement's estimates lay 27 ps before the routed mean,
so the routed repair reads the constraints again on its own extraction before
it repairs. Its session holds both corners, so it names the register at each
corner's own mean, and the late port delays count from the slow corner's and
the early ones from the fast corner's, as sign-off counts them one corner at a
time. At the top it passes over the registers of ``u_station0``, whose branch
the ingress registers share, so that the ingress paths get no reconvergence
credit that sign-off would not give (section Repair margins).
On run top-r7 (the closing run of commit ebd319c) the mean clock arrival at
the top's registers is 752 ps at SS, 604 ps at TT and 522 ps at FF, and port
skew on ``clk`` in ``func`` is at most 15.5 ps against a limit of 34 ps. The
run records are ``runs/top_clock_tree.rst``, ``runs/top_port_paths.rst`` and
``runs/top_core_taps.rst``.

Wide register groups whose load follows a stage valid sit behind clock gates
(``ICGx1_ASAP7_75t_R``, behind a wrapper). The gate takes ``scan_en`` on its
test enable, and the wrapper ORs the synchronized reset into the enable so that
registers behind a gate see the reset edges even when their enable is low or
unknown. Each macro's clock has a gate of its own as well (section
Memories). The routed core has 73 clock gates, 23 of them in front of macros,
and the routed top of run top-r3 has 23.

Inside each core the ring domain hands an access to the core domain by the
request and acknowledge handshake with held data, through two-stage
synchronizers. Each crossing path is bounded to one core period (680 ps) in
both directions, and hold is not checked on it. The core's reset state is
synchronized into the ring domain. Apart from the reset synchronizers, these
are the only crossings.

Resets
~~~~~~

``rst_n`` resets the core-clock domain and ``ring_rst_n`` the ring domain of
both levels. Each level synchronizes each reset in each of its clock domains
with a four-stage synchronizer. The first two stages clear as soon as the reset
is asserted and release it two edges after it rises. The two stages that
follow register it again, so that the output asserts and releases on the
domain's clock. Only that output resets registers, opens the clock gates and
holds the ready signals low, so no asynchronous edge reaches a data pin, a
clock-gate enable, a memory control or a ready output. ``test_mode`` passes the
raw reset through the synchronizer so that the tester controls it. That bypass
is a single AND-OR cell of the kit (``AO21x1``) inside the synchronizer
wrapper. Written as a mux, it was mapped with the term ``arst_n & stage4_q``,
through which the raw reset reached every register past the synchronizer even
with ``test_mode`` low.

At the top, the core-clock reset climbs the spine one station a cycle.
``u_station0`` takes the synchronizer's output. Each station passes the reset
up through a register whose only load is the station above, so that each hop
is a two-pin wire rather than a branch of a station's reset tree, and each
station above registers what it receives once more for its own logic. So
``u_station(k)`` (k of 1 to 3) enters and leaves reset k + 1 cycles after
``u_station0``. This keeps the reset to one registered hop a cycle, as for the
buses. Each station gates the valids and
readies that face its cores with its own stage. The stage registers are
ordinary flops on chain 16, and ``test_mode`` does not bypass them. The
ports see no difference, because ``u_station0`` holds the port registers. The
cores take ``rst_n`` from the port and synchronize it themselves, so
``u_station3`` enters and leaves reset about four cycles after its cores.

Registers reset synchronously because ASAP7 has no scan flop with an
asynchronous reset. Only control registers (valid bits, counters and state)
take a reset, and wide data registers take none, except the spine's skid
data registers.

What each reset does alone, when a domain counts as in reset, the minimum
lengths and the first cycle in which a port takes a transfer again are given
in *Kasai-NC interface*, section Resets.

Test
~~~~

The design has full scan. All registers are on scan chains except the
synchronizers. No chain mixes the two clock domains, so each core has a
core-clock chain and a ring-clock chain, the top has one of each, and the top
has 18 chains in all. The chains are stitched in the layout, which fixes their
order and lengths, and the lengths are given in *Kasai-NC integration notes*,
section Scan chains. In the core, each chain takes the flops behind one clock
gate together, in stripes from south to north, and ends with the flops on the
free clock, because a shift step from one gate's branch to another meets the
gate's delay as hold skew. Both clocks shift at 100 MHz, with ``scan_en``
also holding the clock gates open.

Floorplan
---------

The strip is 230.904 um wide, fixed between the neighboring clusters on the
east and west, with the NoC router to the south, and 1,108.35 um tall. A band
of 21.6 um on the south edge holds ``u_station0``, the ring head and the reset
synchronizers, next to the ports. Above it the four pairs stand with channels
of 11.07 um between them. The spine between the west and east columns is
30.032 um wide, and holds ``u_station1`` to ``u_station3`` and the repeaters of
the spine buses. Each core is 100 x 263.25 um, with all its pins on the spine
side. ``u_core(2k)`` is placed as drawn and ``u_core(2k+1)``
mirrored, so the same edge faces the spine.

Inside the west core (the east one is its mirror), three synapse macros
stand in one column on the west edge, 256 um tall, with their pins facing
east, and the fourth stands beside the top one across a 10 um pin channel,
also facing east, with its top 8.64 um below the column's top. The macros
block M1 to M4 and the core routes only to M5, whose tracks are vertical, so
east-west routing passes only between and around the macros. A column on the
west edge blocks nothing, since nothing lies west of it. The plan's two
columns of two put the second column inside the core, and every wire from the
first column's pins had to pass it (see R7 below). The banks stand in two
stacks of four in the middle, facing each other across a 22 um crossbar
channel that holds the bank pipelines and the sweep, and the lanes lie
between the synapse memories and the banks. The two lookup macros, the
last-sent macro, the sweep, the event FIFOs and the ring node sit on the spine
side next to the pins. The core's 160 pins are on its east edge on M4.

The cores route signals on M1 to M5 and bring the supply out as M5 straps,
which are their block pins. The top routes signals up to M7. The spine buses
run vertically on M7 over the spine channel and the cores' spine-side edges,
with station taps on M6 and repeaters in the spine channel. M8 and M9 carry
only power. The top's 192 pins are on the south edge on M5, in the order ring
and scan inputs, ingress, clocks, resets and test, egress, and scan outputs
from west to east.

Sizes and margins
-----------------

Core outline
~~~~~~~~~~~~

The core is sized to 60% utilization, counted as standard cells and macros
over the core area at the floorplan. The macros of one core take

* 4 x 16.72 x 84.0 = 5,617.9 um2 (synapse),
* 2 x 16.72 x 42.0 = 1,404.5 um2 (row lookup),
* 8 x 8.36 x 28.0 = 1,872.6 um2 (banks),
* 1 x 16.72 x 21.6 = 361.2 um2 (last sent),

which is 9,256 um2. The synthesis of the core at RTL freeze gives 33,372
cells, which take 6,064 um2 once each flop is counted at the size of its scan
twin, as it will be placed. At 60% the core needs
(9,256 + 6,064) / 0.60 = 25,533 um2. The strip allows 100 um of width for each
core, and the core area keeps 1.08 um on each side, so it is 97.84 um wide
and must be 25,533 / 97.84 = 260.97 um tall, which rounds up to 967 rows of
0.27 um, or 261.09 um. The outline is 100 x 263.25 um. The first synthesis
(32,840 cells, 6,047 um2) had given one row less, 100 x 262.98 um.

The plan had 100 x 230 um, from an estimate of 34,000 cells at about 0.13 um2
each (4,384 um2). The cell count came out close to the estimate, but the cells
take 38% more area, because the 9,253 registers, counted as scan flops, bring
the average to about 0.18 um2 a cell. Of the extra 33 um, the cell area
accounts for about 28 um and the margins for the rest. The first placement of the core
measured a utilization of 0.600 at the floorplan and 0.611 after placement.

The column of three synapse macros takes 3 x 84.0 + 2 x 2.16 = 256.3 um of
the 261.09 um core height, so the floorplan script stops if a later synthesis
shrinks the core by about 2% or more. The first placement with the plan's two
columns of two overflowed in global routing by 15,974 tracks (15% of the die
over capacity, up to 211%), 13,000 of them around the inner column, because
581 nets had pins on both sides of it. With the column of three and the fourth
macro beside its top, global routing after placement overflows by 49 tracks,
with 109% at the worst spot (see *Kasai-NC design review*, R7, and the run
records).

Repair margins
~~~~~~~~~~~~~~

Hold is repaired once on extracted wires, after detailed routing, at both
levels. Against sign-off, the estimates after the tree read hold at the
registers near the worst with about 9 ps of spread in the core and 12 ps at the
top, and the core's global routes with 5.6 ps, and a hold buffer put in on a low
reading is never taken out. So the core's tree stage repairs only hold misses
beyond -10 ps and its global routing stage beyond -3 ps, and the top's tree
stage beyond -14 ps. The top makes no repair on its global routes, where the
spine hops from ``u_station1`` into ``u_station0`` read 65 to 83 ps short and a
repair of the whole top took SLVT from 12% to 29% of its cells.

The routed repair reads the layout tool's own extraction. In the core that
reading lies within 0.6 ps of sign-off's at registers and scan inputs and 1.9 ps
better at the memory pins, and the repair ends about 2.3 ps over its aim, so
its hold aims at sign-off's 8 ps. At the top it reads the long wires of the
spine faster than OpenROAD's extraction does: a spine hop 12.6 ps better in
setup, and the ingress registers of ``u_station0`` 11.6 to 12.9 ps better in
hold and about as much worse in setup, since it reads the clock trunk up the
spine faster. So the top's routed repair takes setup to 25 ps first, and then
hold to 25 ps while it keeps 6 ps of setup. The flow's last reading times each
mode and corner in a session of its own on OpenROAD's extraction of the routed
DEF, as sign-off does. The measurements are in ``runs/correlation.rst``.

Strip and channels
~~~~~~~~~~~~~~~~~~

The strip is two cores and the spine wide, 2 x 100 + 30 = 230 um, and its
height is the south band, four pairs and three channels. The cores stand on a
grid of 0.432 x 2.16 um, so that their pins fall on the top's tracks, and the
flow asks for a spine of 30 um, a band of 20 um and channels of 10 um, which
the grid rounds up. The channels between the pairs carry no planned signal
route, and they stay inside the specification's limit of 12 um. The plan's
230 um core gave 970 um.

The final layouts give the figures below (run top-r3 of the closing run, commit 074f09b, and the
routed core of run core-r4).

=============================  ==============================================
Figure                         Value
=============================  ==============================================
die                            230.904 x 1108.350 um, 4.80 times as tall as
                               wide
core                           100 x 263.25 um
west cores (R0)                x = 0.432 um
east cores (MY)                x = 130.464 um
spine                          30.032 um
south band                     21.6 um
pairs                          y = 21.60, 295.92, 570.24 and 844.56 um, a
                               pitch of 274.32 um
channels                       11.07 um
north margin                   0.54 um
=============================  ==============================================

The height is 21.6 + 4 x 263.25 + 3 x 11.07 + 0.54 = 1,108.35 um.

The width of the spine is the team's choice. Between pair 0 and pair 1 it
carries the ingress bus (64 data bits, valid and ready), the egress bus (64 data
bits, valid, ready and a 4-bit waiting count), the ring up and back (18 wires),
four scan wires for each core above and the resets and test controls, about 180
wires. The lowest segment, from the band up to the pins of pair 0, also carries
the taps of ``u_station0`` to pair 0, four buses of 66 wires, and holds about
450 wires. The 30 um channel gives 468 M7 tracks at the 64 nm pitch. The upper
segments use well under half of them, and the lowest must spread over the
cores' spine-side edges, which the cores leave free above M5. The width also
holds the stations and the repeaters, and is checked by the top's global
route. On run top-r3 global routing left 578 gcell edges over their adjusted
capacity by 579 tracks, every one of them with free tracks, and the router
ended with no violations.

Hop lengths
~~~~~~~~~~~

``u_station0`` and the ring head stand in the south band, and ``u_station1``
to ``u_station3`` are placed in regions 80 um tall centred on their pairs. The
placer puts each station's registers in the lower part of its region, 24 to
31 um below the middle of the pair. A core's event input pins lie 184 to 214 um
above its south edge and its event output pins 29 to 56 um above it, on the
spine-side edge, so both cores of a pair have them at the same height.

The placed lengths below are from run top-r3 (the closing run, commit 074f09b). A station hop is
the Manhattan distance between the centroids of the two stations' registers.
A hop to a pair's pins runs from the centroid of the fork's registers to the
middle of the event input pins, or from the merge's registers to the middle of
the event output pins, and its range covers the two cores. A ring hop runs
between the middles of the cores' ring pins and the ring head's registers.

.. list-table::
   :header-rows: 1
   :widths: 44 22 34

   * - Hop
     - Planned
     - Placed, run top-r3
   * - ports to ``u_station0``
     - within the band
     - within the band
   * - ``u_station0`` to ``u_station1``
     - 370 um
     - 381 um
   * - ``u_station1`` to ``u_station2``
     - 240 um
     - 281 um
   * - ``u_station2`` to ``u_station3``
     - 240 um
     - 271 um
   * - ``u_station0`` to the pins of pair 0
     - 125 um
     - 213 to 229 um to the input pins, 59 to 67 um to the output pins
   * - ``u_station1`` to ``u_station3`` to the pins of their pair
     - 15 um plus the pin spread
     - 92 to 116 um to the input pins, 67 to 77 um to the output pins
   * - ring, ring head to ``u_core0``
     -
     - 155 um
   * - ring, ``u_core(2k)`` to ``u_core(2k+1)``
     - 30 um
     - 34 um
   * - ring, ``u_core(2k+1)`` to ``u_core(2k+2)``
     - 240 um
     - 308 um
   * - ring, ``u_core7`` back to the ring head
     - 850 um
     - 1,005 um

The planned lengths follow a pair pitch of 240 um. The real core's pitch is
274.32 um, so the hops above ``u_station0`` and the ring hops between pairs
grow with it. The taps to the cores are longer than planned because the
cores' event pins lie far from the middle of the pair, and because
``u_station0`` serves pair 0 from the band. The ring hops are long but run at
10 ns, so they need repeaters and no register. Nets longer than 50 um after
global placement are assigned to M6 and M7, without which the first placement
of the top missed setup on the station hops (``runs/first_placement.rst``).
The station hops are checked by sign-off's slack on the routed top and by flat
timing, and one that fails is fixed as described under Latency.

Timing of the one-cycle loops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each loop gets the 680 ps period less 20 ps of setup uncertainty, with the
path derated by 5% for OCV, which leaves about 660 / 1.05 = 630 ps for the
clock-to-output, the logic, the wires and the setup. The loops must close at
SS with scan flops and clock gates in place and with at most 32% SLVT cells.

The target recurrence is the base register, a 10-bit add of the registered
total and the select between that sum and a new row's base. Before TS was
split off, the same loop held a nine-operand sum as well and came to about
857 ps at RVT.

In the scatter-add the loop runs from BK3's sum through its own adder and a
2:1 mux back into BK3. The other forwarding sources and their selects are
prepared a cycle early, so they are not in the loop.

The fetch stall is a register set from the lane queues' occupancy, so its
paths are a short compare in front of it and its fan-out to the hold of the
registers from FA to MU1 behind it. The crossbar's grant and the queue pop
that follows it remain in one cycle. A stall taken in the same cycle as the
grant would put the grant-and-pop loop near 820 ps, which is why the stall is
registered and the spare entry exists.

The multiply is not a loop, but its split follows the same budget. An 8x8
Booth multiply with its final add is about 880 ps at RVT, and the kit's own
notes reached only 715 ps with 36% SLVT cells.

The first placement of the core closed these paths with scan flops, clock
gates, OCV and uncertainty in place:

=========================  ============
Check                      Result
=========================  ============
worst setup slack, func    +19.9 ps
total negative slack       0
worst hold slack           +25.3 ps
worst setup slack, shift   +110.2 ps
SLVT cells                 11.5%
LVT cells                  19.9%
RVT cells                  68.6%
=========================  ============

These results come before clock tree synthesis and routing. The routed core
(run core-r4 of the closing run) meets with +10.9 ps of setup at SS and +9.9 ps of hold at FF at
sign-off, and the macros' timing still rests on their typical-only views, so
the paths through them remain estimates.

Port budgets
~~~~~~~~~~~~

The ingress and egress ports have 270 ps of input and output delay because the
router is adjacent. That leaves 680 - 270 - 20 = 390 ps, or about 370 ps after
OCV, between a port pin and ``u_station0``'s register, which stands in the band
next to the pins. The ring ports have 5 ns of the 10 ns ring period, and the
scan ports 40% of the shift period.

Every data and handshake pin of a core has a register behind it, so each hop
between a station and a core is one register-to-register path split at the
core pin. The top takes 60% of the period, 408 ps, for the station's
clock-to-output, the fork or merge logic and up to about 150 um of spine wire
with a repeater. The core keeps 680 - 408 - 20 = 252 ps for the pin buffer, a
short wire and the setup of the pin register. Outputs split the same way. The
ring pins split the 10 ns period the same way, with 6 ns outside the core.
Minimum delays are 0, and in the ``shift`` mode every pin gets 40% of the
10 ns period. The resets are bounded to 500 ps from the core pins to the
synchronizers and to 2 ns from the top's ports. These budgets are set in the
core's constraints and checked by flat timing.

``u_station1`` placed alone (RVT, SS, without scan or OCV) had +142 ps of
slack between its registers and +119 ps on its worst input, with its inputs
arriving at 330 ps. Its valid outputs left 195 ps after the clock and its data
outputs 135 ps after it.

Static IR drop
~~~~~~~~~~~~~~

The drops of the two levels add, and their sum must stay within 3% of the
supply for each rail. Of this, 2.25% (14.2 mV at 0.63 V) goes to the top and
0.75% (4.7 mV) to each core.

==========================  =====  ========  =========
Macro                       Count  Each      Per core
==========================  =====  ========  =========
``fakeram_256x128``         4      3 mW      12 mW
``fakeram_256x64``          2      2 mW      4 mW
``fakeregfile_64x64``       8      1.5 mW    12 mW
``fakeram7_128x64``         1      1.5 mW    1.5 mW
==========================  =====  ========  =========

The macros draw 29.5 mW a core and 236 mW in the cluster, which is 375 mA at
0.63 V. Over the planned strip of 0.223 mm2 that is 1.06 W/mm2 before any
logic power, and the taller strip lowers it. The kit's notes measured 2.7% at
1.6 W/mm2 with one source point for each bump 50 um apart, which scales to
about 1.8% for the macros alone. A share of 2.0% at the top would leave almost
nothing for logic power, so the top gets 2.25% and each core 0.75%.

In the analysis the supply comes from the chip's bumps, 50 um apart for each
rail, which puts about 90 bumps of each rail over the planned strip and about
4 mA of macro current on each. Each bump is fed as its pad area on the M9
straps, not as a single point, because the bump spreads its current over that
area. The drop is checked by sign-off at both levels.

The feed points are written by ``flow/bump_sources.py`` (``make
bump-sources``) into ``signoff/kasai_nc.bumps.toml`` from the routed top's M9
straps. Each rail has a bump every 50 um in both directions, the two arrays
are staggered by 25 um, each pad is taken as a 16 um square, and a pad feeds
every strap of its rail that it covers at points 2 um apart. A bump whose
centre lies on the strip counts with the part of its pad inside the die. Over
the 230.9 x 1108.4 um strip that gives 110 bumps of VDD and 115 of VSS. The core is fed over its M5
supply pins, which is where the top's grid delivers its current.

Sign-off adds the table's macro power to the power that the macros' own
Liberty gives. That Liberty charges each clock pin about 1.3 pJ an edge, which
is about 4 mW at 1.47 GHz whatever the macro's size, so the macros of a core
draw about 122 mW in sign-off's figure against the table's 29.5 mW. The IR
figures of both levels therefore rest on about four times the macro power of
the estimates above.

The grid has M1 and M2 rails and M5 straps where the top has cells, M6 and M7
straps at 10.8 and 21.6 um outside the cores, and M8 and M9 straps 1.6 um wide
at a pitch of 5.2 um over the whole strip. M9 carries the supply pins.

Over each core the grid is shaped by the way sign-off feeds a hardened block.
It draws the core's current at three points on each of the core's M5 straps,
the middle and both ends. An M5 strap is 0.12 um wide (3.9 ohm/um), and its via
to a 0.288 um M6 strap has only two cuts. With M6 straps 5 to 8 um from those
points, the first grid lost most of its 110 mV on these short pieces of M5
and their vias. So the M6 straps over a core lie in three bands of 18 straps, on the
middle and the ends of the core's straps, with power and ground alternating
0.384 um apart and ground exactly on the ends and power on the middle. M7
pairs, 0.544 um straps 0.096 um apart, join the bands to the M8 mesh. They
stand every 5.4 um from the core's first M5 pair, while the core's M5 pairs
are 2.52 um apart, so an M7 pair lines up with an M5 pair only every 37.8 um,
three times across a core. Elsewhere the current reaches the core's straps
along the M6 bands. The bands and M7 pairs take their positions from the
core's abstract, and the mirrored cores have a grid of their own.

Cell counts and lanes
~~~~~~~~~~~~~~~~~~~~~

The table compares the cells of each level with the requirement's estimates.
The synthesized count is sign-off's count of the synthesized netlist. The
placed count is the number of instances in the level's routed DEF, leaving out
the tap, filler and decap cells and the macros (the cores in the top, the 15
SRAM macros in a core) and counting the tie cells, which is also sign-off's
count of placed cells.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 12 18

   * - Level
     - Estimate
     - Synthesized
     - Placed and routed
     - Registers
     - Run
   * - ``neuron_core``
     - 34,000
     - 33,137
     - 38,508
     - 9,253
     - core-r8
   * - ``kasai_nc``, the top's own cells
     - 28,000
     - 7,224
     - 12,692
     - 1,742
     - top-r7
   * - cluster, eight cores and the top
     - about 300,000
     - 272,320
     - 320,756
     - 75,766
     -

The core came within 2% of its estimate at synthesis. The top holds only the
spine, which is the four stations with their skid buffers, fork and merge, the
ring head and the reset synchronizers, since the cores are hardened and
counted on their own. Its synthesized logic is therefore a quarter of the
estimate.

Placement, the clock trees and routing add 5,371 cells to a core and
5,468 to the top, mostly buffers for timing repair, hold buffers (850 in
a core and 1,497 in the top) and the clock trees. Until release 1.1 a core
took 3,553 hold buffers, and the reasons for the fall are in
``runs/core_power.rst`` and ``runs/correlation.rst``. The routed core has
8.6% SLVT cells and the routed top 13.3% (run top-r7). The cluster as placed is 7% above the
estimate, because the cores' added buffers outweigh the top's shortfall. A core also
holds 5,460 tap cells and the top 10,872.

``LANES`` may be 4 or 8. The first synthesis with 8 lanes came within 4% of
the estimate of 34,000 cells, so ``LANES`` stays 8. With 4 lanes the core has
four banks of ``fakeregfile_128x64`` (8.36 x 33.6 um, 256 neurons each),
consumes half a synapse word a cycle and its throughput halves. It would have
about 35% fewer cells and 11 macros of 8,507 um2, and its outline would be
derived again from its own first synthesis. The throughput targets scale with
the lanes, at one update a cycle for each lane on conflict-free rows and 0.625
on random targets.

Protocol models
---------------

Two protocol models in Murphi cover the parts of the design whose ordering and
replay rules carry its function. They run outside CI with ``make model``,
which checks the models as built and then variants with one constant changed,
each of which must reach its named error.

The scatter-add model follows the core's pipeline cycle by cycle, one rule
firing per clock edge, at the smallest size at which requests collide. It has
three lanes, two banks and four neurons (0 and 2 share a bank word), three
axons with rows of up to two words, an event FIFO of two, a stall threshold of
two entries plus the spare, and at most two spikes a timestep. It contains the
input register, the event FIFO, the row lookup, the fetch and the stages to
MU1 with the registered stall, the lane queues with the two-entry look-ahead,
the round-robin crossbar, the bank pipelines with three forwarding sources, and
the end-of-timestep drain and sweep. It checks that each update lands in its
own bank and is applied exactly once, that no queue overflows, that the sweep
starts only after every earlier spike is written and runs alone, and that the
core always drains. The values are counts modulo 8 rather than real sums, and
the pre-activations return to zero at the end of each sweep, to keep the state
space finite. It leaves out the two slots of a flit, the target arithmetic,
the products, the sweep's arithmetic and emission, egress back-pressure, the
ring, reset, the clear, rows of length 0 and any macro latency beyond one
cycle a stage. It explores 49,992 states in 11 s.

The spine model has two stations and three cores, two slots a flit, skid
buffers of two, core FIFOs of two, and runs of three flits drawn from five
kinds. It contains the stations' ingress fork with per-slot delivery and
delivered bits, the egress merge and the end-of-timestep ordering. It checks
that each core gets only its own slots, never an empty flit or an end flit
with slot 1 valid, that no flit is lost, duplicated or reordered on the way to
a core or back out of it, that each egress flit names its source, and that
every flit is delivered. In its merge any waiting input may win, which covers
the weighted round-robin for safety but not its fairness, so fairness is left
to the top bench. It leaves out a broadcast spike and an end flit for a subset
of the cores (they were cut to bring the run down from 224 s), the bit layout,
latency, reset, the full four stations and eight cores, and the coupling to the
router. It explores 1,896,642 states in 78 s.

Each counterexample below comes from a variant of a model and is kept as a
check that must fail.

.. list-table::
   :header-rows: 1
   :widths: 24 26 10 40

   * - Variant
     - Error
     - States
     - Meaning for the design
   * - the plan's drain rule, which waits only on the fetch
     - the sweep starts while an earlier spike is in flight
     - 135
     - A spike in LK0 is missed. The drain covers the row lookup and the rows
       not yet fetched (review S1).
   * - the drain also waits on the input register
     - deadlock
     - 299
     - A spike of the next timestep in the input register can never enter
       the full FIFO. The drain ignores the input register (review M1).
   * - two forwarding sources
     - an idle datapath holds every update exactly once (fails)
     - 28,532
     - The write at the edge of the read is lost. Forwarding has three
       sources (review M2).
   * - no spare entry
     - a lane queue overflows
     - 10,467
     - The word that passes the registered stall has nowhere to go. Each
       lane queue keeps its spare entry.
   * - whole-flit delivery in the spine
     - a core gets the wrong slots
     - 9
     - A core applies another core's slot. Each copy keeps only its own
       slots (review R2).

Verification
------------

A reference model of the cores, flits and ring, written from *Kasai-NC
interface*, gives the expected outputs. It applies each spike completely before
the next, which gives the hardware's result because accumulation wraps.

Two self-checking testbenches compare the design with it. The core bench
drives ``neuron_core`` alone, and the top bench drives ``kasai_nc`` through its
ports. The top bench is written from this specification and the interface by
someone other than the RTL's author. Both run on the RTL and on the netlists,
each counterexample of the protocol models becomes a bench case, and a
sustained workload measures the throughput and gives the activity for power.
The benches print the following figures.

======================================  ==========  ================================================
Figure                                  Bench       Measured
======================================  ==========  ================================================
``FIGURE lanes``                        core        the value of ``LANES``
``FIGURE dense_updates_per_cycle``      core        4,096 updates on conflict-free rows over the
                                                    phase's window
``FIGURE random_updates_per_cycle``     core        4,096 updates on random targets over the
                                                    phase's window
``FIGURE ingress_latency_cycles``       top         ingress port to the input register of the
                                                    farthest pair, without contention
``FIGURE egress_latency_cycles``        top         output register of the farthest pair to the
                                                    egress port, without contention
======================================  ==========  ================================================

The core bench sees only its ports, so a phase's window is the time from its
first spike taken to the first event of the sweep that follows, less the same
time for a one-word calibration row, plus one. Neuron 0 is set to emit in
every phase, so the first event leaves at the same point of each sweep. The
workload run printed 8, 8.00 and 6.00.

Sign-off adds mutants, from the first landing whose bench passes, and
coverage from RTL freeze. The project's own short scripts cover what sign-off
does not. They add a scan shift simulation through every chain, a four-state
simulation in which no control output is unknown after reset, flat timing
across both levels, the latency counts on the flat routed netlist, and a check
in CI that holds the placed design to the floorplan and scan targets.

RTL freeze
~~~~~~~~~~

The RTL of both levels was first frozen at commit 946e908, the last change
being the reset synchronizer's bypass cell. At that commit the benches passed
at both levels on the RTL, and the core's whole sign-off run passed its bench,
gate-level simulation from every start, coverage (794 of 794 lines and 327 of
327 branches outside the listed exclusions) and mutants. CI runs coverage from
then on. A later change to the RTL needs a reason from a report, a review or a
failing test, and is recorded here.

The top's RTL changed twice since, at commit ced5766 and at commit 2b58d1b,
and the core's once, at commit 09fe3d9, which is the freeze now.

* Station 0's ingress entries load whenever they are free, and its egress
  output register holds through a multiplexer instead of a clock gate. The
  reason was the sign-off timing report of the recorded top (run top-r2). The
  ingress ports reached the enables of the skid-entry clock gates in the same
  cycle, and those gates' clocks run one or two buffers ahead of their
  registers, so these were the top's worst setup paths and moved by tens of
  picoseconds between rebuilds (``runs/top_port_skew.rst``).
* Each station passes the core-clock reset up through a register of its own.
  The same report showed the hop from ``u_rst_sync`` to ``u_station1`` between
  -6.5 and +94 ps between rebuilds, because it hung on the reset tree of
  ``u_station0``.

On commit ced5766 the cluster bench passes its nine runs in the two-state and
the four-state simulator, and sign-off's checks of the top pass for the bench,
gate-level simulation from every start (18 runs), coverage (879 of 879 lines
and 376 of 376 branches outside the listed exclusions), equivalence,
crossings, structure and LVS. The mutant check caught 28 of 30 and 19 of 20
at first, and 29 of 30 and 19 of 20 once the bench checked that a test-mode
reset resets every core (``runs/mutants.rst``). The run records of the change are
``runs/top_clock_tree.rst`` and the closing run.

After release 1.0 each bench gained a tenth run, with the ring clock faster
than the core clock. In the cluster bench's ``ring_miss``, ring accesses miss
their packets at ring periods of 100 to 860 ps, as the interface allows below
three core cycles a ring cycle, and every location that such an access could
reach is read back. With it the top's mutant check catches the ring node's
held offset. In the core bench's ``ring_reset_open``, ring resets meet
accesses that are still open in the core, at ring periods of 0.2 to 0.05 ns.
It showed that a ring reset of 4 ``ring_clk`` periods is too short for the
core when the ring clock is that fast, so the interface's minimum for
``ring_rst_n`` is now 4 ``ring_clk`` periods and 16 ``clk`` periods, whichever
is longer. The RTL did not change (``runs/mutants.rst``).

The second change, at commit 2b58d1b after release 1.0, moved the logic of
``u_station0`` from in front of its port registers to behind them (section Top
level and spine). The reason was the sign-off timing report of the top at
release 1.0 (run top-r4), whose margins were +2.8 ps of setup at SS and +0.4 ps
of hold at FF, both on event-port paths into ``u_station0``, against +10.9 and
+9.9 ps in the core. ``make port-window`` on that layout showed that every one
of the 218 port endpoints carried 67 to 244 ps of hold buffers at SS on its
worst setup path, because the buffers that a port bit's short path to a data
register needed sat on the stem that it shared with the slot logic or with the
select of 70 registers. No trade of those buffers could bring both slacks
above 3.1 ps (``runs/top_clock_tree.rst``). After the change the same report
gives a balanced margin of at least 22 ps on every port endpoint, and the
top's sign-off slack is +20.5 ps of setup and +15.2 ps of hold
(``runs/top_port_paths.rst``). The change was reviewed before it was made
(*Kasai-NC design review*, rows P1 to P3), the latencies stay at 5 and 4
cycles, and the interface changed only in that a flit with no destination now
holds a buffer entry while the spine is stalled. In the closing run of commit
e895b6d the cluster bench passes its ten runs in the two-state and four-state
simulators, and sign-off's checks of the top pass for gate-level simulation
(20 runs), coverage, equivalence, crossings, structure and LVS, as do scan
shift through all 18 chains and both latency counts on the flat routed
netlist. The mutant check catches 29 of 30 and 20 of 20, its one survivor the
bank arbiter mutant answered in ``runs/mutants.rst``.

The third change, at commit 09fe3d9 after release 1.1, put a clock gate in
front of every macro clock pin of the core (section Memories). The reason was
the power report of the core's closing run of release 1.1 (run core-r6), whose
134.3 mW at the workload held 91.0 mW of internal power on the macros' clock
pins, charged by their views at every edge while the enables were high in
about 1% of the cycles (``runs/core_power.rst``). The change was reviewed
before it was committed (*Kasai-NC design review*, rows G1 and G2). In that
review both benches passed in both simulators, the old and the new RTL gave
the same results at every port and register and the same memory contents on
every bench run but the two from a random start, where the two copies draw
different start values, and sign-off's bench and coverage checks passed. The mutant
check caught 28 of 30 and 18 of 20, and its new survivor is caught by the
project's own bound checker (``runs/mutants.rst``). The interface, the
latencies and the throughput are unchanged. In the closing run of commit
b72c542 both levels give SIGNOFF PASS (core-r7 and top-r6) and every own check
passes (``runs/closing.rst``). Release 1.3 kept this RTL and changed the
layout flows; its closing run of commit ebd319c gives SIGNOFF PASS at both
levels as well (core-r8 and top-r7).
