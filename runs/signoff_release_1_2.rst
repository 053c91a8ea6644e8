Release 1.2 sign-off
====================

Run signoff_release_1_2b: the sign-off of release 1.2
-----------------------------------------------------

``make signoff`` (with ``--record``) of the configuration
``signoff/sandpiper_tlb_release_1_2.toml`` in a clean checkout of commit
29bcc08, whose layout inputs are those of 133e011, beside the reference copy of
the locked files, with an empty build folder and nothing else running, on a
machine of 15 cores and 47 GB. It applied the patches to a copy of the 1.0
sources, synthesized and laid out release 1.2 (M7 power straps 0.544 um every
2.7 um), wrote the views and ran both workloads side by side on 7 cores each,
then the project's own checks. The final DEF came out as in run route_1_2b
(SHA-256 ``355b4a93...``), and the sign-off's rebuilt check found the built
views equal to the committed ones in ``views/release_1_2/``. Both workloads
gave SIGNOFF PASS, the own checks passed, and the target ended with exit 0
after 2 h 53 min (largest process 9.7 GB):

.. code-block:: text

   sign-off: func exit 0, shift exit 0 after 9743 s
   own checks: pass (sim-x clock-checks final-check views-check model-check)

Functional workload:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 2 s
   PASS  rebuilt      11 of 11 items passed, 12 s
   PASS  size         2 of 2 items passed, 42 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 51 s
   PASS  placement    4 of 4 items passed, 60 s
   PASS  design       14 of 14 items passed, 110 s
   PASS  crossings    8 of 8 items passed, 149 s
   PASS  lvs          7 of 7 items passed, 454 s
   PASS  grid         7 of 7 items passed, 693 s
   PASS  equiv        6 of 6 items passed, 868 s
   PASS  parasitics   3 of 3 items passed, 887 s
   PASS  electrical   13 of 13 items passed, 887 s
   PASS  slack        36 of 36 items passed, 893 s
   PASS  corners      11 of 11 items passed, 893 s
   PASS  coverage     3 of 3 items passed, 959 s
   PASS  bench        17 of 17 items passed, 1079 s
   PASS  rtl          6 of 6 items passed, 1103 s
   PASS  routing      6 of 6 items passed, 1522 s
   PASS  macros       15 of 15 items passed, 1527 s
   PASS  power        4 of 4 items passed, 1773 s
   PASS  ir           2 of 2 items passed, 2081 s
   PASS  gatesim      24 of 24 items passed, 2118 s
   PASS  drc          3 of 3 items passed, 2133 s
   PASS  mutants      2 of 2 items passed, 2349 s
   PASS  exceptions   3 of 3 items passed, 9461 s
   PASS  clocks       22 of 22 items passed, 9461 s
   PASS  constrained  19 of 19 items passed, 9462 s
   PASS  sdc          22 of 22 items passed, 9463 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sandpiper_tlb_release_1_2-func: 29 passed; not applicable: frozen, antenna, levels, faults, record

Shift workload:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 2 s
   PASS  rebuilt      11 of 11 items passed, 8 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 52 s
   PASS  placement    4 of 4 items passed, 70 s
   PASS  structure    7 of 7 items passed, 74 s
   PASS  design       14 of 14 items passed, 103 s
   PASS  grid         7 of 7 items passed, 125 s
   PASS  equiv        6 of 6 items passed, 190 s
   PASS  crossings    8 of 8 items passed, 208 s
   PASS  lvs          7 of 7 items passed, 460 s
   PASS  bench        17 of 17 items passed, 794 s
   PASS  rtl          6 of 6 items passed, 850 s
   PASS  coverage     3 of 3 items passed, 977 s
   PASS  power        5 of 5 items passed, 1143 s
   PASS  parasitics   3 of 3 items passed, 1243 s
   PASS  electrical   13 of 13 items passed, 1244 s
   PASS  slack        36 of 36 items passed, 1247 s
   PASS  corners      11 of 11 items passed, 1247 s
   PASS  ir           2 of 2 items passed, 1588 s
   PASS  macros       15 of 15 items passed, 1608 s
   PASS  drc          3 of 3 items passed, 1796 s
   PASS  gatesim      24 of 24 items passed, 1886 s
   PASS  routing      6 of 6 items passed, 2168 s
   PASS  mutants      2 of 2 items passed, 2337 s
   PASS  exceptions   3 of 3 items passed, 9731 s
   PASS  clocks       22 of 22 items passed, 9731 s
   PASS  constrained  19 of 19 items passed, 9731 s
   PASS  sdc          22 of 22 items passed, 9733 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sandpiper_tlb_release_1_2-shift: 29 passed; not applicable: frozen, antenna, levels, faults, record

Figures of the run (``build/signoff/*/report.json``; the recorded ones are in
``runs/signoff.csv``):

- Setup +29.1 ps (func, SS) and hold +6.6 ps (shift, FF), the worst of both
  modes and corners; func hold +31.1 ps at SS, +19.4 ps at TT, +11.6 ps at FF.
- Power 62.75 mW (func) and 24.49 mW (shift); static drop 2.16% (13.60 mV) on
  VDD and 1.86% (11.69 mV) on VSS in the functional workload against 2.4%, and
  0.67% (4.23 mV) and 0.58% (3.63 mV) in shift against 3%, worst at the replay
  queue's register file.
- DRC: no marker beyond the 13 rule classes that stock blocks break (the deck
  ran on 58 of the die's 288 windows, as the sign-off draws them); LVS 7 of 7.
- 55,996 cells in the sign-off's synthesis count (16,542 registers), 72,488
  placed cells, die 231.12 x 115.56 um (26,708.2 um2, goals 8 of 8), wire
  775,495 um, no router violation.
- Bench: micro-TLB hit rate 4.0 and latency 1, main-TLB hit rate 4.0 and
  latency 6; lines 99.02% and branches 97.47% covered; mutants 100% and
  control mutants 90% (survivors 97 and 107, release 1.0's 96 and 106,
  ``runs/mutant_tests.rst``).
- Gate-level simulation 24 of 24, with the exact chain check of the scan group
  map on the final netlist.

Own checks of the same run: skew 38.3 ps at SS and 27.8 ps at FF (limit 45.5);
group insertion means 374.1 to 381.2 ps at SS and 223.5 to 230.4 ps at FF,
hclk 202.3 and 112.8 ps; stagger steps 244.4, 250.6 and 256.5 ps at SS and
255.9, 263.6 and 262.1 ps at FF; 24 chains of 681 to 708 flops (ratio 1.040);
groups 25.66%, 24.86%, 24.76% and 24.72% of the flops; floorplan check,
view check, model check and four-state check with no failure.

Earlier runs
------------

Run signoff_release_1_2: ``make signoff`` (with ``--record``) of the
configuration ``signoff/sandpiper_tlb_release_1_2.toml`` in a clean checkout of
commit 6dc4241 beside the reference copy of the locked files, with an empty
build folder, on a machine of 15 cores and 47 GB. It applied the patches to a
copy of the 1.0 sources, synthesized and laid out release 1.2 in the frozen
outline (M7 power straps 0.816 um wide every 5.4 um), wrote the views, and
started both workloads side by side on 7 cores each at 07:45. The layout,
netlist and views came out byte for byte as in run route_1_2 (final DEF
SHA-256 ``b888be5e...``), so the committed views were the ones compared.

The functional workload was killed three minutes in by the kernel when the
machine ran out of memory: a clean-clone CI run, a seed sweep and the gate-level
build of ``make scan-dead-test`` ran beside the sign-off. That was a fault of
the run, not of the design, and such jobs must not share the machine with a
sign-off. The shift workload ran to its end in 8,307 s:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 2 s
   PASS  rebuilt      11 of 11 items passed, 11 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 44 s
   PASS  structure    7 of 7 items passed, 54 s
   PASS  placement    4 of 4 items passed, 57 s
   PASS  grid         7 of 7 items passed, 131 s
   PASS  crossings    8 of 8 items passed, 157 s
   PASS  design       14 of 14 items passed, 161 s
   PASS  lvs          7 of 7 items passed, 506 s
   PASS  electrical   13 of 13 items passed, 601 s
   PASS  parasitics   3 of 3 items passed, 606 s
   PASS  corners      11 of 11 items passed, 608 s
   PASS  slack        36 of 36 items passed, 608 s
   PASS  equiv        6 of 6 items passed, 615 s
   PASS  coverage     3 of 3 items passed, 1192 s
   PASS  rtl          6 of 6 items passed, 1416 s
   PASS  power        5 of 5 items passed, 1607 s
   PASS  bench        17 of 17 items passed, 1613 s
   PASS  macros       15 of 15 items passed, 1770 s
   FAIL  drc          3 of 4 items passed, 1871 s
   PASS  gatesim      24 of 24 items passed, 1933 s
   PASS  routing      6 of 6 items passed, 1980 s
   PASS  ir           2 of 2 items passed, 2000 s
   PASS  mutants      2 of 2 items passed, 2184 s
   PASS  clocks       22 of 22 items passed, 8305 s
   PASS  exceptions   3 of 3 items passed, 8305 s
   PASS  constrained  19 of 19 items passed, 8305 s
   PASS  sdc          22 of 22 items passed, 8307 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL sandpiper_tlb_release_1_2-shift (not signed off): 28 passed; failed: drc; not applicabl

The target then ran the own checks on the layout (all passed) and ended with
exit 2 after 152.6 minutes:

.. code-block:: text

   sign-off: func exit 137, shift exit 1 after 8315 s
   own checks: pass (sim-x clock-checks final-check views-check model-check)
   func: no SIGNOFF PASS

The one failure of the shift workload is DRC:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1871 s
           fail rule/M7.W.2: 84 of 'Max. horizontal width of M7 : 640nm' at (144.18, 57.00) in sandpiper_tlb, (149.58, 57.00) in sandpiper_tlb, (145.54, 58.88) in sandpiper_tlb and 81 more; stock blocks have none

The M7 power straps of 0.816 um exceed the deck's largest M7 width of 0.64 um.
The router's checks do not judge supply straps, so the flow had not seen it.
Figures of the shift workload: setup +12.3 ps and hold +9.4 ps (worst of both
modes and corners), power 24.91 mW, static drop 0.732% (4.61 mV), 73,203 placed
cells, 55,996 cells in synthesis, die 26,708.2 um2 (goals 8 of 8), lines 99.02%
and branches 97.47% covered, mutants 100% and control mutants 85% (survivors 97,
99 and 107).

The functional workload was run again alone and stopped after 21 checks had
passed, once the DRC fault showed that the layout would change:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 3 s
   PASS  rebuilt      11 of 11 items passed, 12 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 44 s
   PASS  placement    4 of 4 items passed, 54 s
   PASS  structure    7 of 7 items passed, 55 s
   PASS  grid         7 of 7 items passed, 84 s
   PASS  design       14 of 14 items passed, 100 s
   PASS  crossings    8 of 8 items passed, 210 s
   PASS  lvs          7 of 7 items passed, 282 s
   PASS  equiv        6 of 6 items passed, 470 s
   PASS  coverage     3 of 3 items passed, 509 s
   PASS  rtl          6 of 6 items passed, 580 s
   PASS  macros       15 of 15 items passed, 744 s
   PASS  parasitics   3 of 3 items passed, 804 s
   PASS  electrical   13 of 13 items passed, 804 s
   PASS  slack        36 of 36 items passed, 807 s
   PASS  corners      11 of 11 items passed, 807 s
   PASS  routing      6 of 6 items passed, 1055 s
   PASS  bench        17 of 17 items passed, 1178 s

The grid was then changed to M7 straps of 0.544 um every 2.7 um (run
route_1_2b). That layout routes with no router violation, setup +18.0 ps at
SS and hold +12.0 ps at FF by the router's extraction, and its own checks pass
(run checks_1_2b). The sign-off's checks that the grid and routing decide were
run on it (run signoff_checks_1_2b, below). Release 1.2 was not signed off
until the whole sign-off of that layout, run signoff_release_1_2b (above).

Checks of the layout of 133e011
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run signoff_checks_1_2b: the sign-off command's checks that the grid and the
routes decide, on the layout of run route_1_2b, built from a tree equal to
133e011 but for one comment in ``flow/settings.tcl`` (``signoff run
signoff/sandpiper_tlb_release_1_2.toml --only drc,lvs,routing,slack,electrical,power,ir``
and ``-D workload=shift --only power,ir``):

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 222 s
   PASS  electrical   13 of 13 items passed, 695 s
   PASS  slack        36 of 36 items passed, 696 s
   PASS  power        4 of 4 items passed, 960 s
   PASS  routing      6 of 6 items passed, 1018 s
   PASS  ir           2 of 2 items passed, 1284 s
   PASS  drc          3 of 3 items passed, 1299 s
   SIGNOFF PARTIAL sandpiper_tlb_release_1_2-func (not signed off): 7 passed; not run: lock, design, bench, cover
   PASS  power        5 of 5 items passed, 523 s
   PASS  ir           2 of 2 items passed, 751 s
   SIGNOFF PARTIAL sandpiper_tlb_release_1_2-shift (not signed off): 2 passed; not run: lock, design, bench, cove

Setup +29.1 ps and hold +6.6 ps (worst of both modes and corners), power
62.75 mW and 24.49 mW, drop 2.16% (13.60 mV) on VDD and 1.86% on VSS in the
functional workload and 0.67% and 0.58% in shift, worst at the replay queue's
register file. DRC found no marker beyond a stock block's classes. The shift
workload's activity run is the bench's ``+test=shift`` on the final netlist,
and it passed with the exact chain check of the new scan map; a first attempt
with the map of the 0.816 um layout failed it ("scan_out[0] does not deliver
scan_in[0] after the map's 702 registers"), as it should. The checks that this
run left out (the bench, gate-level, coverage, mutation, equivalence,
crossings, structure and timing-audit checks) passed on the layout of
6dc4241 in the shift workload above, or on the bench of 4aaa389 (run
bench_eco_1_2); they were not run on this layout.

The bench at 6dc4241 lacked the late-miss rounds on every walker, so control
mutant 99 (walker 7's count of misses that may still join a closed walk)
survived here, as in CI (run ci_1_2b). The rounds were added at 4aaa389
(``runs/release_1_2_fixes.rst``); the sign-off's bench, coverage and mutant
checks on that bench (``make signoff-bench-eco``, run bench_eco_1_2) caught
mutant 99 with ``+test=collide`` and left control survivors 97 and 107,
release 1.0's 96 and 106 (``runs/mutant_tests.rst``), control mutants 90%.
