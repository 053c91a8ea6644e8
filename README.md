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

**Status: not signed off.** The whole sign-off ran once, in the functional
workload, on the layout of commit 53c964b (run signoff_func_whole in `runs/`).
It was stopped in its timing audit after an hour, and the shift workload has
not been run whole. Every item that fails or was not judged stands in
`signoff/pending` with its figure. The flow has since changed to buffer the
ports and repair the scan-enable tree (run electrical_fix); that layout has
passed only the electrical check. RTL freeze has not been declared.

## Targets and results

| Target (specification) | Result | Run |
|---|---|---|
| Core clock 1.1 GHz, setup and hold at SS, TT and FF, func and shift | met, 36 of 36 slack items; flow: setup +28.7 ps at SS, hold +7.8 ps at FF | signoff_func_whole, route_final |
| Micro-TLB hit rate, at least 4.0 a cycle | 4.000 | bench `+test=utlb_hit_rate` |
| Main-TLB hit rate over four banks, at least 4.0 a cycle | 4.000 | bench `+test=mtlb_hit_rate` |
| Micro-TLB hit latency 1, main-TLB hit latency at most 9 | 1 and 6 | bench `+test=utlb_hit_latency`, `+test=mtlb_hit_latency` |
| Outline 2:1, 52% starting utilization | 231.12 x 115.56 um, 52.25% | route_final (floorplan stage) |
| SLVT at most 28% of cells | 2.6% | route_final |
| Signal routing M1 to M7, M8 and M9 power only | met, no router violation, no overflow | signoff_func_whole, route_final |
| DRC and LVS | pass (no class beyond a stock block's) | signoff_func_whole |
| Static IR drop, functional at most 2.4% (3% at 1.25x) | **4.72% VDD, 4.74% VSS, missed** (estimate: SRAM power from the specification) | signoff_func_whole |
| Static IR drop, shift at most 3% | not run | |
| Slew, capacitance, port buffers | **missed** on that layout (260 SE pins, 261 ports); 13 of 13 after the flow change | signoff_func_whole, electrical_fix |
| 24 chains within 5% | 584 to 599 flops, ratio 1.026 | route_final (scan report) |
| Four groups, each 24 to 26% of flops | 24.70 to 25.29% | route_final (scan report) |
| Stagger 250 ps within 10% per step | SS 244.9, 267.1, 263.6 ps; FF 262.7, 268.2, 263.7 ps | route_final (`make clock-checks`) |
| About 50,000 instances after scan insertion | 50,580 cells after synthesis; 65,330 after routing, most of the growth hold buffers | synthesis at 14 entries, route_final |
| Scan shift through every chain on the final netlist | failed in gate simulation on inverted odd chains (bench fixed, not re-run) | signoff_func_whole |

## Using the repository

The test command, run by `.ci/run`, is

    make ci

It runs the sign-off command on the RTL and testbench (`lock`, `design`,
`bench`, `mutants`), synthesis, the floorplan and placement with their checks,
the equivalence of the placed netlist with the RTL, the early sign-off on the
placed layout and the floorplan and scan check with its bad-input case. It takes
about 15 minutes on four threads.

| Target | What it does |
|---|---|
| `make synth`, `make place`, `make final` | synthesis, layout through placement, layout to GDS and `doc/layout.png` |
| `make clock-checks` | clock skew, insertion delay and stagger steps on the routed layout at SS and FF |
| `make signoff`, `make signoff-shift` | the whole sign-off in the functional and the shift workload |
| `make model` | the Murphi models of fault, replay and invalidation ordering (outside CI) |
| `make -f tools/sim.mk sim` | the twelve testbench runs |

A stage is rebuilt when the content of its inputs changes. `build/` may be a
link to a scratch folder.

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
