# Kasai-NC

Kasai-NC is the neuron-core cluster of a neuromorphic inference processor, in
ASAP7 at 1.47 GHz (680 ps at SS, 0.63 V, 100 C). Eight hardened `neuron_core`
partitions, each with 1,024 sigma-delta neurons and 15 SRAM macros, stand in
four mirrored pairs around an event spine in the top level, `kasai_nc`. Spikes
enter on the south edge, climb the spine through one station per pair and are
delivered by core mask. Each core applies its synapse rows to its neurons'
pre-activations and, at the end of a timestep, sends the changes of their
outputs back down the spine. A byte-wide register ring at 100 MHz loads the
memories and thresholds.

<img src="runs/pictures/top_routed.png" alt="kasai_nc routed" height="360">

**Signed off: SIGNOFF PASS at both levels** in one clean-checkout `make signoff`
of commit e895b6d, with every own check passing ([runs/closing.rst](runs/closing.rst)).
Since release 1.0 the registers of `u_station0` take the cluster's event
inputs with no logic in front of them (RTL freeze at commit 2b58d1b), which
raised the top's margins from +2.8 ps of setup and +0.4 ps of hold to +20.5
and +15.2 ps ([runs/top_port_paths.rst](runs/top_port_paths.rst)). The
latencies, the benches and the core are unchanged.
**Release 1.1** is commit c2b1dec ([doc/release.rst](doc/release.rst)):
`signoff run --release` passed at both
levels on the build of that closing run (core 29 checks, top 30), and the
hand-off views of both levels read back ([runs/release.rst](runs/release.rst),
[runs/handoff.rst](runs/handoff.rst)).
**Release 1.0** is commit 663d824, and
`signoff run --release` passed at both levels on the build of its closing run
([runs/release.rst](runs/release.rst)). Its RTL and layouts are rebuilt from
its own checkout, in a folder of its own (not rerun since release 1.1):

    git worktree add ../kasai-nc-1.0 663d824
    cd ../kasai-nc-1.0 && make signoff

## Targets and results

Every figure below is from the closing run: `make signoff SIGNOFF_FLAGS=--record`
from a clean checkout of commit e895b6d into an empty build folder
([runs/closing.rst](runs/closing.rst)). Its whole sign-off runs are core-r6
and top-r5 and its flat timing is flat-r8 ([runs/runs.csv](runs/runs.csv)).
The core's layout and figures equal those of core-r5 at release 1.0.
Slack is the sign-off command's, from the routed layout with extracted
parasitics and 5% OCV, worst of the `func` and `shift` modes at SS, TT and FF.
Figures that rest on the SRAMs' typical-only views (every path through a
macro, power and IR drop) are estimates.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C | 680 ps | setup slack: core +10.9 ps, top +20.5 ps | core-r6, top-r5 |
| hold, 8 ps uncertainty | >= 0 | core +9.9 ps, top +15.2 ps (FF) | core-r6, top-r5 |
| flat timing across both levels | >= 0 | setup +12.9 ps (func SS), hold +9.9 ps (func FF), both inside the cores; top and boundary +20.5 / +15.2 ps | flat-r8 ([doc/bus_plan.rst](doc/bus_plan.rst)) |
| ingress latency to the farthest core | <= 6 cycles | 5 | top bench (RTL) and flat routed netlist |
| egress latency from the farthest core | <= 6 cycles | 4 | top bench (RTL) and flat routed netlist |
| updates a cycle, conflict-free rows | 8 | 8.00 | core bench, workload run (core-r6) |
| updates a cycle, random burst | 5 | 6.00 | core bench, workload run (core-r6) |
| SLVT share of cells | <= 32% | core 8.8%, top 20.1% (routed) | closing run, figures |
| core utilization at the floorplan | 60% | 60.0% | closing run, figures |
| channels between pairs | <= 12 um | 11.07 um | closing run, figures |
| skew at port registers, clk | 34 ps (5% of the period) | core 12.2 ps, top 9.2 ps | core-r6, top-r5 (sign-off clocks, func) |
| static IR drop per rail | 0.75% core, 2.25% top, 3% in all | core 0.391% / 0.371%, top 1.436% / 1.419% (VDD / VSS), estimates | core-r6, top-r5 |
| router DRC and LVS | 0 | 0 at both levels | core-r6, top-r5 |
| cells, core (estimate 34,000) | | 33,372 synthesized, 41,867 placed | core-r6 |
| cells, top (estimate 28,000) | | 6,963 synthesized, 12,070 placed | top-r5 |
| cells, cluster (about 300,000 as placed) | | 273,939 synthesized, 347,006 placed | core-r6, top-r5 |
| power at the workload | | core 134.3 mW, cluster 1,078.9 mW, estimates | core-r6, top-r5 |
| mutants caught (all, control) | 26 of 30, 14 of 20 | core 28 / 19, top 29 / 20 | core-r6, top-r5 |
| coverage, lines and branches | 90% | 100% of both outside the listed exclusions, both levels | core-r6, top-r5 |
| scan shift through every chain at 10 ns | all pass | core 2 of 2, top 18 of 18 | closing run |

The top holds only the spine, since the cores are hardened, so it has a
quarter of the estimated cells ([doc/specification.rst](doc/specification.rst),
section Cell counts and lanes). Cell counts as placed include the clock trees
and the repair and hold buffers, and leave out the tap cells. IR drop and
power rest on the SRAMs' typical-only views and the specification's macro
power estimates, with the macros' own Liberty clock-pin power on top.

## Status

Closed: the RTL of both levels at full size with `LANES = 8`, frozen at
commit 2b58d1b (the specification's section on RTL freeze); both benches,
mutants and coverage at both levels; the Murphi models of the scatter-add
pipeline and the spine; both levels synthesized, placed on the designed
floorplan, clock-tree built, routed without router violations and written to
GDS; SIGNOFF PASS at both levels; the routed netlists proved equal to the RTL;
flat timing across both levels in both modes at SS and FF; both latency bounds
on the flat routed netlist; scan shift through every chain and the four-state
reset runs at both levels; the hand-off views of both levels with their
read-back check ([runs/handoff.rst](runs/handoff.rst)).

Open:

* The top's port paths now balance at about 22 ps between setup at SS and
  hold at FF ([runs/top_port_paths.rst](runs/top_port_paths.rst)). Less clock
  insertion at the top would widen that window further and was not tried.
* Station 0 now takes a flit with no destination into its buffer before it
  drops it, so while the spine is stalled such flits count against
  `ingress_ready` (review row P2 in
  [doc/design_review.rst](doc/design_review.rst)). No bench run times this.
* The SRAMs are the kit's fakeram views with a typical timing view only, so
  paths through them, power and IR drop are estimates. ASAP7's extraction
  rules hold one RC corner.
* Four mutants survive the benches (three in the core's draws, one in the
  top's), each answered by reasoning in [runs/mutants.rst](runs/mutants.rst),
  none proved equivalent.
* The four-state runs, scan shift of the top and flat timing run in
  `make signoff`, outside CI.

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
| `make flat-timing` | flat timing of both levels in both modes at SS and FF, on the parasitics of each level's sign-off run (`make signoff` first), with the tables of the bus plan (`python3 doc/bus_plan_tables.py build/flat doc/bus_plan.rst --run NAME`) |
| `make flat-latency` | latency counts of the top bench on the flat routed netlist |
| `make handoff` | hand-off views of both levels in `build/handoff`, read back and checked ([doc/integration.rst](doc/integration.rst)) |
| `make handoff-damaged` | the hand-off check on three damaged copies of the top's views (an arc, a port, the slow view as the fast one), which it must fail |
| `make bump-sources` | the bump feed points of the top's IR analysis |
| `make model` | the Murphi models of the scatter-add pipeline and the spine (outside CI) |

`build/` holds every result and is rebuilt from committed files; a stage is
redone when the content of its inputs changes.

### Sign-off

    make signoff SIGNOFF_FLAGS=--record

builds both levels to GDS, then runs two lanes side by side. One runs the
whole `signoff run` of the core (`-j 4`) and of the top (`-j 6`), then
`flat-timing` and `figures-routed`. The other runs the project's own checks:
the layout checks, the four-state runs, scan shift of the core and of the top,
and `flat-latency`. Run times are those of one machine with 15 cores and
depend on the machine and on what else runs on it. In the closing run of
commit e895b6d the core's whole run took 31 minutes, the top's 66 and the
whole command 132, beside a run of `.ci/run`, and the closing run of commit
93b6acd took 121 minutes. `SIGNOFF_FLAGS` goes to both whole runs
(`--record`). The command refuses `--record` and `--release` together, so the
release runs are whole runs of their own, one level at a time
([runs/release.rst](runs/release.rst)).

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
