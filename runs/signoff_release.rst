Release run of the final layout
===============================

Run signoff_release: ``make signoff`` in a clean checkout of commit b6b8403
with an empty build folder, on a machine of 15 cores and 47 GB. The target
rebuilt synthesis and the layout (7 minutes, every stage's database equal to
run route_eco's byte for byte, the GDS apart from its date), ran both
workloads side by side on 7 cores each with ``--record`` (8,350 s), and then
the project's own checks (6 minutes). It ended with exit 0 after 152 minutes.
The excerpts below are copied from the command's output and its report.json.

The functional workload, the command's own lines without its notes:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 63 s
   PASS  structure    7 of 7 items passed, 83 s
   PASS  design       14 of 14 items passed, 107 s
   PASS  placement    4 of 4 items passed, 122 s
   PASS  grid         7 of 7 items passed, 182 s
   PASS  equiv        6 of 6 items passed, 186 s
   PASS  lvs          7 of 7 items passed, 410 s
   PASS  crossings    8 of 8 items passed, 433 s
   PASS  bench        17 of 17 items passed, 586 s
   PASS  electrical   13 of 13 items passed, 795 s
   PASS  parasitics   3 of 3 items passed, 799 s
   PASS  slack        36 of 36 items passed, 802 s
   PASS  corners      11 of 11 items passed, 803 s
   PASS  coverage     3 of 3 items passed, 821 s
   PASS  macros       15 of 15 items passed, 1119 s
   PASS  rtl          6 of 6 items passed, 1125 s
   PASS  power        4 of 4 items passed, 1450 s
   PASS  routing      6 of 6 items passed, 2091 s
   PASS  ir           2 of 2 items passed, 2314 s
   PASS  gatesim      24 of 24 items passed, 2452 s
   PASS  drc          3 of 3 items passed, 2514 s
   PASS  mutants      2 of 2 items passed, 2772 s
   PASS  exceptions   3 of 3 items passed, 8335 s
   PASS  clocks       22 of 22 items passed, 8335 s
   PASS  constrained  19 of 19 items passed, 8336 s
   PASS  sdc          22 of 22 items passed, 8338 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sandpiper_tlb-func: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The shift workload gave the same 28 passes (sdc last, at 8,181 s):

.. code-block:: text

   SIGNOFF PASS sandpiper_tlb-shift: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The shift-mode timing audit is again most of the run. Both workloads run it,
one session each, and each took about 125 minutes here, against 110 minutes
alone in run signoff_shift_whole; the rest of each workload ended within 47
minutes. Patience 4 gives it 240 minutes.

Worst slacks (report.json, slack):

.. code-block:: text

   setup/func/SS         0.027149 ns (at least 0), axi_rvalid to u_walk_unit.beat_data[0]$_DFFE_PP_/D
   output_setup/func/SS  0.078374 ns (at least 0), u_replay.flt_data[1]$_DFFE_PP_/QN to flt_data[1]
   hold/func/FF          0.008201 ns (at least 0), u_port_2.fill_vpn_mid[7]$_DFF_P_/QN to u_bank_1.hit_slot[140]$_DFFE_PP_/SI
   output_hold/func/FF   0.04875 ns (at least 0), u_passthru.nd_out[542]$_DFF_P_/QN to nd_out[542]
   setup/shift/SS        1.3515 ns (at least 0), scan_in[5] to u_passthru.west_stage[427]$_DFF_P_/SI
   output_setup/shift/SS 3.5061 ns (at least 0), u_port_2.rsp_pa[31]$_DFFE_PP_/QN to tp2_rsp_pa[31]
   hold/shift/FF         0.008201 ns (at least 0), u_port_2.fill_vpn_mid[7]$_DFF_P_/QN to u_bank_1.hit_slot[140]$_DFFE_PP_/SI
   output_hold/shift/FF  0.048127 ns (at least 0), u_passthru.nd_out[542]$_DFF_P_/QN to nd_out[542]

Power and static drop (estimates, SRAM power from Liberty):

.. code-block:: text

   func  total    61.51 mW on the run test=workload, mode func, corner SS
   func  drop/VDD 1.3868 % (at most 2.4), 8.74 mV at u_replay.u_queue.u_macro (137.38, 15.024)
   func  drop/VSS 1.2125 % (at most 2.4), 7.64 mV at u_replay.u_queue.u_macro (137.38, 15.024)
   shift total    22.84 mW on the run test=shift, mode shift, corner SS
   shift drop/VDD 0.37873 % (at most 3), 2.39 mV at u_replay.u_queue.u_macro (137.38, 15.024)
   shift drop/VSS 0.33016 % (at most 3), 2.08 mV at u_replay.u_queue.u_macro (137.38, 15.024)

Other figures of the functional report: 65,227 placed cells, 50,446 after
synthesis, 14,200 registers, clock skew 27.4 ps, port skew 14.2 ps, lines
99.8% and branches 98.1% covered, control mutants 85%, DRC 0 violations (98,926
markers in the 14 rules that stock blocks break too, not judged).

Own checks, as printed:

.. code-block:: text

   BENCH PASS                                  (four-state reset check)
   PASS clock_skew             27.4 ps across all clk registers (limit 45.5)
   PASS clock_skew             21.4 ps across all clk registers (limit 45.5)
   PASS stagger_step_1         group 1 after group 0 by 240.8 ps (225 to 275)
   PASS stagger_step_2         group 2 after group 1 by 258.3 ps (225 to 275)
   PASS stagger_step_3         group 3 after group 2 by 251.8 ps (225 to 275)
   PASS stagger_step_1         group 1 after group 0 by 255.1 ps (225 to 275)
   PASS stagger_step_2         group 2 after group 1 by 267.6 ps (225 to 275)
   PASS stagger_step_3         group 3 after group 2 by 257.1 ps (225 to 275)
   view check: 0 failed
   own checks: pass (sim-x clock-checks final-check views-check)

The first clock check lines are at SS and the second at FF. The floorplan and
scan check passed every target (24 chains of 584 to 608 flops, groups of 24.71
to 25.68%), with utilization not applicable after placement.

What this run did not cover: commit b6b8403 had no committed views, so the
rebuilt check was not applicable, and the Liberty model check and the hclk
insertion report came later (run model_check_eco, and ``make clock-checks`` on
route_eco). The mutation check here still had 92 alive (17 of 20 in control
logic); the test that catches it came later (run mutant_status).
