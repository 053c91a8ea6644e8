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

**Status: released as 1.0 (tag `v1.0`). RTL frozen at commit fce63c2 (die
231.12 x 115.56 um, 52.25% at the floorplan). One `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of commit 9cacd0f with an empty
build folder (run signoff_release_1_0, 133 minutes on 15 cores) rebuilt the
layout of run route_eco byte for byte, gave SIGNOFF PASS in both workloads
under the release bars, found the committed views equal to the rebuilt ones,
and passed every own check, the Liberty model check included. `signoff/pending`
is empty.** The commits after 9cacd0f up to the tag change only documents, run
records, `tools/README.rst` and the Murphi models in `model/`, none of which
a target of `make signoff` depends on; the Makefile includes
`model/model.mk`, which defines only the `make model` runs
(`git diff --stat 9cacd0f v1.0`). A clean clone of `v1.0` passed `.ci/run`
with an empty HOME in 588 s (run ci_1_0).

That run's checkout had no reference copy of the locked limits beside it, so
its lock check was not applicable; run signoff_lock_1_0 ran that check alone on
the same commit with the copy in place and passed in both workloads.

Open, with reasons:

- The router's model writer leaves out paths through a cell's output-to-output
  arc (the full adder's `CON` to `SN`). `make views` raises the affected
  input's Liberty tables by the difference found at zero slew
  (`axi_arready`, up to 5.85 ps at FF). A one-off session found the raised
  FF table within 0.03 ps of the netlist at input slews up to 160 ps (run
  model_o2o_slew); the clock-slew axis is compared by no check.
- The shift-mode timing audit of the sign-off takes about two hours a workload
  (118 minutes in signoff_release_1_0), and no faster form of the shift
  constraints was tried.
- The Murphi models were brought to the RTL as built (run model_r3), but they
  keep one-entry queues and leave out the settling cycles, INV_ALL and INV_CTX
  (`doc/protocol_models.rst`).

The figures below come from run signoff_release_1_0 unless the table names
another run. Records are in `runs/` (`runs/signoff_release_1_0.rst`, and
`runs/final_reports.rst` for the layout's own reports); `runs/runs.csv` lists
every run with its commit.

## Targets and results

| Target (specification) | Result | Run |
|---|---|---|
| Core clock 1.1 GHz, setup and hold at SS, TT and FF, func and shift | met, 36 of 36 slack items in each workload; setup +27.1 ps at SS, hold +8.2 ps at FF | signoff_release_1_0 |
| Micro-TLB hit rate, at least 4.0 a cycle | 4.000 | bench `+test=utlb_hit_rate` |
| Main-TLB hit rate over four banks, at least 4.0 a cycle | 4.000 | bench `+test=mtlb_hit_rate` |
| Micro-TLB hit latency 1, main-TLB hit latency at most 9 | 1 and 6 | bench `+test=utlb_hit_latency`, `+test=mtlb_hit_latency` |
| Outline 2:1, 52% starting utilization | 231.12 x 115.56 um, 52.25%, frozen | route_eco (floorplan stage) |
| SLVT at most 28% of cells | 2.4% | route_eco |
| Signal routing M1 to M7, M8 and M9 power only | met, no router violation, no overflow | signoff_release_1_0, route_eco |
| DRC and LVS | pass (no class beyond a stock block's) | signoff_release_1_0 |
| Static IR drop, functional at most 2.4% (3% at 1.25x) | 1.39% VDD, 1.21% VSS at 61.5 mW (estimate: SRAM power from Liberty, at least the specification's) | signoff_release_1_0 |
| Static IR drop, shift at most 3% | 0.38% VDD, 0.33% VSS at 22.8 mW (estimate, as above) | signoff_release_1_0 |
| Slew, capacitance, fanout, port buffers | pass, 13 of 13 | signoff_release_1_0 |
| Port budgets and constraints | pass in both workloads: sdc 22 of 22, constrained 19, exceptions 3, clocks 22 (port registers within 14.2 ps of their mean arrival) | signoff_release_1_0 |
| 24 chains within 5% | 584 to 608 flops, ratio 1.041 | signoff_release_1_0 (`make final-check`) |
| Four groups, each 24 to 26% of flops | 24.71 to 25.68% | signoff_release_1_0 (`make final-check`) |
| Stagger 250 ps within 10% per step | SS 240.8, 258.3, 251.8 ps; FF 255.1, 267.6, 257.1 ps | signoff_release_1_0 (`make clock-checks`) |
| Skew across the clk registers of the four trees | 27.4 ps at SS, 21.4 ps at FF (limit 45.5) | signoff_release_1_0 (`make clock-checks`) |
| Insertion delay for the chip's trees | clk group means 358.9 to 362.2 ps at SS, 219.6 to 222.2 ps at FF; hclk 223.7 ps at SS, 127.7 ps at FF | route_eco (`make clock-checks`) |
| About 50,000 instances after scan insertion | 50,446 cells in the synthesized netlist; 65,238 after routing, of which 5,776 hold buffers, 6,171 repair buffers and inverters, 1,863 port buffers and 1,075 clock tree buffers (`runs/final_reports.rst`, Cell growth) | signoff_release_1_0, route_eco |
| Scan shift through every chain on the final netlist | pass, bench `+test=shift` in gate simulation on the final netlist | signoff_release_1_0 |
| Coverage of lines and branches, 90% | 99.8% lines, 98.1% branches | signoff_release_1_0 |
| No control output unknown after reset (four-state simulation) | pass | signoff_release_1_0 (`make sim-x`) |
| Mutants caught by the bench | 30 of 30 in all modules, 18 of 20 in control logic; 96 and 106 equivalent at the ports | mutant_status (`runs/mutant_tests.rst`) |
| Hand-off views | GDS, LEF, Liberty and SDC per mode and corner, SPEF, netlist, pin order, scan group map; view check passes; text views committed in `views/` and equal to a rebuild (rebuilt 11 of 11); sizes and SHA-256 of the GDS, SPEF and netlist in `runs/signoff_release_1_0.rst` | signoff_release_1_0 |
| Liberty models time the ports as the netlist does (5 ps or 1%) | met, 20 of 20 class lines: with the chip's 5% derate, outputs within 1.7 ps, input setup within 0.12 ps and hold within 0.01 ps, after `axi_arready`'s setup tables were raised for the paths that the model writer leaves out; setup of the max-delay-bounded `rst_n`, `hresetn` and `scan_in` in func listed, not compared | signoff_release_1_0 (`make model-check`) |

## Using the repository

The test command, run by `.ci/run`, is

    make ci

It runs the sign-off command on the RTL and testbench (`lock`, `design`,
`bench`, `coverage`, `mutants`), synthesis, the floorplan and placement with
their checks, the equivalence of the placed netlist with the RTL, the early
sign-off on the placed layout, the floorplan and scan check, and the bad-input
cases of the floorplan, scan, clock, view and four-state checks and of the
model correction. It takes about
15 minutes on four threads.

The release run is `make signoff`. From an empty build folder it synthesizes,
lays out and writes the views, runs the two workloads of the sign-off side by
side on half the cores each with `--record`, and then the project's own checks.
It fails if either workload misses SIGNOFF PASS or any own check fails or
cannot run. On 15 cores it takes about 2.5 hours, most of it the shift-mode
timing audit. A second pair of whole sign-off runs beside it ran a 47 GB
machine out of memory, so run one at a time.
`make signoff SIGNOFF_FLAGS=--release` applies the release bars instead of
recording.

| Target | What it does |
|---|---|
| `make synth`, `make place`, `make final` | synthesis, layout through placement, layout to GDS and `doc/layout.png` |
| `make clock-checks` | clock skew, insertion delay and stagger steps on the routed layout at SS and FF |
| `make final-check` | floorplan, scan groups and chains on the routed layout, and the scan group map |
| `make views`, `make views-check` | hand-off views in `build/views` (GDS, LEF, Liberty and SDC per mode and corner, SPEF, netlist, pin order, scan group map) and their check |
| `make model-check`, `make model-check-test` | the Liberty models against the netlist with its SPEF, port by port in each mode at SS and FF, and its bad-model case |
| `make model-o2o-test` | the correction of the Liberty models for paths through output-to-output arcs on a small case, and six lists that it must refuse |
| `make sim-x`, `make sim-x-test` | four-state simulation in which no control output may be unknown after reset, and its bad-design case |
| `make views-release` | copies the built text views into `views/`, which the sign-off compares with each build |
| `make signoff`, `make signoff-shift` | the release run above, or the shift workload alone |
| `make model` | the Murphi models of fault, replay and invalidation ordering (outside CI) |
| `make -f tools/sim.mk sim` | the twelve testbench runs |

A stage is rebuilt when the content of its inputs changes, or when `THREADS`
changes, so keep one thread count for a build. The default, 8, is the count of
the final layout. `build/` may be a link to a
scratch folder.

Needed tools: the `signoff` command (the project's sign-off), the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD,
Yosys, Verilator, KLayout with its Python module, ImageMagick (`convert`, for
the picture), rumur (for `make model`) and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

## Documents

- `doc/plan.rst`: the specification with its floorplan, clocking and derived sizes
- `doc/interface.rst`: ports and registers, fully enough to verify from
- `doc/integration.rst`: notes for the chip integration team
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/protocol_models.rst`: the Murphi models and what they settled
- `runs/`: the run table and a record of each run that decided something
