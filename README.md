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

**Status: signed off. RTL frozen at commit fce63c2 (die 231.12 x 115.56 um,
52.25% at the floorplan). One `make signoff` from a clean checkout of commit
b6b8403 with an empty build folder (run signoff_release, 153 minutes on 15
cores) rebuilt the layout of run route_eco byte for byte, gave SIGNOFF PASS in
both workloads, and passed the project's own checks (four-state reset, clocks,
floorplan and scan, views). `signoff/pending` held no row; it now holds
only the project's own row for the model check's miss below.**

The release bars were applied in a second clean run at commit d1806c1 (run
signoff_release_bars, `make signoff SIGNOFF_FLAGS=--release`, 145 minutes):
SIGNOFF PASS in both workloads, with the committed views equal to the rebuilt
ones and every figure within 2% of `runs/signoff.csv`.

Open: that run's target failed on one own check. The Liberty model check
passes 18 of its 20 class lines: with the chip's 5% derate applied to the
block, as to any cell, the models time every output within 1.7 ps of the
netlist with its SPEF and every input within 0.01 ps, except `axi_arready`
falling at FF, which reads 5.85 ps optimistic against a tolerance of 5 ps in
both modes. So `make signoff` at the head fails on this port, and no release is
tagged.

The figures below come from run signoff_release unless the table names another
run. Records are in `runs/` (`runs/signoff_release.rst`, and
`runs/final_reports.rst` for the layout's own reports); `runs/runs.csv` lists
every run with its commit.

## Targets and results

| Target (specification) | Result | Run |
|---|---|---|
| Core clock 1.1 GHz, setup and hold at SS, TT and FF, func and shift | met, 36 of 36 slack items in each workload; setup +27.1 ps at SS, hold +8.2 ps at FF | signoff_release |
| Micro-TLB hit rate, at least 4.0 a cycle | 4.000 | bench `+test=utlb_hit_rate` |
| Main-TLB hit rate over four banks, at least 4.0 a cycle | 4.000 | bench `+test=mtlb_hit_rate` |
| Micro-TLB hit latency 1, main-TLB hit latency at most 9 | 1 and 6 | bench `+test=utlb_hit_latency`, `+test=mtlb_hit_latency` |
| Outline 2:1, 52% starting utilization | 231.12 x 115.56 um, 52.25%, frozen | route_eco (floorplan stage) |
| SLVT at most 28% of cells | 2.4% | route_eco |
| Signal routing M1 to M7, M8 and M9 power only | met, no router violation, no overflow | signoff_release, route_eco |
| DRC and LVS | pass (no class beyond a stock block's) | signoff_release |
| Static IR drop, functional at most 2.4% (3% at 1.25x) | 1.39% VDD, 1.21% VSS at 61.5 mW (estimate: SRAM power from Liberty, at least the specification's) | signoff_release |
| Static IR drop, shift at most 3% | 0.38% VDD, 0.33% VSS at 22.8 mW (estimate, as above) | signoff_release |
| Slew, capacitance, fanout, port buffers | pass, 13 of 13 | signoff_release |
| Port budgets and constraints | pass in both workloads: sdc 22 of 22, constrained 19, exceptions 3, clocks 22 (port registers within 14.2 ps of their mean arrival) | signoff_release |
| 24 chains within 5% | 584 to 608 flops, ratio 1.041 | signoff_release (`make final-check`) |
| Four groups, each 24 to 26% of flops | 24.71 to 25.68% | signoff_release (`make final-check`) |
| Stagger 250 ps within 10% per step | SS 240.8, 258.3, 251.8 ps; FF 255.1, 267.6, 257.1 ps | signoff_release (`make clock-checks`) |
| Skew across the clk registers of the four trees | 27.4 ps at SS, 21.4 ps at FF (limit 45.5) | signoff_release (`make clock-checks`) |
| Insertion delay for the chip's trees | clk group means 358.9 to 362.2 ps at SS, 219.6 to 222.2 ps at FF; hclk 223.7 ps at SS, 127.7 ps at FF | route_eco (`make clock-checks`) |
| About 50,000 instances after scan insertion | 50,446 cells in the synthesized netlist; 65,238 after routing, of which 5,776 hold buffers, 6,171 repair buffers and inverters, 1,863 port buffers and 1,075 clock tree buffers (`runs/final_reports.rst`, Cell growth) | signoff_release, route_eco |
| Scan shift through every chain on the final netlist | pass, bench `+test=shift` in gate simulation on the final netlist | signoff_release |
| Coverage of lines and branches, 90% | 99.8% lines, 98.1% branches | signoff_release |
| No control output unknown after reset (four-state simulation) | pass | signoff_release (`make sim-x`) |
| Mutants caught by the bench | 30 of 30 in all modules, 18 of 20 in control logic; 96 and 106 equivalent at the ports | mutant_status (`runs/mutant_tests.rst`) |
| Hand-off views | GDS, LEF, Liberty and SDC per mode and corner, SPEF, netlist, pin order, scan group map; view check passes; text views committed in `views/` and equal to a rebuild (rebuilt 11 of 11); sizes and SHA-256 of the GDS, SPEF and netlist in `runs/signoff_release_bars.rst` | signoff_release, signoff_release_bars |
| Liberty models time the ports as the netlist does (5 ps or 1%) | **fails at one port**: with the chip's 5% derate, outputs within 1.7 ps and inputs within 0.01 ps, except `axi_arready` falling at FF (5.85 ps); setup of the max-delay-bounded `rst_n`, `hresetn` and `scan_in` in func listed, not compared | signoff_release_bars (`make model-check`) |

## Using the repository

The test command, run by `.ci/run`, is

    make ci

It runs the sign-off command on the RTL and testbench (`lock`, `design`,
`bench`, `coverage`, `mutants`), synthesis, the floorplan and placement with
their checks, the equivalence of the placed netlist with the RTL, the early
sign-off on the placed layout, the floorplan and scan check, and the bad-input
cases of the floorplan, scan, clock, view and four-state checks. It takes about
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
