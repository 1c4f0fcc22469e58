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
