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

**Status: release 1.1, signed off.** Release 1.1 adds one software command,
ABORT_CTX (CMD operation 6), which answers every parked request of a context
with ABORTED in one scan of the replay queue, so that a driver can tear a
context down without one ABORT for every faulted page (`doc/interface.rst`,
Replay queue and Context teardown). It was made as a functional ECO on the
signed-off 1.0 routed database: the 1.0 RTL, testbench and scripts are
unchanged and make still rebuilds the 1.0 database byte for byte; the RTL,
testbench and reference-model changes are patches in `eco/abort_ctx/` that make
applies to a copy; and a scripted stage adds only the logic difference at the
existing registers (24 cells added, 12 removed, 0 moved, 98 nets routed again;
runs eco_abort_ctx and eco_trial_abort_ctx). Ports, pins, pin order, outline,
clock tree and placement are 1.0's, and so are the LEF, pin order and scan
group map; the Liberty models and SDC of 1.1 are in `views/abort_ctx/`.

A checkout holds no tags, so a release is checked out by its commit
(`git checkout 7ade5b8`). Every release's database is rebuilt by `make` from
its commit.

| Release | Commit | Sign-off run | What it is |
|---|---|---|---|
| 1.0 | 9cacd0f (record and README 6baabd3) | signoff_release_1_0 (release bars); signoff_record_1_0 (`make signoff-1.0` at b96950f) | the block |
| 1.1 | 7ade5b8 | signoff_release_1_1 (release bars) | ABORT_CTX as an ECO on the 1.0 database |
| 1.1, current bench | 70cdfe4 | signoff_regression_1_1 (`make signoff` at 70cdfe4) | the same database and views; the bench patch `bench_regression.patch` on top of 1.1's, and the GDS written with a fixed date |

Release 1.1 was signed off by `make signoff SIGNOFF_FLAGS=--release` from a
clean checkout of 7ade5b8 with an empty build folder (run signoff_release_1_1,
166 minutes on 15 cores): SIGNOFF PASS in both workloads of the ECO's
configuration (`signoff/sandpiper_tlb_abort_ctx.toml`) under the release bars,
31 passed each with the lock, frozen, goals and record checks, and every own
check passed on the ECO database. Since then the bench of the patched copy has
a second patch (below) and the GDS is written with a fixed date. A clean
checkout of 70cdfe4 ran `make signoff` on a build folder that make had filled
from empty in that checkout (run signoff_regression_1_1, 126 minutes): SIGNOFF PASS in both workloads, 30 passed each with the lock,
rebuilt, frozen and goals checks, every own check passed, and the figures equal
signoff_release_1_1's except the bench's coverage (branches 97.65%, from
97.44%). The database, netlist, SPEF and the eight text views came out byte for
byte as in signoff_release_1_1, and the GDS differs only in its 266 date
records (SHA-256 in `runs/signoff_regression_1_1.rst`). Release 1.0's
configuration was run whole with `make signoff-1.0` from a clean checkout of
b96950f (run signoff_record_1_0): SIGNOFF PASS in both workloads (29 passed
each, lock and rebuilt among them) with the figures of signoff_release_1_0, and
every own check passed.
`signoff/pending` is empty.

Every bench run is also run over seeds 1 to 30 on both releases' benches in
`make ci` (`make seeds`), against a list of known failures
(`tests/cases/seed_sweep/known_failures.csv`). The six listed runs are all of
the locked 1.0 bench (`+test=invalidate` seeds 6, 7, 9 and `+test=collide`
seeds 17, 119, 124), and each was traced to a bench fault: a phase that
forbids descriptor reads expected two pages of one main-TLB set to stay
resident, while which entry a fill replaces is free in the specification. The
patched copy's bench fixes them in `eco/abort_ctx/bench_regression.patch`,
applied after the release 1.1 bench patch, together with checks that rested on
a response-path depth, a new case of a miss that meets a RESUME, and both
resets overlapping a command; its 2,400 runs over 200 seeds all pass (run
seeds_200). The fixed invalidation phase catches RTL mutants of a
context-blind INV_PAGE and of a sweep that clears both ways of a set, which
the old phase missed (`make invalidate-mutants`, runs invalidate_mutants and
invalidate_mutants_old). Records: `runs/seed_sweep.rst`. The main TLB's
replacement as built was measured against invalid-first with one LRU bit a
set (`runs/mtlb_replacement.rst`, run mtlb_replacement): 8 to 19% fewer walks
on BVH-like page streams for 512 flops and about 4% of the area, no difference
on the bench's random traffic. No RTL was changed.

Open, with reasons:

- The router's model writer leaves out paths through a cell's output-to-output
  arc (the full adder's `CON` to `SN`). `make views` raises the affected
  input's Liberty tables by the difference found at zero slew
  (`axi_arready`, up to 5.85 ps at FF, in both releases). A one-off session
  found the raised 1.0 FF table within 0.03 ps of the netlist at input slews up
  to 160 ps (run model_o2o_slew); the clock-slew axis is compared by no check.
- The shift-mode timing audit of the sign-off takes about two hours a workload
  (about 125 minutes in signoff_record_1_1). The shift constraints keep their
  signed-off form: the clock-level port form was tried during 1.0 and fails the
  sign-off's shift port budgets (`doc/design_review.rst`, G1).
- The Murphi models keep one-entry queues and leave out the settling cycles and
  INV_ALL; the context-abort runs use one walker, no resets and one page per
  context (`doc/protocol_models.rst`).
- The specification says that misses to one page that meet a walk in flight
  join it. The RTL joins a miss only before the walk has read its leaf and
  while the walker holds fewer than four requests, and otherwise walks again.
  Answers are right either way, and no run fails on it; it was found by reading
  the RTL, not by a test, and is left for the specification or a later ECO.
- Bench checks that still rest on what the specification leaves free (eight
  level-2 walk-cache entries staying resident, fixed waits before counts) are
  listed in `runs/seed_sweep.rst`. None failed over 200 seeds. A micro-TLB fill
  taking a free entry and eight walkers at work together, which the RTL
  guarantees, are now stated in the specification.
- The bench seeds its random draws with `$urandom(seed)` in one process. Under
  Verilator, which the sign-off uses, that changes every draw; under a
  simulator that keeps one random stream a process, most draws ignore `+seed`.
- Coverage of the patched copy is 99.16% of lines and 97.65% of branches
  (1.0: 99.79% and 98.08%). What is left is unreachable in specified operation
  or reached only from an unused state code before reset; the difference from
  1.0 is in `default` arms that 1.0's random-start runs happened to reach
  (`runs/seed_sweep.rst`).

The figures below come from the release run signoff_release_1_1 at commit
7ade5b8 unless the table names another run; run signoff_regression_1_1 at 70cdfe4 gave the
same timing, power and drop figures. Records are in `runs/`
(`runs/signoff_regression_1_1.rst`, `runs/signoff_release_1_1.rst`,
`runs/signoff_record_1_1.rst`, `runs/eco_abort_ctx.rst`,
`runs/eco_trial_abort_ctx.rst`, `runs/signoff_record_1_0.rst`, and
`runs/final_reports.rst` for the 1.0 layout's own reports); `runs/runs.csv`
lists every run with its commit.

## Targets and results

| Target (specification) | Result | Run |
|---|---|---|
| Core clock 1.1 GHz, setup and hold at SS, TT and FF, func and shift | met, 36 of 36 slack items in each workload; setup +26.9 ps at SS (1.0: +27.1), hold +8.2 ps at FF; through the ECO's gates 31.7 ps setup at SS and 58.9 ps hold at FF | signoff_release_1_1, eco_abort_ctx |
| ABORT_CTX as specified, failing on the 1.0 RTL where it differs | the new phases of `+test=faults`, `+test=resets` and `+test=invalidate` pass on release 1.1; on the 1.0 RTL `+test=faults` ends with 19 errors and `+test=resets` with 6 | signoff_release_1_1 (bench, gatesim), eco bench runs |
| ECO: only the logic difference at the existing registers, nothing moved | 24 cells added, 12 removed, 0 moved, 0 of 1.0's resized, 98 nets routed again (goals at most 28, 12, 0, 0 and 108, set from the trial round); ports, pins, pin order, outline, clock tree and placement frozen | signoff_release_1_1 (frozen, goals), eco_trial_abort_ctx |
| 1.0 rebuilt byte for byte | stage stamps equal to route_eco's, final netlist SHA-256 equal to signoff_release_1_0's | eco_trial_abort_ctx |
| Micro-TLB hit rate, at least 4.0 a cycle | 4.000 | bench `+test=utlb_hit_rate` |
| Main-TLB hit rate over four banks, at least 4.0 a cycle | 4.000 | bench `+test=mtlb_hit_rate` |
| Micro-TLB hit latency 1, main-TLB hit latency at most 9 | 1 and 6 | bench `+test=utlb_hit_latency`, `+test=mtlb_hit_latency` |
| Outline 2:1, 52% starting utilization | 231.12 x 115.56 um, 52.25%, frozen | route_eco (floorplan stage) |
| SLVT at most 28% of cells | 2.4% | route_eco |
| Signal routing M1 to M7, M8 and M9 power only | met, no router violation, no overflow | signoff_release_1_1, route_eco, eco_abort_ctx |
| DRC and LVS | pass (no class beyond a stock block's) | signoff_release_1_1 |
| Static IR drop, functional at most 2.4% (3% at 1.25x) | 1.39% VDD, 1.21% VSS at 61.5 mW (estimate: SRAM power from Liberty, at least the specification's) | signoff_release_1_1 |
| Static IR drop, shift at most 3% | 0.38% VDD, 0.33% VSS at 22.8 mW (estimate, as above) | signoff_release_1_1 |
| Slew, capacitance, fanout, port buffers | pass, 13 of 13 | signoff_release_1_1 |
| Port budgets and constraints | pass in both workloads: sdc 22 of 22, constrained 19, exceptions 3, clocks 22 | signoff_release_1_1 |
| 24 chains within 5% | 584 to 608 flops, ratio 1.041 (unchanged by the ECO) | signoff_release_1_1 (`make final-check`) |
| Four groups, each 24 to 26% of flops | 24.71 to 25.68% | signoff_release_1_1 (`make final-check`) |
| Stagger 250 ps within 10% per step | SS 240.8, 258.3, 251.8 ps; FF 255.1, 267.5, 257.1 ps (within 0.1 ps of 1.0) | signoff_release_1_1 (`make clock-checks`) |
| Skew across the clk registers of the four trees | 27.4 ps at SS, 21.1 ps at FF (limit 45.5; 1.0: 27.4 and 21.4) | signoff_release_1_1 (`make clock-checks`) |
| Insertion delay for the chip's trees | clk group means 358.9 to 362.2 ps at SS, 219.6 to 222.2 ps at FF; hclk 223.7 ps at SS, 127.7 ps at FF (within 0.1 ps of 1.0) | signoff_release_1_1 (`make clock-checks`) |
| About 50,000 instances after scan insertion | 50,807 cells in the patched RTL's synthesis (1.0: 50,446); 65,239 placed cells (1.0: 65,227) | signoff_release_1_1 |
| Scan shift through every chain on the final netlist | pass, bench `+test=shift` in gate simulation on the final netlist | signoff_release_1_1 |
| Coverage of lines and branches, 90% | 99.2% lines, 97.7% branches on the patched RTL with the current bench (as released: 99.2%, 97.4%) | signoff_regression_1_1 |
| No control output unknown after reset (four-state simulation) | pass on the patched RTL | signoff_release_1_1 (`make sim-x`) |
| Mutants caught by the bench | 30 of 30 in all modules, 18 of 20 in control logic; the survivors 96 and 106 are 1.0's, equivalent at the ports (`runs/mutant_tests.rst`) | signoff_regression_1_1 |
| Every bench run over seeds 1 to 30, both releases | 720 runs; 4 fail, all listed (1.0 bench: invalidate 6, 7, 9, collide 17), each traced to a bench fault | seeds_30 (`make seeds`) |
| The patched copy's bench over 200 seeds | 2,400 runs, none fails | seeds_200 |
| Invalidation phase catches a context-blind INV_PAGE and a sweep that clears both ways | both mutants fail every seed (20 of 20); the old phase missed both (0 of 10) | invalidate_mutants, invalidate_mutants_old |
| Hand-off views | LEF, pin order and scan group map equal to 1.0's; Liberty and SDC per mode and corner in `views/abort_ctx/`; rebuilt 11 of 11; view check passes | signoff_release_1_1 |
| Liberty models time the ports as the netlist does (5 ps or 1%) | met, 20 of 20 class lines: outputs within 1.7 ps, input setup within 0.12 ps and hold within 0.01 ps, `axi_arready` raised as in 1.0 | model_check_1_1 (`make model-check`) |

## Using the repository

The test command, run by `.ci/run`, is

    make ci

It runs the sign-off command on the RTL and testbench (`lock`, `design`,
`bench`, `coverage`, `mutants`) of release 1.0 and of the patched copy of
release 1.1, every bench run of both releases over seeds 1 to 30 against the
known failures, the invalidation mutants, synthesis, the floorplan and
placement with their checks, the equivalence of the placed netlist with the
RTL, the early sign-off on the placed layout, the floorplan and scan check, and
the bad-input cases of the seed sweep, the floorplan, scan, clock, view and
four-state checks and of the model correction. `.ci/run` runs a quarter as
many targets at once as there are cores, each on four threads. A clean clone
of 70cdfe4 passed `.ci/run` with an empty HOME in 943 s (15.7 minutes) on 15
cores, three targets at once, beside the timing audit of a sign-off run (run
ci_regression_2); with two at once, a clone of dbf2f81 took 1,434 s (run
ci_regression).

The release run is `make signoff`. From an empty build folder it synthesizes
and lays out release 1.0, applies the patches to a copy, synthesizes it, runs
the ECO on the 1.0 database and writes the views, runs the two workloads of the
ECO's sign-off configuration (`signoff/sandpiper_tlb_abort_ctx.toml`) side by
side on half the cores each with `--record`, and then the project's own checks
on the ECO database. `make signoff-1.0` (or `RELEASE=1.0`) does the same for
release 1.0 with its own configuration.
It fails if either workload misses SIGNOFF PASS or any own check fails or
cannot run. On 15 cores it takes about 2.5 hours, most of it the timing audit
of both modes in each workload. A second pair of whole sign-off runs beside it ran a 47 GB
machine out of memory, so run one at a time.
`make signoff SIGNOFF_FLAGS=--release` applies the release bars instead of
recording.

| Target | What it does |
|---|---|
| `make synth`, `make place`, `make final` | synthesis, layout through placement, layout of the release to GDS and `doc/layout.png` |
| `make eco-sources`, `make eco-synth` | the patched copy of release 1.1 in `build/eco/abort_ctx/src`, and its synthesis with the 1.0 settings |
| `make eco-edit`, `make eco-route`, `make eco-final`, `make eco-equivalence` | the ECO stages on the 1.0 routed database (edit and placement, routes, GDS), and the proof of its netlist against the patched copy's synthesis |
| `make signoff-bench`, `make signoff-bench-eco` | the sign-off's bench, coverage and mutant checks of release 1.0 and of release 1.1 |
| `make clock-checks` | clock skew, insertion delay and stagger steps on the routed layout at SS and FF |
| `make final-check` | floorplan, scan groups and chains on the routed layout, and the scan group map |
| `make views`, `make views-check` | hand-off views in `build/views` (GDS, LEF, Liberty and SDC per mode and corner, SPEF, netlist, pin order, scan group map) and their check |
| `make model-check`, `make model-check-test` | the Liberty models against the netlist with its SPEF, port by port in each mode at SS and FF, and its bad-model case |
| `make model-o2o-test` | the correction of the Liberty models for paths through output-to-output arcs on a small case, and six lists that it must refuse |
| `make sim-x`, `make sim-x-test` | four-state simulation in which no control output may be unknown after reset, and its bad-design case |
| `make views-release` | copies the built text views into `views/abort_ctx/` (release 1.1) or `views/` (`RELEASE=1.0`), which the sign-off compares with each build |
| `make signoff`, `make signoff-1.0`, `make signoff-shift` | the release run above, the same for release 1.0, or the shift workload alone |
| `make seeds`, `make seeds-test` | every run of both releases' run lists over seeds 1 to `SEEDS` (30) on 8 jobs against `tests/cases/seed_sweep/known_failures.csv`, and its bad-input case |
| `make invalidate-mutants` | the two invalidation mutants of the patched RTL, each of which `+test=invalidate` must fail at every seed |
| `make replacement`, `make replacement-test`, `make replacement-cost` | the main-TLB replacement study: traces of the random test, their replay against the RTL and both policies (outside CI) |
| `make model` | the Murphi models of fault, replay and invalidation ordering (outside CI) |
| `make -f tools/sim.mk sim` | the twelve testbench runs on release 1.0 |
| `make eco-sources` and `make sim SIM_DESIGN=eco/abort_ctx/design.json SIM_DIR=build/eco/abort_ctx/sim` | the twelve runs of the patched testbench on release 1.1 |

A stage is rebuilt when the content of its inputs changes, or when `THREADS`
changes, so keep one thread count for a build. The default, 8, is the count of
the final layout. `build/` may be a link to a
scratch folder.

Needed tools: the `signoff` command (the project's sign-off), the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD,
Yosys, Verilator, KLayout with its Python module, ImageMagick (`convert`, for
the picture), GNU patch, the Z3 solver (`z3`, for the ECO's patch), rumur (for
`make model`) and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

## Documents

- `doc/plan.rst`: the specification with its floorplan, clocking and derived sizes
- `doc/interface.rst`: ports and registers, fully enough to verify from
- `doc/integration.rst`: notes for the chip integration team
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/protocol_models.rst`: the Murphi models and what they settled
- `runs/`: the run table and a record of each run that decided something
