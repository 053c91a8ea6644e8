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

**Status: RTL frozen at commit fce63c2 (die 231.12 x 115.56 um, 52.25% at
the floorplan). Not yet signed off.**

The figures come from the layout that `make final THREADS=8` builds from commit
75236b5 (run route_eco, first built from df88ea8; the later changes to the shift
constraints leave it unchanged; reports in `runs/final_reports.rst`) and from
the two whole sign-off runs of it: the functional workload from commit 6365c54
(run signoff_func_whole, `runs/signoff_func_whole.rst`) and the shift workload
from commit 75236b5 (run signoff_shift_whole, `runs/signoff_shift_whole.rst`).
Both workloads ran whole on the final layout. The shift run passed every item
of every check; its verdict was FAIL only on five pending rows that no longer
failed and on a goal written as a formula over a measured figure, both mended in
6365c54. The functional run passed every check that finished, goals included;
sdc, constrained, exceptions and clocks were not judged there, because the
shift-mode timing audit, which both workloads run, outlasted the 120-minute
time-out (it took 110 minutes in the shift run, where those checks passed).
Patience is now 3; the four items stand in `signoff/pending` until a run passes
them.

## Targets and results

| Target (specification) | Result | Run |
|---|---|---|
| Core clock 1.1 GHz, setup and hold at SS, TT and FF, func and shift | met, 36 of 36 slack items; setup +27.1 ps at SS, hold +8.2 ps at FF | signoff_func_whole, signoff_shift_whole |
| Micro-TLB hit rate, at least 4.0 a cycle | 4.000 | bench `+test=utlb_hit_rate` |
| Main-TLB hit rate over four banks, at least 4.0 a cycle | 4.000 | bench `+test=mtlb_hit_rate` |
| Micro-TLB hit latency 1, main-TLB hit latency at most 9 | 1 and 6 | bench `+test=utlb_hit_latency`, `+test=mtlb_hit_latency` |
| Outline 2:1, 52% starting utilization | 231.12 x 115.56 um, 52.25%, frozen | route_eco (floorplan stage) |
| SLVT at most 28% of cells | 2.4% | route_eco |
| Signal routing M1 to M7, M8 and M9 power only | met, no router violation, no overflow | signoff_func_whole, route_eco |
| DRC and LVS | pass (no class beyond a stock block's) | signoff_func_whole, signoff_shift_whole |
| Static IR drop, functional at most 2.4% (3% at 1.25x) | 1.39% VDD, 1.21% VSS at 61.5 mW (estimate: SRAM power from Liberty, at least the specification's) | signoff_func_whole |
| Static IR drop, shift at most 3% | 0.38% VDD, 0.33% VSS at 22.8 mW (estimate, as above) | signoff_shift_whole |
| Slew, capacitance, fanout, port buffers | pass, 13 of 13 | signoff_func_whole, signoff_shift_whole |
| Port budgets and constraints | pass: sdc 22 of 22, constrained 19, exceptions 3, clocks 22 (port registers within 14.2 ps of their mean arrival); **not judged** in the functional run (audit time-out, in `signoff/pending`) | signoff_shift_whole |
| 24 chains within 5% | 584 to 608 flops, ratio 1.041 | route_eco (`make final-check`) |
| Four groups, each 24 to 26% of flops | 24.71 to 25.68% | route_eco (`make final-check`) |
| Stagger 250 ps within 10% per step | SS 240.8, 258.3, 251.8 ps; FF 255.1, 267.6, 257.1 ps | route_eco (`make clock-checks`) |
| Skew across the clk registers of the four trees | 27.4 ps at SS, 21.4 ps at FF (limit 45.5) | route_eco (`make clock-checks`) |
| About 50,000 instances after scan insertion | 50,446 cells in the synthesized netlist; 65,238 after routing, most of the growth hold buffers | signoff_shift_whole, route_eco |
| Scan shift through every chain on the final netlist | pass, bench `+test=shift` in gate simulation on the final netlist | signoff_func_whole, signoff_shift_whole |
| Coverage of lines and branches, 90% | pass | signoff_func_whole, signoff_shift_whole |
| Hand-off views | GDS, LEF, Liberty and SDC per mode and corner, SPEF, netlist, pin order, scan group map; view check passes | route_eco (`make views views-check`) |

## Using the repository

The test command, run by `.ci/run`, is

    make ci

It runs the sign-off command on the RTL and testbench (`lock`, `design`,
`bench`, `coverage`, `mutants`), synthesis, the floorplan and placement with
their checks, the equivalence of the placed netlist with the RTL, the early
sign-off on the placed layout, the floorplan and scan check, and the bad-input
cases of the floorplan, scan, clock and view checks. It takes about 15 minutes
on four threads.

| Target | What it does |
|---|---|
| `make synth`, `make place`, `make final` | synthesis, layout through placement, layout to GDS and `doc/layout.png` |
| `make clock-checks` | clock skew, insertion delay and stagger steps on the routed layout at SS and FF |
| `make final-check` | floorplan, scan groups and chains on the routed layout, and the scan group map |
| `make views`, `make views-check` | hand-off views in `build/views` (GDS, LEF, Liberty and SDC per mode and corner, SPEF, netlist, pin order, scan group map) and their check |
| `make signoff`, `make signoff-shift` | the whole sign-off in both workloads and the checks above, or the shift workload alone |
| `make model` | the Murphi models of fault, replay and invalidation ordering (outside CI) |
| `make -f tools/sim.mk sim` | the twelve testbench runs |

A stage is rebuilt when the content of its inputs changes, or when `THREADS`
changes, so keep one thread count for a build. `build/` may be a link to a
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
