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
of commit ebd319c, with every own check of it passing ([runs/closing.rst](runs/closing.rst)).
Release 1.3 measures each layout stage's timing against sign-off's, endpoint by
endpoint, and sets the flows from what it found
([runs/correlation.rst](runs/correlation.rst)): hold is repaired once, on
extracted wires after routing, the top makes no repair on its global routes,
and the routed repair counts each corner's port delays from that corner's own
mean. That took the top's hold buffers from 2,167 to 1,497 and its SLVT share
from 26.9% to 13.3%, and the core's hold buffers from 952 to 850. The flows'
last reading of each routed level times every mode and corner as sign-off
does. The RTL, the latencies, the throughput and the interface are release
1.2's. **Release 1.3 is not declared.** On the build of that closing run
`signoff run --release` passed at the core (29 checks), and the top's release
run had passed 26 checks and was still in DRC when this was written. The
hand-off read-back fails on one port (`ingress_ready`, 2.1 ps beyond its
tolerance), and release 1.3 is to keep
every figure of release 1.2 ([doc/release.rst](doc/release.rst)). The latest
release is therefore **release 1.2**, commit 2e1d966. **Release 1.1** is commit c2b1dec and
**release 1.0** is commit 663d824; `signoff run --release` passed at both
levels on the build of each one's closing run ([runs/release.rst](runs/release.rst)).
An earlier release is rebuilt from its own checkout, in a folder of its own
(none of these rebuilds was rerun after its release):

    git worktree add ../kasai-nc-1.2 2e1d966
    cd ../kasai-nc-1.2 && make signoff

## Targets and results

Every figure below is from the closing run: `make signoff SIGNOFF_FLAGS=--record`
from a clean checkout of commit ebd319c into an empty build folder
([runs/closing.rst](runs/closing.rst)). Its whole sign-off runs are core-r8
and top-r7 and its flat timing is flat-r10 ([runs/runs.csv](runs/runs.csv)).
Slack is the sign-off command's, from the routed layout with extracted
parasitics and 5% OCV, worst of the `func` and `shift` modes at SS, TT and FF.
Figures that rest on the SRAMs' typical-only views (every path through a
macro, power and IR drop) are estimates.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C | 680 ps | setup slack: core +14.8 ps, top +10.7 ps | core-r8, top-r7 |
| hold, 8 ps uncertainty | >= 0 | core +10.5 ps, top +12.6 ps (FF) | core-r8, top-r7 |
| flat timing across both levels | >= 0 | setup +10.7 ps (func SS) at the top's ingress ports, hold +10.5 ps (func FF) inside the cores; top and boundary +10.7 / +12.6 ps | flat-r10 ([doc/bus_plan.rst](doc/bus_plan.rst)) |
| ingress latency to the farthest core | <= 6 cycles | 5 | top bench (RTL) and flat routed netlist |
| egress latency from the farthest core | <= 6 cycles | 4 | top bench (RTL) and flat routed netlist |
| updates a cycle, conflict-free rows | 8 | 8.00 | core bench, workload run (core-r8) |
| updates a cycle, random burst | 5 | 6.00 | core bench, workload run (core-r8) |
| SLVT share of cells | <= 32% | core 8.6%, top 13.3% (routed) | closing run, figures |
| core utilization at the floorplan | 60% | 60.0% | closing run, figures |
| channels between pairs | <= 12 um | 11.07 um | closing run, figures |
| skew at port registers, clk | 34 ps (5% of the period) | core 16.4 ps, top 15.5 ps | core-r8, top-r7 (sign-off clocks) |
| static IR drop per rail | 0.75% core, 2.25% top, 3% in all | core 0.285% / 0.273%, top 0.718% / 0.759% (VDD / VSS), estimates | core-r8, top-r7 |
| router DRC and LVS | 0 | 0 at both levels | core-r8, top-r7 |
| cells, core (estimate 34,000) | | 33,137 synthesized, 38,508 placed (850 hold buffers) | core-r8 |
| cells, top (estimate 28,000) | | 7,224 synthesized, 12,692 placed (1,497 hold buffers) | top-r7 |
| cells, cluster (about 300,000 as placed) | | 272,320 synthesized, 320,756 placed | core-r8, top-r7 |
| power at the workload | | core 43.6 mW, cluster 353.0 mW, estimates | core-r8, top-r7 |
| mutants caught (all, control) | 26 of 30, 14 of 20 | core 28 / 18, top 28 / 20 | core-r8, top-r7 |
| coverage, lines and branches | 90% | 100% of both outside the listed exclusions, both levels | core-r8, top-r7 |
| scan shift through every chain at 10 ns | all pass | core 2 of 2, top 18 of 18 | closing run |
| flow's last reading against sign-off | within 2 ps (release 1.3's aim) | core within 0.8 ps in every mode and corner; top within 1.5 ps but setup at TT (4.4 ps) and FF (21.3 ps) | [runs/correlation.rst](runs/correlation.rst) |

The top holds only the spine, since the cores are hardened, so it has a
quarter of the estimated cells ([doc/specification.rst](doc/specification.rst),
section Cell counts and lanes). Cell counts as placed include the clock trees
and the repair and hold buffers, and leave out the tap cells. IR drop and
power rest on the SRAMs' typical-only views and the specification's macro
power estimates, with the macros' own Liberty clock-pin power on top. That
clock-pin power is charged at every edge, which is why the macros' clock gates
save so much ([runs/core_power.rst](runs/core_power.rst)); a compiled SRAM
would gate its own clock, so on real memories the saving would be smaller.

## Status

Closed: the RTL of both levels at full size with `LANES = 8`, frozen at
commit 09fe3d9 (the specification's section on RTL freeze); both benches,
mutants and coverage at both levels; the Murphi models of the scatter-add
pipeline and the spine; both levels synthesized, placed on the designed
floorplan, clock-tree built, routed without router violations and written to
GDS; SIGNOFF PASS at both levels; the routed netlists proved equal to the RTL;
flat timing across both levels in both modes at SS and FF; both latency bounds
on the flat routed netlist; scan shift through every chain and the four-state
reset runs at both levels; the hand-off views of both levels with their
read-back check ([runs/handoff.rst](runs/handoff.rst)); the core's power and
cell targets of release 1.2 ([runs/core_power.rst](runs/core_power.rst)); the
correlation record of the flows' timing with sign-off and the top's hold
buffer and SLVT targets of release 1.3 ([runs/correlation.rst](runs/correlation.rst));
station 0's stall bench of review row P2.

Open:

* The SRAMs are the kit's fakeram views with a typical timing view only, so
  paths through them, power and IR drop are estimates, and the power saved by
  the macros' clock gates rests on views that charge a macro's whole energy
  to its clock pin. ASAP7's extraction rules hold one RC corner.
* A core holds 850 hold buffers against release 1.3's aim of 500. About 800 of
  its endpoints need at least one cell after one repair on extracted wires,
  many behind the skew between clock gates' branches; four attempts are in
  [runs/correlation.rst](runs/correlation.rst).
* The routed repair reads the layout tool's own extraction, which reads the
  top's spine 12 to 13 ps faster than OpenROAD's; the top's margins carry that
  offset, and it holds 1,497 hold buffers against the aim of 1,500. The flow's
  last reading of the top differs from sign-off by 4.4 ps of setup at TT and
  21.3 ps at FF, on egress outputs whose reference register the two timers
  pick differently.
* Port skew on `clk` is 16.4 ps in the core and 15.5 ps at the top (limit
  34 ps), over release 1.1's 12.2 and 9.2 ps; the causes and estimated fixes
  are in [runs/clock_figures.rst](runs/clock_figures.rst), not made.
* `make handoff` reads every view back, but its port comparison fails on
  `ingress_ready` by 2.1 ps beyond its 12 ps tolerance; the cause was not found
  ([runs/handoff.rst](runs/handoff.rst)).
* Six mutants survive the sign-off command's draws (1, 14, 96 and 106 in the
  core's, 13 and 22 in the top's). Numbers 96 and 22 are caught by the
  project's bound checkers (`make macro-clock-check-open`,
  `make reset-bypass-check-open`), which the command's draw cannot run; the
  others are answered by reasoning in [runs/mutants.rst](runs/mutants.rst),
  none proved equivalent.
* 3,710 of a core's registers change in under 1% of the cycles on a free
  clock (6.7 mW of its 6.9 mW of register power); clock gates for them were
  estimated and not made.
* The four-state runs, scan shift of the top, flat timing and the flows' last
  reading and correlation tables run outside CI (`make signoff`,
  `make correlation`).

## Using the repository

The test command, which CI runs on every landing through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench and coverage checks and its mutant
check at both levels, the layout flow of both levels at full size to GDS, the
project's layout checks, `signoff run --early` on each placed level,
sign-off's macros, grid, routing and slack checks on each routed level, the
equivalence proofs of the routed netlists, the core's scan shift, the
latency counts on the flat routed netlist, the bound checkers of the macro
clock gates and the reset bypass and station 0's stall bench, each with its
damaged copy, and the correlation script on a damaged sign-off run. Other
targets:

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
| `make core-power` | power by group and the core's hold and repair buffers by endpoint, from the core's sign-off run |
| `make macro-clock-check`, `make reset-bypass-check` | the core bench with the bound checkers of the macro clock gates and of the reset bypass; the `-open` targets run them on a damaged copy, which must fail |
| `make station0-stall` | station 0's bench under a stall with flits that have no destination (review row P2); `station0-stall-open` runs it on a damaged copy, which must fail |
| `make timing-core`, `make timing-top` | the flow's last timing reading of each routed level: every mode and corner in a session of its own, on OpenROAD's extraction |
| `make correlation-core`, `make correlation-top` | each repairing stage's endpoint slacks against the level's sign-off run, by endpoint class, and the last reading against sign-off's worst ([runs/correlation.rst](runs/correlation.rst)); `correlation-damaged` runs the comparison on a damaged sign-off run, which must fail |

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
commit ebd319c the core's whole run took 31 minutes, the top's 65 and the
whole command 128, beside a run of `.ci/run`. `SIGNOFF_FLAGS` goes to both whole runs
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
