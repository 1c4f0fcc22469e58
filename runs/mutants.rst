Mutants and coverage of the benches
===================================

The sign-off command's mutant check was run at both levels on commit
3999b8e, then again after the benches were extended (commit 4cf7863), each
time with ``-j 3``. Coverage was run on the extended benches.

================  ======================  ======================  =========  =========
Level             First draw (all/ctrl)   Extended (all/ctrl)     Lines      Branches
================  ======================  ======================  =========  =========
neuron_core       passed, 5 survivors     28 of 30, 19 of 20      98.06%     97.71%
kasai_nc          passed, 5 survivors     29 of 30, 19 of 20      98.23%     97.98%
================  ======================  ======================  =========  =========

The bars are 26 of 30 over all modules and 14 of 20 in control logic. The
first draw took 224 s at the core and 804 s at the top.

Survivors and their answers
---------------------------

Caught by new cases:

* ``row_lookup.v``, bit 1 of ``ram_enable_q`` stuck at 1: the ring run now
  writes lookup offsets 37 and 293 (one word address in both macros) and reads
  the other back.
* ``ring_node.v``, ``command_q[6]`` stuck at 0: commands 0x41, 0x42, 0x43,
  0x11 and 0x21 must return the error status.
* ``row_lookup.v``, ``ram_address_q[6]`` stuck at 0 in ``u_core6``: lookup
  offsets 0 and every power of two up to 256 are written and read back in
  every core.
* ``multiply_lanes.v``, ``mu_valid`` stuck at 0 in the busy term of
  ``u_core2``: every core gets a one-word row with its end flit right behind.

Left standing, since each changes no behaviour that *Kasai-NC interface*
defines at the ports (reasoned from the RTL, not proved):

* ``lane_queue.v``, ``valid_q[1]`` stuck at 1 in a slot's hold term: with
  place 1 empty the queue holds at most one entry, so a falsely used slot only
  makes the push take another free slot.
* ``clock_gate.v``, ``scan_en`` stuck at 1 on bank 3's BK1 gate: those
  registers then load every cycle, but they are read only in the cycle after
  a valid update, when the gate loads them anyway.
* ``core_control.v``, ``pending`` inverted for ``wait_target_q``: the value is
  read only while waiting, and the field it copies is held by the ring node
  from before the request until the acknowledge.
* ``bank_arbiter.v``, ``masked[0]`` stuck at 0 in ``u_core1``'s bank 3: the
  priority bit it masks is set only by reset, so one grant is delayed by a
  cycle once after reset; only throughput changes.
* ``ring_node.v``, ``request_offset`` loaded every cycle, and
  ``request_live_q`` stuck at 1: both differ only when a request is still up
  when the next packet's address passes, which the interface's clocks never
  allow. The first is caught since by the top bench's ``ring_miss`` run, which
  runs the ring faster than the core clock (section Ring accesses that miss
  their packets below).

Coverage exclusions, in ``signoff/*.toml`` with their reasons: the ring node's
byte index saturating in a frame of 64 bytes, the ring node's paths for a core
answer that misses its packet (exercised by the ring node's unit bench at a
clock ratio of three), and two control lines of ``core_control`` reached only
by a ring reset in one exact cycle at a ring clock faster than 10 ns, which no
case drives.

Test-mode reset of a core
-------------------------

A later draw on the top, on the RTL of commit ced5766, left one survivor that
the earlier draws did not contain: in ``u_core3`` the raw reset at pin A1 of
the synchronizer's bypass cell (``u_rst_sync.u_bypass``) stuck at 1. With
``test_mode`` high the core-clock domain of that core then never enters reset.
The bench pulsed the resets in test mode, but only the top's own readies were
checked, and these come from the top's synchronizer.

The ``reset_core`` run now ends with a test-mode ``rst_n``. Every core is given
THRESHOLD 9 and SHIFT 2, then spikes and an end of timestep while egress is
held, so each core has a sweep stalled on egress and spikes queued behind it.
``rst_n`` is then held low for 6,000 ``clk`` periods with ``test_mode`` high,
and each core is read over the ring and must answer with the reset status.
After the reset, ``test_mode`` returns low and egress is released. No core may
send anything, THRESHOLD and SHIFT must read 0 in every core, and after a
clear each core's sweep must match the model's with both registers at 0. The
run takes 5.3 s instead of 4.5 s.

To show the check failing, the mutation was applied to a copy of the RTL
under ``build/`` (a parameter of the synchronizer that ties A1 to 1, set only
for ``u_core3``), and a copy of the run script was run on it. Every run passed
except ``reset_core``, which failed with 220 misses, the first ones being:

.. code-block:: text

    ring packet 59 (route 03 command 01 address 4000): u_core3 answered status 01 while rst_n held it in reset
    ring packet 59 (route 03 command 01 address 4000): data back 00000000000000000000000000000009, expected 00000000000000000000000000000000
    u_core3: unexpected event neuron 132 delta 40, nothing expected
    ring packet 70 (route 03 command 01 address 4000): data back 00000000000000000000000000000009, expected 00000000000000000000000000000000
    u_core3: expected event neuron 128 delta 25, seen neuron 129 delta 12

The same copy passed the ``reset_core`` run of the bench and case file from
before the change.

The sign-off command's mutant check on the top (``-j 3``, 906 s) drew the same
mutants as before and now catches this one in the ``reset_core`` run:

========  ===========  ===========  =======================
Draw      Before       After        Survivors after
========  ===========  ===========  =======================
all       28 of 30     29 of 30     12
control   19 of 20     19 of 20     90
========  ===========  ===========  =======================

Both remaining survivors are those answered in the list above
(``bank_arbiter.v`` in ``u_core1``'s bank 3 and the ring node's
``request_offset``).

Ring accesses that miss their packets
-------------------------------------

The ring node's survivor in the top's control draw (number 90:
``request_offset`` of ``u_core1``'s ring node loaded in every ``ring_clk``
cycle, instead of only when a request starts) was answered above by the
interface's clocks. The interface also defines what happens when the ring
clock is faster than a third of the core clock: an access can miss its
packet, the status says busy, a write or a clear may still take effect, and
the core finishes the access before it takes the next one. No run tested
that, and it is where the mutant shows. A missed write is still crossing into the core
when the next packet's address bytes pass the node, so with the mutant the
write lands at the next packet's offset.

The top bench now has a tenth run, ``ring_miss`` (``+ring_ns=2.1``). It gives
every core its own old values at twelve locations, every target at offsets 0
and 1 and the lookup and synapse memories also at 0x16A, all with distinct low
bits. At ring periods of 200, 120, 860 and 100 ps it then sends packets back
to back, one frame-low cycle apart, each naming another target and offset
than the one before. At 100 ps every core gets missed writes followed by a
clear addressed to no core and by the next core's write. A packet addressed
to a core must answer exactly done or exactly busy, a busy answer must leave
the data bytes as sent, a done read must return its own location's value, and
each phase must have at least 16 busy answers. At 2.1 ns every tracked
location is read back, and it must hold its old value or a value that a
packet addressed to it wrote (the new one if that write answered done).

The first version of the case (commit 1b0c9f2) failed on a copy of the RTL
in which every ring node let its command, target and offset follow the
passing packets, but the sign-off command's draw, which changes only the
offset of one core's node, survived it (run on the top with
``--only lock,design,bench,coverage,mutants``, ``-j 6``): a write that lands at
the next packet's offset within its own target mostly hit a location that
was not read back. The case was then made to put every such landing on a
read-back location (commit 2488a41). It fails on scratch copies of the RTL
with the offset alone, the target alone or the command alone following the
passing packets, in any one of the eight cores (24 copies, 10 generator seeds
each), and passes on the RTL. Its first failing line with the offset fault in
``u_core1``::

    ring packet 200 (route 01 command 01 address 1000): data back bb2c...878c6571, expected 7f2f...ef4ce072 or eb9f...339e15b2, bits 31:0 as sent by write packet 166

The sign-off command's mutant check on the top then drew the same mutants
and caught number 90 in the ``ring_miss`` run:

========  ===========  ===========  =======================
Draw      Before       After        Survivors after
========  ===========  ===========  =======================
all       29 of 30     29 of 30     12
control   19 of 20     20 of 20     none
========  ===========  ===========  =======================

The run took 524 s with ``-j 6``. The bench passed its 14 items (ten runs,
with the figures), and coverage its 8. ``ring_miss`` reaches three of the
five ring node lines that the coverage exclusion listed (a launch that waits
for a request, a write blocked by an open request, and a read whose answer
missed its first data byte), so the exclusion keeps only the two that need a
core reset while an access is open. The ten runs take about 35 to 45 s in
Verilator, depending on the machine's load, against the 40 s that the sign-off
command asks for. Gate-level simulation of the ten runs passed on the synthesized and
the routed netlists of the closing run's layout (``--only gatesim``, 20 of 20
items, on the bench of commit 1b0c9f2).

The top's remaining survivor (``bank_arbiter.v`` in ``u_core1``'s bank 3) and
the core's three stay answered by reasoning, as listed above.

Ring resets that meet open accesses
-----------------------------------

The core's control survivor (number 105: ``wait_target_q`` of
``core_control`` loaded in every cycle without a pending request, instead of
only with one) was answered by the ring node holding the request's fields
until the acknowledge. That holds until a ring reset drops the request while
the core still works on it. The interface says that the access then completes
in the core with its result dropped, and that a packet reaching the core
while it is still open returns busy and does nothing (reads of THRESHOLD,
SHIFT and STATUS aside, which are served). With the mutant, the
core's wait follows the next packet's target and can wait for the wrong
memory.

The core bench has a tenth run, ``ring_reset_open``. At ring periods of 0.2,
0.1 and 0.05 ns it hands the core a lookup, synapse, pre-activation or
last-sent read or write, or a clear, resets the ring at delays of 0 to about
4 ns after the access was handed on (351 instances), and sends a packet to
the same core with another target and offset as soon as the ring domain takes
bytes again. It checks that packet's answer (done and correct, or busy and
nothing done), that the earlier write landed only at its own location if at
all, that a clear ran in full or not at all, and that reads, writes, rows and
sweeps work afterwards against the reference model. Each period must show
the earlier writes and clears reaching the core.

With the ring reset held for the interface's minimum as it then stood, 4
``ring_clk`` periods, the run failed on the RTL at 0.1 and 0.05 ns with 21
misses, and passed at 0.2 ns. A ring reset of 0.4 or 0.2 ns is shorter than
the core's synchronizer of the request and its access, so the next packet can
replace the ring node's held offset and data before the core starts the
earlier write, and at 0.05 ns the core can miss the request's fall altogether
and hand the earlier access's answer to the next packet::

    MISS cycle 147369 ring cycle 40402: target 0 offset 42 reads ...cacf88f71bf03c61 after a lookup write met by a ring reset 3 cycles of 0.10 ns after it was handed on to offset 85; it held ...387a8b1f5c36e315
    MISS cycle 139905 ring cycle 38173: read of target 2 behind a lookup read met by a ring reset 30 cycles of 0.10 ns after it was handed on returned ...1acce9734c20ff44, not ...63bdfc33

The minimum was wrong, not the RTL. The interface now asks ``ring_rst_n`` to
last 4 ``ring_clk`` periods and 16 ``clk`` periods, whichever is longer (40 ns
in ``func``, where the ring period is 10 ns, so nothing changes there), and
``doc/design_review.rst`` lists it as row M5. With the reset at that minimum
the run passes on the RTL at all three periods, 1.9 s in Verilator, and every
write and clear kind reached the core in each period.

With that minimum the mutant no longer shows: the earlier access ends during
the reset, before the next packet can change the held fields, so a copy of
the RTL with the mutant passed the run. The core's whole mutant check on
commit b1406fe (``--only lock,design,bench,coverage,mutants``, ``-j 4``,
212 s) drew the same mutants and left the same three survivors, so number
105 stays answered by reasoning, now with this reason: it changes the
outputs only with a ring reset shorter than the interface's minimum.

The run reaches both ``core_control`` lines that the core's coverage
exclusion listed, so that exclusion is gone, and one of the ring node's
(a read whose answer missed its first data byte).

Station 0's port registers
--------------------------

After the change to ``u_station0`` (commit 2b58d1b, ``runs/top_port_paths.rst``)
the sign-off command's mutant check on the top (``-j 3``, 924 s) drew a new set
of mutants, since the draw follows the synthesized design:

========  ===========  =======================
Draw      Caught       Survivors
========  ===========  =======================
all       29 of 30     13
control   20 of 20     none
========  ===========  =======================

Survivor 13 is the bank arbiter's ``masked[0]`` stuck at 0 in ``u_core1``'s
bank 3, the mutant answered in the list above under its earlier number. Of the
draw's mutants in the changed files, the command judged one equivalent (number
3, the kind bit stuck at 0 where ``u_station1`` clears slot 1's valid bit of
an end flit, a bit that station 0 has already cleared in every end flit that
it sends up).
Coverage of the top passed with the same exclusions, and the bench its ten runs.

Macro clock gates
-----------------

After the clock gates in front of the core's macros (commit 09fe3d9,
``runs/core_power.rst``) the sign-off command's mutant check on the core
(``-j 3``, 280 s in the review of the change and 298 s once the checker below
existed) drew a new set:

========  ===========  =======================
Draw      Caught       Survivors
========  ===========  =======================
all       28 of 30     1, 106
control   18 of 20     14, 96
========  ===========  =======================

Numbers 1, 14 and 106 are the mutants answered above under their earlier
numbers 1, 13 and 105 (the lane queue's ``valid_q[1]`` stuck at 1, ``scan_en``
stuck at 1 on bank 3's BK1 gate, and ``pending`` inverted in
``wait_target_q``'s logic). Number 96 is new: the reset term inverted in the
last-sent macro's clock gate (``gate_enable = enable | rst_n``), so the macro
is clocked in every cycle outside reset. The macro ignores an edge whose enable
is low, so no port or register of the core can see this mutant, only the power.

The better test is ``tb/macro_clock_check.sv``, a checker bound to every memory
wrapper, which fails when a macro clock rises after a cycle in which its
enable, the synchronized reset and ``scan_en`` were all low. The core and
cluster bench scripts compile it, and ``make macro-clock-check-open``, which
runs in CI, builds the mutant as a copy and shows the checker failing::

    [43000] %Error: macro_clock_check.sv:58: Assertion failed in neuron_core_tb.dut.u_sweep.u_last_sent.u_macro_clock_check:
    ... macro clock rose at 43180 after a cycle with its enable low

The sign-off command's draw cannot count that catch. Its design check refuses
a bench that reaches inside the design (``bench/inside`` on the ``bind``
lines), and it simulates its mutants flattened, without the wrapper modules
that the checker binds to. So number 96 stays a survivor of the command's
control draw, caught by the project's own bench runs. The control draw's bar
is 14 of 20.

The top's draw on the same RTL (``make ci``'s mutant check of the top on
commit b72c542, ``-j 3``, 909 s) caught 28 of 30 and 20 of 20. Its survivors
are number 13, the bank arbiter's ``masked[0]`` answered above, and a new one,
number 22: ``test_mode`` stuck at 0 in the reset synchronizer's
``run_rst_n = stage4_q & ~test_mode`` (in ``u_core2``'s ``u_rst_sync``). In
test mode the synchronizer's output then falls two clock edges after the raw
reset instead of with it, and rises with it as before. The benches hold every
test-mode reset for many cycles, so no port or register sees the difference.

The better test is ``tb/reset_bypass_check.sv``, a checker bound to every
``reset_sync``, which fails when the output and the raw reset differ while
``test_mode`` is high. Both bench scripts compile it, ``make
reset-bypass-check`` runs the core bench's and the top bench's ``reset_min``
runs with it, and ``make reset-bypass-check-open``, also in CI, runs the core
run on a copy with this mutation, which fails::

    [49390000] %Error: reset_bypass_check.sv:32: Assertion failed in neuron_core_tb.dut.u_rst_sync.u_reset_bypass_check:
    ... rst_n 1 and arst_n 0 differ at 49389625 with test_mode high

As with number 96, the sign-off command's draw cannot count this catch.
