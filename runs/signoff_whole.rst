Whole sign-off runs
===================

neuron_core, run neuron_core.whole
----------------------------------

The first whole ``signoff run`` of the core, on commit c555445's layout (the
routed layout of core-r1), took 27 minutes with ``-j 4``.

::

    SIGNOFF FAIL neuron_core (not signed off): 24 passed; failed: gatesim,
    structure, crossings, ir, record; not applicable: frozen, antenna,
    rebuilt, levels, faults

Passed: lock, design, bench, coverage, mutants, size, equiv, rtl, placement,
macros, grid, routing, power (134.5 mW), drc, lvs, corners, parasitics, slack
(setup +15.8 ps, hold +9.4 ps), clocks, electrical, sdc, constrained,
exceptions and goals (dense 1.0 and random 0.75 updates a cycle a lane,
against 1.0 and 0.625). ``lvs`` notes that ASAP7 has no LVS deck, so the GDS's
metal and vias were traced to the cells' pins and no device was extracted.

Failed, with cause and what followed:

* structure: 25 constant outputs (the source-core field and the reserved
  egress bits) and 25 unread inputs (the mask field and the reserved ingress
  bits) were not listed. They are now allowed with their reasons, and
  ``--only structure,crossings`` then passed structure.
* crossings: 1,654 unlisted crossings. After the handshake's request,
  acknowledge and core-reset state were listed as synchronizers and its held
  fields as qualified data, 377 remain, all from ``rst_n`` through the
  consensus term that synthesis keeps in the reset synchronizer's
  ``test_mode`` bypass mux. Open; the bypass needs another form.
* ir: 1.059% on VDD and 0.998% on VSS against 0.75%, worst at bank 4's
  register file. Open.
* gatesim: 16 of 18 items failed from the all-ones start only: the bench
  scored an end flit in cycle 2, before the reset had acted. The bench now
  scores transfers only after the first reset; gatesim was not run again.
* record: ``runs/signoff.csv`` had no row for the core.

neuron_core, run neuron_core.whole2
-----------------------------------

The second whole run of the core, on the layout of commit 140588c (run
core-r2: the reset synchronizer's bypass as a fixed cell, the functional
views written with ``test_mode`` low), took 26 minutes with ``-j 4``::

    SIGNOFF FAIL neuron_core (not signed off): 26 passed; failed: gatesim,
    record; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults

======================  ==========================  ==========================
Check                   neuron_core.whole           neuron_core.whole2
======================  ==========================  ==========================
crossings               377 unlisted, from rst_n    pass
structure               25 + 25 unlisted bits       pass
gatesim                 16 of 18 fail from ones     18 of 18 runs pass from every start
ir                      1.059% VDD, 0.998% VSS      unchanged (grid unchanged)
slack, setup / hold     +15.8 / +9.4 ps             +18.9 / +9.2 ps
power                   134.5 mW                    134.0 mW
coverage                pass                        794 of 794 lines, 327 of 327 branches
mutants                 28 of 30, 19 of 20          28 of 30, 19 of 20
======================  ==========================  ==========================

gatesim's only failing item is the pending row that it made stale, which is
removed. ``record`` fails because the figures were not written with
``--record``; the run that closes the IR drop will write them.

neuron_core, run neuron_core (whole, recorded): SIGNOFF PASS
------------------------------------------------------------

The third whole run of the core, with ``--record``, on the layout of commit
368f4f3 (run core-r3: the denser M5 straps of ``runs/core_ir.rst`` and a tie
cell for each constant output, ``runs/top_lvs.rst``), took 30 minutes with
``-j 4``::

    SIGNOFF PASS neuron_core: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

======================  ==========================  ==========================
Figure                  neuron_core.whole2          neuron_core (recorded)
======================  ==========================  ==========================
ir, VDD / VSS           1.059% / 0.998%             0.391% / 0.371%
slack, setup / hold     +18.9 / +9.2 ps             +10.9 / +9.9 ps
power                   134.0 mW                    134.3 mW
wire length             459,818 um                  460,870 um
======================  ==========================  ==========================

``record`` is not applicable in a run that writes ``runs/signoff.csv``; the
next run compares against it.

kasai_nc, run kasai_nc.whole
----------------------------

The first whole run of the top, on the layout of top-r1 (commit c555445),
with ``-j 6``, took about 60 minutes, most of it DRC::

    SIGNOFF FAIL kasai_nc (not signed off): 23 passed; failed: crossings,
    power, ir, lvs, clocks, levels, record; not applicable: frozen, antenna,
    rebuilt, faults

DRC passed (the deck ran on 533 of the die's 2,664 windows, and the markers
of the 17 rules that stock blocks break too are not judged), as did goals
(latencies of 5 and 4 cycles against 6). The rest:

* passed: lock, design, bench, coverage, mutants, gatesim (18 of 18, from
  random and all-ones starts), size, structure, equiv, rtl, placement,
  macros, grid, routing, parasitics, electrical, slack (setup +5.2 ps, hold
  +1.4 ps), corners, constrained, exceptions and sdc;
* clocks: port skew 43.9 ps at SS against 34 ps, ``u_station0`` clocked about
  31 ps after the mean;
* crossings: the top's own reset synchronizers, the cores' reset pins, the
  scan inputs in ``func`` and the cores' constant egress bits were unlisted.
  They are listed now; 700 paths remain through the reset bypass's consensus
  term, as in the core;
* lvs: 8 shorts in the top's GDS, each joining four nets; the cause is not
  yet found;
* power and ir: the workload ran ``ring_clk`` at 2.5 ns, which the ``func``
  mode does not sign off; the configuration now runs it at 10 ns, not run
  again since;
* levels: the core's whole run is not PASS.
* record: ``runs/signoff.csv`` has no row for the top yet.

kasai_nc, run kasai_nc (whole, recorded): SIGNOFF PASS
------------------------------------------------------

The second whole run of the top, with ``--record`` and ``-j 6``, on the
layout of commit 421234d (run top-r2), after the core's recorded run, took 66
minutes, 55 of them DRC::

    SIGNOFF PASS kasai_nc: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

======================  ==========================  ==========================
Check                   kasai_nc.whole              kasai_nc (recorded)
======================  ==========================  ==========================
crossings               700 unlisted, from rst_n    pass
clocks, port skew clk   43.9 ps at SS               23.6 ps at SS (limit 34)
lvs                     8 shorts                    0 shorts, 0 opens
power                   ring clock at 2.5 ns        1,077 mW at the signed-off periods
ir, VDD / VSS           not computed                1.435% / 1.419% (limit 2.25%)
slack, setup / hold     +5.2 / +1.4 ps              +5.1 / +3.3 ps
levels                  core not PASS               pass
drc                     pass                        pass (533 of the die's windows)
mutants                 29 of 30, 19 of 20          28 of 30, 19 of 20
======================  ==========================  ==========================

The fixes are recorded in ``runs/top_lvs.rst`` (shorts), ``runs/top_ir.rst``
(bump feed points and grid) and ``runs/top_port_skew.rst`` (clock trunk, ring
clock repeaters, clock gates). The worst setup path is the staged reset from
``u_rst_sync`` to ``u_station1`` (+5.1 ps at SS), and the ingress paths into
``u_station0``'s clock gates are within a few picoseconds of it, so the top's
margins are thin.
