Latency counts on the flat routed netlist
=========================================

The specification bounds two paths without contention at 6 cycles each: from
the ingress port to the input register of the farthest core, and from a core's
output register to the egress port. The design gives 5 and 4. The target
``make flat-latency`` ran the cluster testbench's latency case on the routed top
(``build/flow_top/.../6_final.v``) with all eight ``u_core*`` instances taken
from the routed core (``build/flow/neuron_core/.../6_final.v``), both built
from commit 946e908. The kit's cell models were used, with run-time copies for
LVT and SLVT, together with the project's memory, clock-gate and AND-OR models
in ``tb/models``. The simulator ran four-state from unknown registers with zero
delay. ``scan_en``, ``scan_in`` and ``test_mode`` were held at 0.

::

    make flat-latency          # or tb/run_flat_latency.sh [--ingress-bound N] [--egress-bound N]

How the bench measures
----------------------

The top bench sees only the ports, so it times one round trip per core (from
the end flit taken at ingress to that core's first event at egress) and gives
half of the difference between the farthest pair and pair 0 to each
direction, on top of an assumed 2 cycles in and 1 out for pair 0. It reaches no
RTL names, so it runs on the netlist unchanged. It cannot see a cycle that is
added on the path of every core, though, because all round trips then grow
together and their difference stays the same.

The run therefore also counts cycles at the pins of every core.
``tb/kasai_nc_latency_tb.sv`` instantiates the unchanged bench and samples the
``event_in_*`` and ``event_out_*`` pins of each ``u_core*``. These pins exist in
the flat netlist because the cores stay separate modules. Every flit is matched
by its content from the ingress port to the core, and from the core to the
egress port. The counts are taken for the flits of the latency case, where one
core at a time is busy. The run fails unless both benches pass, all four
figures are printed, each is within its bound, and the round-trip figures equal
the pin counts.

Results
-------

=========  =====================  =====================
Core       ingress, cycles        egress, cycles
=========  =====================  =====================
u_core0/1  2                      1
u_core2/3  3                      2
u_core4/5  4                      3
u_core6/7  5                      4
=========  =====================  =====================

::

    round trip u_core7: 81 cycles
    FIGURE ingress_latency_cycles 5
    FIGURE egress_latency_cycles 4
    summary: 23797 clk cycles, 6473 ring cycles, 7638 egress flits, 95 ring packets checked, no misses
    pins u_core7: ingress 5 cycles, egress 4 cycles; 191 flits in and 874 out over the run
    FIGURE pin_ingress_latency_cycles 5
    FIGURE pin_egress_latency_cycles 4
    FLAT LATENCY PASS

The counts equal the RTL's (``--rtl`` gives the same table) and the
specification's k/2 + 2 and k/2 + 1. All 7,638 egress flits of the workload
were matched to a core. The target takes about 6 seconds, and seeds 1 and 2
gave the same figures. The other eight bench runs also pass on the flat
netlist, in 7 to 16 seconds each.

Failing inputs
--------------

With ``LATENCY_INGRESS_BOUND=4`` the target fails::

    ingress at the core pins: 5 cycles, bound 4: exceeded
    ingress from round trips: 5 cycles, bound 4: exceeded
    FLAT LATENCY FAIL
    make: *** [flow/latency.mk:14: flat-latency] Error 1

In a copy of the top netlist, one register stage was added on
``event_in_valid`` and ``event_in_data`` of every core. The pin counts rose to
6 cycles at ``u_core6`` and ``u_core7``, while the bench still printed 5 and 4
(every round trip grew from 75..81 to 76..82). The run failed all the same,
because a plain register breaks the ready handshake, and the bench lost flits
later in the workload (``BENCH FAIL``, 3,722 misses).

Simulator
---------

Verilator took 44 minutes to build the eight routed cores. With the kit's flop
tables, a flop on a deeper clock branch then took its neighbour's new value in
the same edge, so reset released early and ring bytes skipped a stage. A
10 ps delay on the flop outputs removed that race in a two-flop test, but one
routed core under the core bench then printed nothing past its first line in
five minutes. The four-state simulator had neither problem, so the run
uses it (see the tools README).

Unchecked
---------

* Counts with contention. Only the latency case, where one core is busy at a
  time, is counted, as the specification defines the bound.
* Timing. The run has zero delay; setup and hold are left to flat timing.
* A random two-state start. Only the four-state start from unknown registers
  was run.
