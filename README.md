# Sandpiper-TLB

Sandpiper-TLB is the node-address translation cache of a GPU ray-tracing core.
Four traversal ports each present one node fetch a cycle and are answered from
a 14-entry micro-TLB in one cycle. Misses cross a 4x4 crossbar to a four-bank,
two-way main TLB in eight 128x64 SRAMs, and main-TLB misses go to eight page
walkers that read descriptors from L2 over AXI4, with a walk cache in two
256x64 SRAMs. Non-resident pages raise a fault record and park the request in a
replay queue (one 64x64 register file) until software resumes or aborts the page
over AHB-Lite. The core's 544-bit node-data bus passes from west to east in two
flop stages. The block is one flat level, `sandpiper_tlb`, in ASAP7 at 1.1 GHz,
with full scan in 24 chains and four staggered shift-clock groups.

![Routed layout](doc/layout.png)

**Status: release 1.2, signed off.** `make signoff` from a clean checkout of
29bcc08, whose layout is that of 133e011, gave SIGNOFF PASS in both workloads,
and every own check passed (run signoff_release_1_2b,
`runs/signoff_release_1_2.rst`); `signoff/pending` is empty.

Release 1.2 mends four faults of release 1.1 and judges the static drop from the
chip's bump array. Micro-TLB hits and misaligned requests no longer wait behind
misses of their port; a walk that ends with BUS_ERROR no longer leaves its table
descriptors in the walk cache; and misses that meet a walk of their page join it
however many they are (`runs/release_1_2_fixes.rst`). The drop is now measured
from one bump array at 50 um pitch that carries both nets on alternate sites, at
its worst alignment to the block, and the grid was made denser to meet it
(`runs/bump_alignment.rst`). The RTL and bench changes are patches in
`eco/release_1_2/`, applied after release 1.1's patches in `eco/abort_ctx/` to a
copy of the 1.0 sources, which stay as released. Release 1.2 is a new layout of
that copy in the outline frozen at RTL freeze, 231.12 x 115.56 um, which its
netlist fills to 56.96% at the floorplan (52.25% at RTL freeze), with a 16 um
walk-cache channel, M5 and M7 power straps every 2.7 um and hold repaired on the
extracted routes (`runs/layout_1_2.rst`). Pins keep their sides and layers; some
move by up to 0.51 um and some adjacent pins on M5 and M7 trade places, so the
chip takes release 1.2's LEF and pin order (`doc/integration.rst`).

A checkout holds no tags, so a release is checked out by its commit. `make
signoff` rebuilds and signs off the release of the commit checked out.

| Release | Commit | Sign-off run | What it is |
|---|---|---|---|
| 1.0 | 9cacd0f (record and README 6baabd3) | signoff_release_1_0; signoff_record_1_0 (`make signoff-1.0` at b96950f) | the block |
| 1.1 | 7ade5b8; current bench at 70cdfe4 | signoff_release_1_1; signoff_regression_1_1 (at 70cdfe4) | ABORT_CTX as an ECO on the 1.0 database |
| 1.2 | 133e011 (layout); records at 29bcc08 and later | signoff_release_1_2b (`make signoff` at 29bcc08) | four faults of 1.1 mended, drop judged from the chip's bump array, laid out anew in the frozen outline |

The ECO stages of release 1.1 (`tools/eco.mk`, `flow/eco_*.tcl`,
`scripts/eco_patch.py`, `signoff/sandpiper_tlb_abort_ctx.toml`) stay in the
tree but are no longer part of the build or CI; they run at commit 66377c1.
Release 1.0's layout at this commit would take release 1.2's grid and feed
points, so release 1.0 is rebuilt from its own commit.

Open, with reasons:

- The bench's workload run (all ports busy, walkers busy) takes 5% longer on
  release 1.2 than on release 1.1 (window 4,700 against 4,471 ns, run
  walker_slots): a miss that waits for a full walker of its page holds up the
  walkers' queue, and the walk cache takes a walk's table descriptors only when
  the walk ends. Sixteen requests a walker would remove the wait for 2,400 more
  flops. No target of the specification covers miss throughput.
- The static drop at the worst measured alignment of the chip's array is
  2.16% against the functional limit of 2.4%. The alignments were ranked by the router's
  estimate, which ranks them differently from the sign-off, and only the two
  highest-ranked kinds were measured by the sign-off, on the layout of run
  route_1_2 (`runs/bump_alignment.rst`);
  an alignment between them with a slightly larger drop is not excluded.
- Release 1.2's netlist fills the frozen outline to 56.96% at the floorplan;
  the specification's 52% was judged at RTL freeze (52.25%), and the outline is
  a limit from then on.
- Release 1.0's layout is rebuilt from its own commit: at this commit the flow
  has release 1.2's grid, feed points and walk-cache channel.
- The shift run's chain check counts a netlist as having no chains only when
  every `scan_out` stays 0 and the pass-through registers load under the scan
  clock as in function. A final netlist with no chain stitched at all would
  pass that way; the floorplan and scan check traces every chain in the
  layout.
- With sixteen misses to one page in flight, release 1.2 walks the page twice:
  misses still held in their bank when the walk ends walk again, as the
  specification allows (they have not met the walk).
- The router's model writer leaves out paths through a cell's output-to-output
  arc (the full adder's `CON` to `SN`). `make views` raises the affected
  inputs' Liberty tables by the difference found at zero slew (0.30 ps in
  release 1.2); the clock-slew axis is compared by no check.
- The shift-mode timing audit of the sign-off takes most of a sign-off run. The
  shift constraints keep their signed-off form (`doc/design_review.rst`, G1).
- The Murphi models keep one-entry queues and leave out the settling cycles and
  INV_ALL; a walker holds one request in the message model, so every join goes
  through the wait for room (`doc/protocol_models.rst`).
- Bench checks that still rest on what the specification leaves free (eight
  level-2 walk-cache entries staying resident, fixed waits before counts) are
  listed in `runs/seed_sweep.rst`.
- The bench seeds its random draws with `$urandom(seed)` in one process. Under
  Verilator, which the sign-off uses, that changes every draw; under a
  simulator that keeps one random stream a process, most draws ignore `+seed`.
- Coverage of the patched copy is 99.02% of lines and 97.47% of branches (run
  bench_eco_1_2). What is left is unreachable in specified operation or reached
  only from an unused state code before reset (`runs/seed_sweep.rst`).

The figures below come from run signoff_release_1_2b, the sign-off and the own
checks of the release run, unless the table names another run. Records are in
`runs/` (`runs/signoff_release_1_2.rst`, `runs/layout_1_2.rst`,
`runs/release_1_2_fixes.rst`, `runs/bump_alignment.rst`, and those of the
earlier releases); `runs/runs.csv` lists every run with its commit.

## Targets and results

| Target (specification) | Result | Run |
|---|---|---|
| Core clock 1.1 GHz, setup and hold at SS, TT and FF, func and shift | met, slack 36 of 36 items in each workload: setup +29.1 ps, hold +6.6 ps, worst of both modes and corners | signoff_release_1_2b |
| Release 1.1's four faults mended, each with a bench test that fails on release 1.1 | on release 1.1 `+test=utlb_hit_latency` ends with 14 errors, `+test=faults` with 24, `+test=collide` with 9; release 1.2 passes all twelve runs | bench_1_2, signoff_release_1_2b (bench) |
| Micro-TLB hit rate, at least 4.0 a cycle | 4.000 | signoff_release_1_2b (bench `+test=utlb_hit_rate`) |
| Main-TLB hit rate over four banks, at least 4.0 a cycle | 4.000 | signoff_release_1_2b (bench `+test=mtlb_hit_rate`) |
| Micro-TLB hit latency 1, main-TLB hit latency at most 9 | 1 and 6, and latency 1 for every hit that the port monitor judges | signoff_release_1_2b (bench) |
| Outline 2:1, 52% starting utilization | 231.12 x 115.56 um, frozen at RTL freeze (52.25% there); release 1.2's netlist fills 56.96% at the floorplan | route_1_2, signoff_release_1_2b (goals 8 of 8) |
| SLVT at most 28% of cells | 3.06% | route_1_2b |
| Signal routing M1 to M7, M8 and M9 power only | met, no router violation | signoff_release_1_2b (routing 6 of 6), route_1_2b |
| DRC and LVS | pass: no marker beyond a stock block's rule classes, LVS 7 of 7 | signoff_release_1_2b |
| Static IR drop from a 50 um bump array, functional at most 2.4% (3% at 1.25x) | 2.16% (13.60 mV) on VDD and 1.86% on VSS at 62.75 mW, at the worst measured alignment of the chip's array (estimate: SRAM power from Liberty, at least the specification's) | signoff_release_1_2b, bump_alignment |
| Static IR drop, shift at most 3% | 0.67% (4.23 mV) on VDD and 0.58% on VSS at 24.49 mW (estimate, as above) | signoff_release_1_2b |
| Slew, capacitance, fanout, port buffers | pass, 13 of 13 | signoff_release_1_2b |
| Port budgets and constraints | pass in both workloads: sdc 22 of 22, constrained 19 of 19, exceptions 3 of 3, clocks 22 of 22 | signoff_release_1_2b |
| 24 chains within 5% | 681 to 708 flops, ratio 1.040 | signoff_release_1_2b (`make final-check`) |
| Four groups, each 24 to 26% of flops | 24.72 to 25.66% | signoff_release_1_2b (`make final-check`) |
| Stagger 250 ps within 10% per step | SS 244.4, 250.6, 256.5 ps; FF 255.9, 263.6, 262.1 ps | signoff_release_1_2b (`make clock-checks`) |
| Skew across the clk registers of the four trees | 38.3 ps at SS, 27.8 ps at FF (limit 45.5) | signoff_release_1_2b (`make clock-checks`) |
| Insertion delay for the chip's trees | clk group means 374.1 to 381.2 ps at SS, 223.5 to 230.4 ps at FF; hclk 202.3 ps at SS, 112.8 ps at FF | signoff_release_1_2b (`make clock-checks`) |
| About 50,000 instances after scan insertion | 56,007 cells in synthesis (release 1.0: 50,446); 72,488 placed cells | route_1_2b, signoff_release_1_2b |
| Scan shift through every chain on the final netlist | each chain delivers `scan_in` after exactly its mapped length, inverted when the length is odd, in the gate simulation of the final netlist; a copy with chain 5 tied to 0 fails | signoff_release_1_2b (gatesim 24 of 24), scan_dead_1_2 (`make scan-dead-test`) |
| Coverage of lines and branches, 90% | 99.02% lines, 97.47% branches | signoff_release_1_2b |
| No control output unknown after reset (four-state simulation) | pass | signoff_release_1_2b (`make sim-x`) |
| Mutants caught by the bench | 30 of 30 in all modules, 18 of 20 in control logic; the survivors 97 and 107 are release 1.0's 96 and 106, equivalent at the ports (`runs/mutant_tests.rst`) | signoff_release_1_2b |
| Every bench run over seeds 1 to 30, both releases | 720 runs; 4 fail, all listed and of the 1.0 bench (invalidate 6, 7, 9, collide 17); none of release 1.2 | seeds_1_2b (`make seeds`) |
| Hand-off views | LEF, pin order, scan group map, Liberty and SDC per mode and corner in `views/release_1_2/`, written from the layout of 133e011; view check passes, and the sign-off's rebuilt check finds them equal to a clean build | signoff_release_1_2b |
| Liberty models time the ports as the netlist does (5 ps or 1%) | met: outputs within 1.7 ps, input setup within 0.08 ps and hold within 0.01 ps | signoff_release_1_2b (`make model-check`) |

## Using the repository

The test command, run by `.ci/run`, is

    make ci

It runs the sign-off command on the RTL and testbench (`lock`, `design`,
`bench`, `coverage`, `mutants`) of release 1.0 and of the patched copy of
release 1.2, every bench run of both releases over seeds 1 to 30 against the
known failures, the invalidation mutants, and for release 1.2 synthesis, the
floorplan and placement with their checks, the equivalence of the placed netlist
with the RTL, the early sign-off on the placed layout, the floorplan and scan
check, and the bad-input cases of the seed sweep, the floorplan, scan, clock,
view and four-state checks and of the model correction. `.ci/run` runs a quarter
as many targets at once as there are cores, each on four threads. A clean clone
of 7f5f0cb passed `.ci/run` with an empty HOME in 740 s (12 minutes) on 15
cores, three targets at once (run ci_1_2e).

The release run is `make signoff`. From an empty build folder it applies the
patches to a copy of the sources, synthesizes and lays out release 1.2, writes
its views, runs the two workloads of its sign-off configuration
(`signoff/sandpiper_tlb_release_1_2.toml`) side by side on half the cores each
with `--record`, and then the project's own checks on the layout. It fails if
either workload misses SIGNOFF PASS or any own check fails or cannot run. On 15
cores it took 2 h 53 min (run signoff_release_1_2b), most of it the timing audit
of both modes in each workload. Run one whole sign-off at a time and nothing
heavy beside it: a second pair, or CI, seed sweeps and gate-level builds beside
one, ran a 47 GB machine out of memory. `make signoff SIGNOFF_FLAGS=--release`
applies the release bars instead of recording. `RELEASE=1.0` selects release
1.0's RTL, configuration and build folder (`make signoff-1.0`).

| Target | What it does |
|---|---|
| `make synth`, `make place`, `make final` | synthesis, layout through placement, layout to GDS and `doc/layout.png` |
| `make eco-sources` | the patched copy of release 1.2 in `build/eco/release_1_2/src` |
| `make signoff-bench`, `make signoff-bench-eco` | the sign-off's bench, coverage and mutant checks of release 1.0 and of release 1.2 |
| `make clock-checks` | clock skew, insertion delay and stagger steps on the routed layout at SS and FF |
| `make final-check` | floorplan, scan groups and chains on the routed layout, and the scan group map |
| `make views`, `make views-check` | hand-off views in `build/eco/release_1_2/views` (GDS, LEF, Liberty and SDC per mode and corner, SPEF, netlist, pin order, scan group map) and their check |
| `make model-check`, `make model-check-test` | the Liberty models against the netlist with its SPEF, port by port in each mode at SS and FF, and its bad-model case |
| `make model-o2o-test` | the correction of the Liberty models for paths through output-to-output arcs on a small case, and six lists that it must refuse |
| `make sim-x`, `make sim-x-test` | four-state simulation in which no control output may be unknown after reset, and its bad-design case |
| `make scan-dead-test` | the shift run on a copy of the final netlist whose chain 5 is tied to 0, which must fail (outside CI) |
| `make views-release` | copies the built text views into `views/release_1_2/` (or `views/` with `RELEASE=1.0`), which the sign-off compares with each build |
| `make power-config` | the sign-off's power settings from the floorplan's bump feed points |
| `make bump-alignment` | the router's drop estimate for each alignment of the chip's bump array on the routed layout (outside CI) |
| `make signoff`, `make signoff-1.0`, `make signoff-shift` | the release run above, the same for release 1.0's RTL, or the shift workload alone |
| `make seeds`, `make seeds-test` | every run of both releases' run lists over seeds 1 to `SEEDS` (30) on 8 jobs against `tests/cases/seed_sweep/known_failures.csv`, and its bad-input case |
| `make invalidate-mutants` | the two invalidation mutants of the patched RTL, each of which `+test=invalidate` must fail at every seed |
| `make replacement`, `make replacement-test`, `make replacement-cost` | the main-TLB replacement study: traces of the random test, their replay against the RTL and both policies (outside CI) |
| `make model` | the Murphi models of fault, replay, invalidation and pipeline ordering (outside CI) |
| `make -f tools/sim.mk sim` | the twelve testbench runs on release 1.0 |
| `make eco-sources` and `make sim SIM_DESIGN=eco/release_1_2/design.json SIM_DIR=build/eco/release_1_2/sim` | the twelve runs of the patched testbench on release 1.2 |

A stage is rebuilt when the content of its inputs changes, or when `THREADS`
changes, so keep one thread count for a build. The default, 8, is the count of
the final layout. `build/` may be a link to a scratch folder.

Needed tools: the `signoff` command (the project's sign-off), the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD,
Yosys, Verilator, KLayout with its Python module, ImageMagick (`convert`, for
the picture), GNU patch, the Z3 solver (`z3`, for the ECO's patch at commit
66377c1), rumur (for `make model`) and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

## Documents

- `doc/plan.rst`: the specification with its floorplan, clocking and derived sizes
- `doc/interface.rst`: ports and registers, fully enough to verify from
- `doc/integration.rst`: notes for the chip integration team
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/protocol_models.rst`: the Murphi models and what they settled
- `runs/`: the run table and a record of each run that decided something
