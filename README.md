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

Both levels routed (runs top-r1 and core-r1 of [runs/runs.csv](runs/runs.csv)).

**Not signed off.** No whole sign-off run has passed at either level; the open items are below and in [signoff/pending](signoff/pending).

## Targets and results

Figures are from commit c555445 (the layouts of runs core-r1 and top-r1, which
later commits rebuild unchanged) unless the row says otherwise. Slack is
sign-off's, from the routed layout with extracted parasitics, worst of the
`func` and `shift` modes at SS, TT and FF.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C | 680 ps | core setup +15.8 ps, top +5.2 ps | core-r1, top-r1 (sign-off slack) |
| hold, 8 ps uncertainty | >= 0 | core +9.4 ps, top +1.4 ps | core-r1, top-r1 (sign-off slack) |
| flat timing across both levels | >= 0 | func SS -32.8 ps at the ingress ports: **missed**; func FF, shift SS and FF met | flat-r2 ([runs/flat_timing.rst](runs/flat_timing.rst)) |
| ingress latency to the farthest core | <= 6 cycles | 5 (RTL bench) | top bench, workload run |
| egress latency from the farthest core | <= 6 cycles | 4 (RTL bench) | top bench, workload run |
| latency on the flat routed netlist | <= 6 cycles | not measured yet | |
| updates a cycle, conflict-free rows | 8 | 8.00 | core bench, workload run |
| updates a cycle, random burst | 5 | 6.00 | core bench, workload run |
| SLVT share of cells | <= 32% | core 7.7%, top 15.7% (placed) | figures-core, figures-top |
| core utilization at the floorplan | 60% | 60.0% | core-p2 |
| channels between pairs | <= 12 um | 9.18 um | top-p3, layout check |
| skew at port registers (top) | 5% or 30 ps of the mean | 43.9 ps at SS: **missed** | top-r1 (sign-off clocks) |
| static IR drop per rail | 2.25% top, 0.75% core | not measured yet | |
| router DRC violations | 0 | 0 at both levels | core-r1, top-r1 (sign-off routing) |
| cells, core (estimate 34,000) | planned 68,000 x 1.5 | 32,840 synthesized, 40,492 routed (no taps or fill) | core-r1 |
| cells, top (estimate 28,000) | planned 56,000 x 1.5 | 6,667 synthesized, 11,885 routed (no taps or fill) | top-r1 |
| mutants caught | 26 of 30, 14 of 20 in control | core 28 / 19, top 29 / 19 | commit 4cf7863 |
| coverage, lines and branches | 90% | core 98.1% / 97.7%, top 98.2% / 98.0% | commit 4cf7863 |
| equivalence of the routed netlists | proved | proved at both levels | CI, `make equivalence` |
| scan shift through every chain at 10 ns | all pass | core 2 of 2; top 18 of 18 on an earlier placement of the top | scan-shift-core, scan-shift-top |

## Status

Closed: the RTL of both levels at full size with `LANES = 8`; both benches
pass with their figures; mutants and coverage pass at both levels; the Murphi
models of the scatter-add pipeline and the spine pass, and their failing
variants fail; both levels are synthesized, placed on the designed floorplan,
clock-tree built, routed without router violations and written to GDS, with
setup and hold met at every corner on each level alone; the routed netlists
are proved equal to the RTL; `signoff run --early` passes at both levels.

Open:

* The top's clock tree leaves 43.9 ps of skew at the port registers against
  the 34 ps allowed (sign-off `clocks` at kasai_nc).
* No whole sign-off run has passed yet ([runs/signoff_whole.rst](runs/signoff_whole.rst)).
  The core passed 24 checks and the top 23, DRC among them; the core misses IR drop
  (1.06% against 0.75%) and crossings. The top misses crossings, port skew,
  LVS (8 shorts in its GDS, cause not yet found) and `levels`, and its power
  and IR drop are to be run again. Every miss is in signoff/pending.
* The raw resets reach registers through a consensus term that synthesis
  keeps in the reset synchronizers' `test_mode` bypass; `test_mode = 0` cuts
  it logically, not structurally, so the bypass needs another form.
* Flat timing (`make flat-timing`, run flat-r2, on the layouts of 946e908)
  misses setup by 32.8 ps in `func` at SS, from the ingress ports into
  `u_station0`, worst at the enable of its ingress head gate. The top's own
  sign-off misses at the same place by 26.6 ps on the same layout.
* The latency cycle counts on the flat routed netlist are not measured yet.
* The four-state simulation (R6) runs in the benches' own scripts
  (`tools/run_core_bench.sh`, `tb/run_top_bench.sh four-state`), outside CI.
* RTL freeze is not declared.

The top bench measures the latencies from the ports as round trips and splits
them as its comment explains, so the 5 and 4 cycles rest on that split.

## Using the repository

The test command, which CI runs on every landing through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design and bench checks and its mutant
check at both levels, the layout flow of both levels at full size to GDS, the
project's layout checks, `signoff run --early` on each placed level,
sign-off's macros, grid, routing and slack checks on each routed level, the
equivalence proofs of the routed netlists, and the core's scan shift. Other targets:

| target | what it does |
| --- | --- |
| `make bench` | lock, design and bench checks at both levels |
| `make mutants` | mutant check at both levels |
| `make flow` | both levels to GDS: the core, its views, then the top |
| `make routed` | sign-off's macros, grid, routing and slack checks on the routed levels |
| `make equivalence` | proofs of the routed netlists against the RTL |
| `make scan-shift-core`, `make scan-shift-top` | scan shift through every chain at 10 ns (the top takes about 40 minutes) |
| `make signoff` | whole sign-off of the core, then of the top |
| `make check` | floorplan and scan targets on the placed layouts |
| `make early` | `signoff run --early` on each level's placed DEF |
| `make pictures` | the layout pictures in runs/pictures |
| `make model` | the Murphi models of the scatter-add pipeline and the spine (outside CI) |

`build/` holds every result and is rebuilt from committed files; a stage is
redone when the content of its inputs changes.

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
