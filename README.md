# Kasai-NC

Kasai-NC is the neuron-core cluster of a neuromorphic inference processor, in
ASAP7 at 1.47 GHz (680 ps at SS, 0.63 V, 100 C). Eight hardened `neuron_core`
partitions, each with 1,024 sigma-delta neurons and 15 SRAM macros, stand in
four mirrored pairs around an event spine in the top level, `kasai_nc`. Spikes
enter on the south edge, climb the spine through one station per pair and are
delivered by core mask; each core applies its synapse rows to its neurons'
pre-activations and, at the end of a timestep, sends the changes of their
outputs back down the spine. A byte-wide register ring at 100 MHz loads the
memories and thresholds.

<img src="runs/pictures/top_routed.png" alt="kasai_nc routed" height="420"> <img src="runs/pictures/core_routed.png" alt="neuron_core routed" height="420">

Both levels routed to GDS (runs core-r3 and top-r2 of [runs/runs.csv](runs/runs.csv)).

**Signed off: SIGNOFF PASS at both levels** (`neuron_core` and `kasai_nc`, recorded whole runs of the layouts of commit 421234d; [runs/signoff_whole.rst](runs/signoff_whole.rst)).

## Targets and results

Figures are from commit 421234d, the layouts of the recorded whole sign-off
runs (the core's layout has not changed since commit 203f231), unless the row
says otherwise. Slack is sign-off's, from the routed layout with extracted
parasitics, worst of the `func` and `shift` modes at SS, TT and FF.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C | 680 ps | core setup +10.9 ps, top +5.1 ps | core-r3, top-r2 (sign-off slack) |
| hold, 8 ps uncertainty | >= 0 | core +9.9 ps, top +3.3 ps | core-r3, top-r2 (sign-off slack) |
| flat timing across both levels | >= 0 | setup +5.1 ps (func SS), hold +3.3 ps (FF) | flat-r4 on sign-off's parasitics ([doc/bus_plan.rst](doc/bus_plan.rst)) |
| ingress latency to the farthest core | <= 6 cycles | 5 | top bench (RTL) and `make flat-latency` (flat routed netlist) |
| egress latency from the farthest core | <= 6 cycles | 4 | top bench (RTL) and `make flat-latency` (flat routed netlist) |
| updates a cycle, conflict-free rows | 8 | 8.00 | core bench, workload run |
| updates a cycle, random burst | 5 | 6.00 | core bench, workload run |
| SLVT share of cells | <= 32% | core 7.8%, top 17.7% (placed) | figures-core, figures-top |
| core utilization at the floorplan | 60% | 60.0% | figures-core |
| channels between pairs | <= 12 um | 9.18 um | layout check |
| skew at port registers (top, clk) | 5% of the period (34 ps) | 23.6 ps at SS | top-r2 (sign-off clocks) |
| static IR drop per rail | 2.25% top, 0.75% core, 3% in all | core 0.391% / 0.371%, top 1.435% / 1.419% (VDD / VSS) | core-r3, kasai_nc.pir3 |
| router DRC violations | 0 | 0 at both levels | core-r3, top-r2 (sign-off routing) |
| cells, core (estimate 34,000) | planned 68,000 x 1.5 | 33,372 synthesized | core-r3 |
| cells, top (estimate 28,000) | planned 56,000 x 1.5 | 6,903 synthesized | top-r2 |
| mutants caught | 26 of 30, 14 of 20 in control | core 28 / 19, top 28 / 19 | whole sign-off runs |
| coverage, lines and branches | 90% | 100% of both outside the listed exclusions, both levels | whole sign-off runs |
| equivalence of the routed netlists | proved | proved at both levels | CI, `make equivalence` |
| scan shift through every chain at 10 ns | all pass | core 2 of 2, top 18 of 18 (final placements) | scan-shift-core, scan-shift-top |

The IR figures include the macros' own Liberty clock-pin power besides the
specification's estimates, about four times the estimated macro power; the
specification's section on static IR drop explains this.

## Status

Closed: the RTL of both levels at full size with `LANES = 8`, frozen at commit
946e908 (the specification's section on RTL freeze); both benches pass;
mutants and coverage pass at both levels; the Murphi models of the
scatter-add pipeline and the spine pass, and their failing variants fail; both
levels are synthesized, placed on the designed floorplan, clock-tree built,
routed without router violations and written to GDS; both levels pass every
check of their whole sign-off runs (SIGNOFF PASS, [runs/signoff_whole.rst](runs/signoff_whole.rst));
the routed netlists are proved equal to the RTL; `signoff run --early` passes
at both levels; flat timing across both levels meets in both modes at SS and
FF; both latency bounds hold on the flat routed netlist.

Open:

* The top's margins are thin (+5.1 ps setup, +3.3 ps hold), and its clock
  tree's result moves by tens of picoseconds with small layout changes, which
  [runs/top_port_skew.rst](runs/top_port_skew.rst) describes.
* The four-state simulation (R6) runs in `make signoff`
  (`make four-state-core`, `make four-state-top`), outside CI.

The top bench measures the latencies from the ports as round trips and splits
them; `make flat-latency` also counts them at the cores' pins on the flat
routed netlist, where both methods give 5 and 4 cycles
([runs/flat_latency.rst](runs/flat_latency.rst)).

## Using the repository

The test command, which CI runs on every landing through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench and coverage checks and its mutant
check at both levels, the layout flow of both levels at full size to GDS, the
project's layout checks, `signoff run --early` on each placed level,
sign-off's macros, grid, routing and slack checks on each routed level, the
equivalence proofs of the routed netlists, the core's scan shift and the
latency counts on the flat routed netlist. Other targets:

| target | what it does |
| --- | --- |
| `make bench` | lock, design, bench and coverage checks at both levels |
| `make mutants` | mutant check at both levels |
| `make flow` | both levels to GDS: the core, its views, then the top |
| `make routed` | sign-off's macros, grid, routing and slack checks on the routed levels |
| `make equivalence` | proofs of the routed netlists against the RTL |
| `make scan-shift-core`, `make scan-shift-top` | scan shift through every chain at 10 ns (the top takes about 40 minutes) |
| `make signoff` | everything that signs the design off (below) |
| `make signoff-core`, `make signoff-top` | whole `signoff run` of one level, the core first |
| `make four-state-core`, `make four-state-top` | four-state `reset_min` run of each bench: no control output unknown after reset |
| `make figures-routed` | SLVT share, utilization, the top's aspect and channels, port skew at SS and FF, and the clock across each hop (after `make flat-timing`) |
| `make check` | floorplan and scan targets on the placed layouts |
| `make early` | `signoff run --early` on each level's placed DEF |
| `make pictures` | the layout pictures in runs/pictures |
| `make flat-timing` | flat timing of both levels in both modes at SS and FF, on the parasitics of each level's sign-off run (`make signoff` first) |
| `make flat-latency` | latency counts of the top bench on the flat routed netlist |
| `make handoff` | hand-off views of both levels in `build/handoff`, read back and checked ([doc/integration.rst](doc/integration.rst)) |
| `make handoff-damaged` | the hand-off check on damaged copies of the top's views, which it must fail |
| `make bump-sources` | the bump feed points of the top's IR analysis |
| `make model` | the Murphi models of the scatter-add pipeline and the spine (outside CI) |

`build/` holds every result and is rebuilt from committed files; a stage is
redone when the content of its inputs changes.

### Sign-off

    make signoff SIGNOFF_FLAGS=--record

builds both levels to GDS, then runs two lanes side by side. One runs the
whole `signoff run` of the core (`-j 4`, about 30 minutes) and of the top
(`-j 6`, about 66 minutes), then `flat-timing` and `figures-routed`. The
other runs the project's own checks: the layout checks, the four-state runs,
scan shift of the core and of the top, and `flat-latency`. The first lane
sets the length, about 96 minutes for the whole runs and then the flat timing
and figures, on about 15 cores.
`SIGNOFF_FLAGS` goes to both whole runs (`--record`, `--release`).

Each item ends with one PASS or FAIL line and a short figure, kept in
`build/signoff_summary.txt`, with each item's log in `build/signoff_all`. An
item fails when its target fails, when its verdict line is missing or can't be
read, or when it runs out of time, and `make signoff` then exits non-zero.
`SIGNOFF_ONLY=four-state-core,check-core` runs a selection, which is no
sign-off. Each own check has a target that runs it on damaged input and must
see it fail ([runs/own_checks.rst](runs/own_checks.rst)).

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD with its flow scripts and the ASAP7 platform in `$FLOW_HOME`, Yosys,
Verilator, KLayout and Python 3, and the synthesis, layout, simulation and
equivalence programs named in [tools/README.rst](tools/README.rst). `make
model` also needs Debian's `rumur` package.

## Where things are

| folder | contents |
| --- | --- |
| rtl/ | Verilog of both levels (`rtl/core`, `rtl/top`) and the wrappers (`rtl/common`) |
| tb/ | the two self-checking benches, unit benches and the macro models |
| model/ | reference model, case generators and Murphi models |
| tests/cases/ | test inputs written by the case generators |
| constraints/ | SDC by mode and level |
| flow/ | layout flow settings and scripts, and the layout checks |
| tools/ | everything that names the synthesis, layout, simulation and equivalence programs |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface, design review table and integration notes |
| runs/ | the table of runs, run records and pictures |
