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
  allow.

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

To see the check fail, we applied the mutation by hand to a copy of the RTL
under ``build/`` (a parameter of the synchronizer that ties A1 to 1, set only
for ``u_core3``) and ran a copy of the run script on it. Every run passed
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
