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

**Status: not signed off.** The whole sign-off has been run in the functional
workload variant (see below); the items it fails are listed in
`signoff/pending` with their figures. The figures below come from commit
COMMIT_PLACEHOLDER; each names the run in `runs/` or the bench run that made it.

## Targets and results

TABLE_PLACEHOLDER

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
