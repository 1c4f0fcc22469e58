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
planned, the cluster has about 300,000 cells and 120 SRAM macros. What is seen
at the ports and registers (flit formats, the function of a core, memory
layouts, ring packets, registers, resets and the integration contract) is
given in *Kasai-NC interface*. This document explains how the design does it
and derives its main sizes and margins.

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

The pipeline below is built for ``LANES = 8``. Each stage takes one cycle.

==============  ===============  ==================================================
Stage           Unit             Work
==============  ===============  ==================================================
IN              event input      input register at the pins, then an event FIFO
                                 of eight spikes
LK0, LK1        row lookup       read the axon's 32-bit entry, register it
FA, FD          synapse fetch    issue one synapse-word read a cycle, register
                                 the 128-bit word
TS              target sums      the eight prefix sums of the word's target
                                 deltas, and their total
TG              target decode    add the running base to the prefix sums, and
                                 the total to the base
MU0             multiply lanes   eight 8x8 signed products of delta and weight,
                                 left in carry-save form
MU1             multiply lanes   final add, sign extension and shift by the
                                 exponent to 32 bits
LQ              lane queues      a queue of four entries for each lane, plus one
                                 spare entry
XB              crossbar         each bank grants one request a cycle,
                                 round-robin, from the two oldest entries of
                                 every lane
BK0 to BK3      scatter-add      read the bank, register the word, add with
                                 forwarding, write the half word back
SW0 to SW3      sweep            read eight neurons and their last-sent word,
                                 ReLU, requantize, compare, write back, emit
OUT             event output     output FIFO, then the output register at the
                                 pins
==============  ===============  ==================================================

Row lookup and targets
~~~~~~~~~~~~~~~~~~~~~~

A row-lookup entry gives the row's first synapse word, its length in
synapses, the weight exponent and a target base in units of eight neurons. A
synapse word holds eight synapses, each an INT8 weight and an unsigned 8-bit
target delta. The first target of a row is eight times the base plus the first
delta, and each later target adds its delta to the one before, modulo 1,024.
The base of the next word is the last target of this one.

The lookup of the next spike overlaps the fetch of the current row. Its entry
is held until the fetch has issued the last word of the current row, so rows
follow each other without a bubble.

Forming eight targets in one stage would put a nine-operand sum inside the
recurrence of the base. TS therefore forms the prefix sums of the deltas and
their total one stage ahead, and TG only adds the base to each prefix sum and
the registered total to the base. The only loop is that 10-bit add.

Multiply lanes
~~~~~~~~~~~~~~

Each lane multiplies the spike's delta by one weight. MU0 leaves the product in
carry-save form, and MU1 does the final add, sign-extends the 16-bit product to
32 bits and shifts it left by the row's exponent. An 8x8 multiply with its final
add does not fit one cycle at SS without more SLVT cells than the limit
allows, which is why the add is in a stage of its own.

The stages from FA to MU1 stall in place from a registered almost-full of the
lane queues. Because the stall reaches the pipeline one cycle late, one more
word can leave MU1 after a queue has filled, and the spare entry of each queue
takes it. A credit scheme across the five stages from FA to the queues would
have avoided the spare entry but cost throughput, so we do not use one.

Scatter-add
~~~~~~~~~~~

The pre-activations live in eight banks. Neuron ``n`` is in bank ``n[2:0]``,
word ``n[9:4]``, half ``n[3]``. A row whose consecutive targets step by one
therefore spreads each synapse word over all eight banks and is conflict-free.

Each lane queue offers its two oldest entries to the crossbar. Each bank grants
one of the requests aimed at it each cycle, round-robin over the lanes, and the
granted entry leaves its queue. Looking at two entries lets a lane whose oldest
entry waits for a busy bank still feed another bank.

Accumulation is 32-bit two's complement with wrap-around, so the order in which
the updates to one neuron are applied never changes the result, and the
crossbar may reorder freely. Each update must still be applied once and only
once. The bank pipeline works as follows:

* BK0 holds the granted update, whose registered address drives the bank's read
  port.
* BK1 receives the word from the macro.
* BK2 holds the registered word and adds the update to the neuron's half.
* BK3 writes that half back with the half mask.

A read returns the old word when a write lands on the same edge. By the time an
update adds in BK2, up to three earlier updates of the same neuron can be
missing from the word that it read: the one in BK3, the one written at the last
edge and the one written at the edge of its read. The add takes its operand from
the newest of these that holds the same neuron, and from the word read
otherwise. The add with this forwarding mux is the one-cycle loop of the
scatter-add. The crossbar sits ahead of the bank reads, not between the reads
and the adders.

End of timestep and sweep
~~~~~~~~~~~~~~~~~~~~~~~~~

An end-of-timestep flit is held at the head of the core's event FIFO until
every earlier spike has been written. The sweep starts only when all of the
following are empty:

* LK0 and LK1, and any looked-up row that the fetch has not started,
* FA and FD,
* TS, TG, MU0 and MU1,
* the lane queues with their spare entries,
* the crossbar and BK0 to BK3.

No ring access or clear may be running either. The end flit then stays at the
head until the sweep has put the core's own end flit into the output FIFO, so
spikes of the next timestep wait behind it.

Spikes that arrived after the end flit (behind it in the FIFO or in the input
register) must not hold the sweep, because they belong to the next timestep.
Waiting for them would deadlock as soon as the FIFO fills behind the end flit.

The sweep reads half a word from each of the eight banks, which gives eight
consecutive neurons, and the last-sent word that holds their eight values. It
applies ReLU, requantizes to INT8, compares each value with the last one sent,
writes the last-sent word back and emits the changes over THRESHOLD in
increasing neuron order, at most two to a flit. The last-sent macro has a
single port, so each of its 128 words takes a read cycle and a write cycle,
and a sweep takes about 256 cycles plus the drain and any egress back-pressure.
When every neuron changes, a core emits 512 event flits and is paced by the
egress at one flit a cycle.

Throughput
~~~~~~~~~~

A core applies eight updates a cycle on conflict-free rows, with no bubble
between rows. On random targets the banks conflict, and a cycle-level model of
the queues and the crossbar gave 5.6 updates a cycle with queues of four and a
look-ahead of two entries. A look-ahead of one entry gave 4.5, below the
target of 5, so the look-ahead of two is part of the design. The core bench
measures both figures on the RTL.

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
with a registered ready, so no ready signal crosses more than one hop.

Ingress fork
~~~~~~~~~~~~

Each station delivers a flit to each of its two cores whose mask bit is set in
a valid slot, and forwards it upward while any higher mask bit is set. Each
copy keeps a slot valid only if the slot is meant for its destination, and a
copy with no valid slot is not sent. A core thus sees only its own spikes and
ignores the mask field. The station keeps a delivered bit
for each destination, so each copy leaves as soon as its receiver is ready,
and the flit is released when the last copy has gone. A slow core delays only
the flits held at its own station.

For example, a flit with slot 0 for ``u_core2`` and slot 1 for ``u_core7``
reaches ``u_station1``, which sends ``u_core2`` a copy with only slot 0 valid
and sends upward a copy with only slot 1 valid. ``u_station3`` delivers that
copy to ``u_core7``.

Flits meant for one core arrive in order, so an end flit always follows the
spikes before it.

Egress merge
~~~~~~~~~~~~

Each station merges its west core, its east core and the station above
round-robin into its output register. The station above keeps its turn for as
many grants in a row as there are cores above with flits waiting. Each station
registers the number of cores at its pair and above that have flits waiting,
and passes it down beside the bus. The rule that verification checks is that, without
back-pressure from the port, each of the n cores that have flits waiting gets
one n-th of the egress. If only ``u_core0`` and ``u_core7`` sweep, for example,
``u_station0`` sees one core waiting above and alternates between the two.

Register ring
~~~~~~~~~~~~~

The ring enters at ``ring_in_data``, passes the ring head and then ``u_core0``
to ``u_core7`` in order, and returns through the ring head. Each core has a
register at its ring input pins and one at its output pins. The ring crosses
the spine inside each pair and climbs one pair between ``u_core(2k+1)`` and
``u_core(2k+2)``. The packet format and the timing seen at the ports are in
*Kasai-NC interface*, section Register ring.

Latency
-------

====================================================  ===================================  =======
Path, without contention                              Registers passed                     Cycles
====================================================  ===================================  =======
ingress port to the input register of ``u_core6``     ``u_station0`` to ``u_station3``,    5
and ``u_core7``                                       core input register
output register of ``u_core6`` and ``u_core7`` to     ``u_station3`` to ``u_station0``     4
the egress port
====================================================  ===================================  =======

A flit that is valid at ``ingress_data`` in cycle 0 is in ``u_station0`` at
edge 1, in ``u_station1`` to ``u_station3`` at edges 2 to 4 and in the input
register of ``u_core6`` or ``u_core7`` at edge 5. On the way out, a flit in the
output register of ``u_core7`` at edge 0 is in ``u_station3`` at edge 1 and in
``u_station0`` at edge 4, whose register drives ``egress_data``. The
specification's bound is 6 cycles each way, which leaves one spare cycle on
ingress and two on egress.

Apart from the cores' input and output registers, the station registers are
the only registers on these paths, and those of ``u_station0`` are the port
registers themselves. A hop that does
not close timing is fixed with repeaters or by moving it to a faster layer,
never with another register. A register on a valid and ready hop is a full
skid stage of two 64-bit entries on the most crowded part of the strip, and on
ingress it takes the only spare cycle. Repeaters and layers also leave the
cycle counts unchanged, so the counts that the bench measures on the RTL hold
for the routed netlist.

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
the port registers is checked by sign-off.

Wide register groups whose load follows a stage valid sit behind clock gates
(``ICGx1_ASAP7_75t_R``, behind a wrapper). The gate takes ``scan_en`` on its
test enable, and the wrapper ORs the synchronized reset into the enable so that
registers behind a gate see the reset edges even when their enable is low or
unknown.

Inside each core the ring domain hands an access to the core domain by a
request and acknowledge handshake with held data, through two-stage
synchronizers. The core's reset state is synchronized into the ring domain, so
the ring node answers an access to a core in reset at once instead of waiting
for it. Apart from the reset synchronizers, these are the only crossings.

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
raw reset through the synchronizer so that the tester controls it.

Registers reset synchronously because ASAP7 has no scan flop with an
asynchronous reset. Only control registers (valid bits, counters and state)
take a reset, and wide data registers take none.

What each reset does alone, when a domain counts as in reset, the minimum
lengths and the first cycle in which a port takes a transfer again are given
in *Kasai-NC interface*, section Resets.

Test
~~~~

The design has full scan. All registers are on scan chains except the
synchronizers. No chain mixes the two clock domains, so each core has a
core-clock chain and a ring-clock chain, the top has one of each, and the top
has 18 chains in all. The chains are stitched in the layout, which fixes their
order and lengths. Both clocks shift at 100 MHz, with ``scan_en`` also holding
the clock gates open.

Floorplan
---------

The strip is about 230 um wide and 970 um tall, fixed between the neighboring
clusters on the east and west, with the NoC router to the south. A band of
about 20 um on the south edge holds ``u_station0``, the ring head and the
reset synchronizers, next to the ports. Above it the four pairs stand with
channels of 10 um between them. The spine between the west and east columns
is 30 um wide to start, and holds ``u_station1`` to ``u_station3`` and the
repeaters of the spine buses. Each core is about 100 x 230 um, with all its
pins on the spine side. ``u_core(2k)`` is placed as drawn and ``u_core(2k+1)``
mirrored, so the same edge faces the spine.

Inside the west core (the east one is its mirror), the four synapse macros
stand in two columns of two along the west edge, 168 um tall, with their pins
facing east and a channel for pin access between the columns. The macros
block M1 to M4 and the core routes only to M5, so east-west routing passes
only between and around the macros. The columns must therefore leave the rest
of the height open. The banks stand in two stacks of four in the middle,
facing each other across the crossbar, and the lanes lie between the synapse
columns and the banks. The two lookup macros, the last-sent macro, the sweep,
the event FIFOs and the ring node sit on the spine side next to the pins.

The cores route signals on M1 to M5 and bring the supply out as M5 straps,
which are their block pins. The top routes signals up to M7. The spine buses
run vertically on M7 over the spine channel and the cores' spine-side edges,
with station taps on M6 and repeaters in the spine channel. M8 and M9 carry
only power.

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

which is 9,256 um2. The cell estimate of 34,000 cells fills a 100 x 220 um
core to 62%, so it stands for about 0.62 x 22,000 - 9,256 = 4,384 um2 of
standard cells (about 0.13 um2 a cell). At 60% the core needs
(9,256 + 4,384) / 0.60 = 22,733 um2, which is 227 um of height at a width of
100 um. We round it to 100 x 230 um, where the estimate gives 59%. The outline
is set from the first synthesis of the core and checked by the utilization
script at the floorplan.

The width of 100 um holds the two synapse columns (33.4 um), the two bank
stacks (16.7 um) and a spine-side macro (16.7 um) side by side, and leaves
about 33 um for the pin-access channel, the lanes, the crossbar and the
spine-side logic. The height of 230 um leaves 62 um open beside the 168 um
synapse columns for east-west routing.

Strip and channels
~~~~~~~~~~~~~~~~~~

The strip is two cores and the spine wide, 2 x 100 + 30 = 230 um. Its height
is the south band, four pairs and three channels, 20 + 4 x 230 + 3 x 10 =
970 um, which is about four times the width. The channels between the pairs
carry no planned signal route, and 10 um keeps them 2 um inside the
specification's limit of 12 um.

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
route.

Hop lengths
~~~~~~~~~~~

The longest hop, from the south band to ``u_station1``, is about 370 um. That
places ``u_station1`` level with the middle of pair 1, and the other stations
stand level with the middle of their pairs, with the cores' event pins
gathered at the same height on the spine-side edge. The other hops follow from
the pair pitch of 230 + 10 = 240 um.

========================================================  ==============
Hop                                                       Length, about
========================================================  ==============
ports to ``u_station0``                                   within the band
``u_station0`` to ``u_station1``                          370 um
``u_station1`` to ``u_station2``, ``u_station2`` to       240 um
``u_station3``
``u_station0`` to the pins of pair 0                      125 um
``u_station1`` to ``u_station3`` to the pins of their     15 um plus the
pair                                                      pin spread
ring, ``u_core(2k)`` to ``u_core(2k+1)``                  30 um
ring, ``u_core(2k+1)`` to ``u_core(2k+2)``                240 um
ring, ``u_core7`` back to the ring head                   850 um
========================================================  ==============

The ring hops are long but run at 10 ns, so they need repeaters and no
register. The station hops are checked by placed timing, and one that fails is
fixed as described under Latency.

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

In the scatter-add the loop runs from BK3's sum through the forwarding mux and
a 32-bit add back into BK3. The neuron comparisons that steer the mux do not
depend on the sum, so they are made a stage ahead and only the mux's data path
is in the loop.

The fetch stall is a register set from the registered counts of the lane
queues, so its paths are a short compare in front of it and its fan-out to the
hold of the registers from FA to MU1 behind it. The crossbar's grant and the queue pop that follows it remain in one
cycle. A stall taken in the same cycle as the grant would put the
grant-and-pop loop near 820 ps, which is why the stall is registered and the
spare entry exists.

The multiply is not a loop, but its split follows the same budget. An 8x8
Booth multiply with its final add is about 880 ps at RVT, and the kit's own
notes reached only 715 ps with 36% SLVT cells.

These figures are estimates. The loops are checked by placed timing at SS
with scan flops, clock gates, OCV and uncertainty, and by the SLVT count.

Port budgets
~~~~~~~~~~~~

The ingress and egress ports have 270 ps of input and output delay because the
router is adjacent. That leaves 680 - 270 - 20 = 390 ps, or about 370 ps after
OCV, between a port pin and ``u_station0``'s register, which stands in the band
next to the pins. The ring ports have 5 ns of the 10 ns ring period, and the
scan ports 40% of the shift period.

Each data and handshake input of a core is captured by a register at its pin,
and each such output comes from a register at its pin. The core's port budgets
therefore leave the core only the short wire between pin and register, and
give the rest of the cycle to the top's hop from the station. They are set in the core's
constraints and checked by flat timing.

Static IR drop
~~~~~~~~~~~~~~

The drops of the two levels add, and their sum must stay within 3% of the
supply for each rail. We give 2.25% (14.2 mV at 0.63 V) to the top and 0.75%
(4.7 mV) to each core.

==========================  =====  ========  =========
Macro                       Count  Each      Per core
==========================  =====  ========  =========
``fakeram_256x128``         4      3 mW      12 mW
``fakeram_256x64``          2      2 mW      4 mW
``fakeregfile_64x64``       8      1.5 mW    12 mW
``fakeram7_128x64``         1      1.5 mW    1.5 mW
==========================  =====  ========  =========

The macros draw 29.5 mW a core and 236 mW in the cluster, which is 375 mA at
0.63 V. Over the strip's 0.223 mm2 that is 1.06 W/mm2 before any logic power.
The kit's notes measured 2.7% at 1.6 W/mm2 with one source point for each bump
50 um apart, which scales to about 1.8% for the macros alone. A share of 2.0%
at the top would leave almost nothing for logic power, so the top gets 2.25%
and each core 0.75%.

In the analysis the supply comes from the chip's bumps, 50 um apart for each
rail, which puts about 90 bumps of each rail over the strip and about 4 mA of
macro current on each. Each bump is fed as its pad area on the M9 straps, not
as a single point, because the bump spreads its current over that area. The
drop is checked by sign-off at both levels.

Cell estimates and lanes
~~~~~~~~~~~~~~~~~~~~~~~~

The estimate is 34,000 cells a core and 28,000 at the top, so about 300,000 in
the cluster. These figures are set by the first synthesis of each level.

``LANES`` may be 4 or 8, and 8 is planned. With 4 lanes the core has four
banks of ``fakeregfile_128x64`` (8.36 x 33.6 um, 256 neurons each), consumes
half a synapse word a cycle and its throughput halves. It has about 35% fewer
cells (about 22,000), 11 macros of 8,507 um2, and its outline would be derived
again from its first synthesis. The throughput targets scale with the lanes, at
one update a cycle for each lane on conflict-free rows and 0.625 on random
targets.

Protocol models
---------------

Two protocol models in Murphi cover the parts of the design whose ordering and
replay rules carry its function. They run outside CI with ``make model``.

The scatter-add model follows the core's pipeline cycle by cycle, one rule
firing per clock edge, at the smallest size at which requests collide: two
lanes, two banks, four neurons, three axons with rows of up to two words, an
event FIFO of two, lane queues of two entries and a spare, and two spikes a
timestep. Its rows are chosen so that two lanes meet on one bank and on one
neuron. It contains the input register, the event FIFO, LK0 and LK1, the fetch
and the stages to MU1 with the registered stall, the lane queues with the
two-entry look-ahead, the round-robin crossbar, the bank pipelines with
forwarding, and the end-of-timestep drain and sweep. It checks that each update
is applied once and lands in its own bank, that no queue overflows, that the
sweep starts only after every earlier spike is written and runs alone, and
that the core always drains. The values are counts modulo 8 rather than real
sums, and the multiply, the target arithmetic and the sweep's arithmetic and
egress are left out. To keep the state space finite, the pre-activations
return to zero at the end of each sweep.

The spine model contains the stations' ingress fork with per-slot delivery
and delivered bits, the egress merge, and the end-of-timestep ordering. It
checks that no flit is lost or duplicated, that each core receives its flits
in order with each end flit behind the spikes before it, and that the spine
cannot deadlock.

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
``FIGURE dense_updates_per_cycle``      core        conflict-free rows, from the first to the last
                                                    bank write of the phase
``FIGURE random_updates_per_cycle``     core        random targets, from the first to the last bank
                                                    write of the phase
``FIGURE ingress_latency_cycles``       top         ingress port to the input register of the
                                                    farthest pair, without contention
``FIGURE egress_latency_cycles``        top         output register of the farthest pair to the
                                                    egress port, without contention
======================================  ==========  ================================================

Sign-off adds mutants, from the first landing whose bench passes, and
coverage from RTL freeze. Short scripts of our own cover what sign-off does
not: a scan shift simulation through every chain, a four-state simulation in
which no control output is unknown after reset, flat timing across both
levels, the latency counts on the flat routed netlist, and a check in CI that
holds the placed design to the floorplan and scan targets.
