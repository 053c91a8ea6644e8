Release 1.0 run
===============

Run signoff_release_1_0: ``make signoff SIGNOFF_FLAGS=--release`` in a clean
checkout of commit 9cacd0f with an empty build folder, on a machine of 15 cores
and 47 GB. The target rebuilt synthesis and the layout (every stage's database
equal to run route_eco's byte for byte), wrote the views, ran both workloads
side by side under the release bars on 7 cores each (7,185 s), and then the
project's own checks. It ended with exit 0 after 133 minutes. The excerpts
below are copied from the command's output and its report.json.

The functional workload, the command's own lines without its notes (the lock
line is paraphrased, since it names the reference copy's path):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   lock         (no reference copy of the locked limits beside the checkout, so nothing was compared)
   PASS  rebuilt      11 of 11 items passed, 13 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 54 s
   PASS  structure    7 of 7 items passed, 71 s
   PASS  placement    4 of 4 items passed, 77 s
   PASS  design       14 of 14 items passed, 81 s
   PASS  grid         7 of 7 items passed, 155 s
   PASS  equiv        6 of 6 items passed, 160 s
   PASS  crossings    8 of 8 items passed, 192 s
   PASS  lvs          7 of 7 items passed, 464 s
   PASS  rtl          6 of 6 items passed, 673 s
   PASS  electrical   13 of 13 items passed, 756 s
   PASS  parasitics   3 of 3 items passed, 758 s
   PASS  slack        36 of 36 items passed, 762 s
   PASS  corners      11 of 11 items passed, 763 s
   PASS  bench        17 of 17 items passed, 768 s
   PASS  coverage     3 of 3 items passed, 847 s
   PASS  macros       15 of 15 items passed, 1287 s
   PASS  power        4 of 4 items passed, 1399 s
   PASS  drc          3 of 3 items passed, 1943 s
   PASS  routing      6 of 6 items passed, 1961 s
   PASS  ir           2 of 2 items passed, 1983 s
   PASS  gatesim      24 of 24 items passed, 2029 s
   PASS  mutants      2 of 2 items passed, 2235 s
   PASS  exceptions   3 of 3 items passed, 7066 s
   PASS  clocks       22 of 22 items passed, 7066 s
   PASS  constrained  19 of 19 items passed, 7067 s
   PASS  sdc          22 of 22 items passed, 7069 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS sandpiper_tlb-func: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The shift workload gave the same 29 passes (power 5 of 5, sdc last at
7,174 s):

.. code-block:: text

   SIGNOFF PASS sandpiper_tlb-shift: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Both report.json files give ``"release": true``. The lock check compares the
project's locked limits with a reference copy beside the checkout, and the
clean checkout had none, so it was not applicable here. Run
signoff_lock_1_0 ran that check alone, in a checkout of the same commit that
had the reference copy beside it: ``PASS lock 2 of 2 items passed`` in both
workloads.

Worst slacks (report.json, slack), equal to those of runs signoff_release and
signoff_release_bars:

.. code-block:: text

   setup/func/SS         0.027149 ns (at least 0), axi_rvalid to u_walk_unit.beat_data[0]$_DFFE_PP_/D
   output_setup/func/SS  0.078374 ns (at least 0), u_replay.flt_data[1]$_DFFE_PP_/QN to flt_data[1]
   hold/func/FF          0.008201 ns (at least 0), u_port_2.fill_vpn_mid[7]$_DFF_P_/QN to u_bank_1.hit_slot[140]$_DFFE_PP_/SI
   output_hold/func/FF   0.04875 ns (at least 0), u_passthru.nd_out[542]$_DFF_P_/QN to nd_out[542]
   setup/shift/SS        1.3515 ns (at least 0), scan_in[5] to u_passthru.west_stage[427]$_DFF_P_/SI
   hold/shift/SS         0.012667 ns (at least 0), u_walk_unit.g_base[0].base[25]$_DFF_P_/QN to u_regs.cmd_base[20]$_DFF_P_/SI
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
synthesis, 14,200 registers, lines 99.8% and branches 98.1% covered, mutants
100% and control mutants 90%.

Own checks, as printed (the first clock lines are at SS, the second at FF):

.. code-block:: text

   BENCH PASS                                  (four-state reset check)
   PASS clock_skew             27.4 ps across all clk registers (limit 45.5)
   PASS hclk_insertion         642 hclk registers, insertion mean 223.7 ps, min 221.2, max 226.6
   PASS clock_skew             21.4 ps across all clk registers (limit 45.5)
   PASS hclk_insertion         642 hclk registers, insertion mean 127.7 ps, min 125.3, max 130.5
   PASS stagger_step_1         group 1 after group 0 by 240.8 ps (225 to 275)
   PASS stagger_step_2         group 2 after group 1 by 258.3 ps (225 to 275)
   PASS stagger_step_3         group 3 after group 2 by 251.8 ps (225 to 275)
   PASS stagger_step_1         group 1 after group 0 by 255.1 ps (225 to 275)
   PASS stagger_step_2         group 2 after group 1 by 267.6 ps (225 to 275)
   PASS stagger_step_3         group 3 after group 2 by 257.1 ps (225 to 275)
   view check: 0 failed
   PASS func ff input-setup: 1818 figures on both sides, 0 beyond tolerance, ...; worst difference -0.06 ps at ahb_hsel fall (tolerance there 5.00 ps)
   PASS shift ss output-early: 1850 figures on both sides, 0 beyond tolerance, ...; worst difference -1.65 ps at nd_out[110] rise (tolerance there 11.70 ps)
   model check: 0 failed
   own checks: pass (sim-x clock-checks final-check views-check model-check)

The model check passed all 20 class lines. The view sessions raised
``axi_arready``'s setup tables for the paths through the full adder's
output-to-output arc, as in run model_check_o2o (3.52 ps falling at SS, 3.36
and 5.85 ps at FF). The floorplan and scan check passed every target, with
utilization not applicable after placement.

Build products of ``make views`` in this run, which are not committed. The SPEF
and netlist sums equal those of run signoff_release_bars. The GDS carries its
date, so its sum differs between builds.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``sandpiper_tlb.gds``
     - 127,057,592
     - fa8b7d8da5868b299456bf86d958d697a83ea82809606edc1813165fc889e72d
   * - ``sandpiper_tlb_ss.spef``
     - 112,406,533
     - 8b5f275eb1e32dc2a2c15f278cd34c4bc3f7b6364f7f1de890caa8f69f458ee4
   * - ``sandpiper_tlb_ff.spef``
     - 112,406,589
     - 8a228dbc2ff69b6c01994f41831cef3fa95518b1a748d1c6ab8a235f0da7f416
   * - ``sandpiper_tlb.v``
     - 8,668,435
     - a1e82cd9eb4ff01e8acc2aa5ccb0700f496374f635b3c57f8f88d25ebe0e8758

What this run did not cover: the lock check (run signoff_lock_1_0 instead). The
shift-mode timing audit was again most of the run, about 118 minutes in each
workload, and no faster form of the shift constraints was tried.
