Whole shift sign-off of the final layout
========================================

Run signoff_shift_whole: ``signoff run signoff/sandpiper_tlb.toml -D
workload=shift --record`` (8 cores, 7,094 s) from a clean checkout of commit
75236b5, on the layout that ``make final THREADS=8`` builds from it (the layout
of run route_eco). The excerpts below are copied from the command's output and
from its report.json (item texts cut at about 110 characters). The command's own
lines, without its notes:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 47 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 59 s
   PASS  design       14 of 14 items passed, 74 s
   PASS  grid         7 of 7 items passed, 145 s
   PASS  bench        17 of 17 items passed, 146 s
   PASS  placement    4 of 4 items passed, 152 s
   PASS  crossings    8 of 8 items passed, 173 s
   PASS  equiv        6 of 6 items passed, 181 s
   PASS  lvs          7 of 7 items passed, 374 s
   PASS  parasitics   3 of 3 items passed, 507 s
   PASS  electrical   13 of 13 items passed, 508 s
   PASS  slack        36 of 36 items passed, 516 s
   PASS  corners      11 of 11 items passed, 516 s
   PASS  coverage     3 of 3 items passed, 520 s
   PASS  rtl          6 of 6 items passed, 522 s
   PASS  macros       15 of 15 items passed, 527 s
   PASS  routing      6 of 6 items passed, 1042 s
   PASS  power        5 of 5 items passed, 1372 s
   PASS  gatesim      24 of 24 items passed, 1610 s
   PASS  ir           2 of 2 items passed, 1624 s
   PASS  drc          3 of 3 items passed, 1658 s
   PASS  mutants      2 of 2 items passed, 1792 s
   FAIL  exceptions   3 of 4 items passed, 7091 s
           fail pending/*: nothing fails under the pending row sandpiper_tlb:exceptions: remove the row
   FAIL  constrained  19 of 20 items passed, 7092 s
           fail pending/*: nothing fails under the pending row sandpiper_tlb:constrained: remove the row
   FAIL  clocks       22 of 23 items passed, 7092 s
           fail pending/*: nothing fails under the pending row sandpiper_tlb:clocks: remove the row
   FAIL  sdc          22 of 23 items passed, 7094 s
           fail pending/*: nothing fails under the pending row sandpiper_tlb:sdc: remove the row
   N/A   levels       no macro is a hardened block with a gds and no netlist
   ERROR goals        6 of 7 items passed, 0 s
           error die_area_um2: die_area_um2 is already a figure; give the formula another name
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row sandpiper_tlb:record: remove the row
   figures: bench_utlb_hit_rate=4 bench_mtlb_hit_rate=4 bench_utlb_hit_latency=1 bench_mtlb_hit_latency=6 bench_workload_start_ns=481.1 bench_workload_end_ns=5410.6 bench_shift_start_ns=399.1 bench_shift_end_ns=10400 synth_cells=50446 die_area_um2=26708 core_area_um2=25964 cell_area_um2=10428 wire_length_um=7.3163e+05 power_mw=22.836 period_ns=0.909 setup_slack_ns=0.027149 hold_slack_ns=0.008201 timed_endpoints=61140 exceptions=19 excepted_endpoints=23079 max_delays_ns=3.409 die_aspect_ratio=2
   SIGNOFF FAIL sandpiper_tlb-shift (not signed off): 23 passed; failed: clocks, sdc, constrained, exceptions, goals, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every item of every technical check passed. The verdict was FAIL on the
configuration alone: five rows of ``signoff/pending`` (sdc, constrained,
exceptions, clocks, record) stood from the stopped run before, with nothing left
failing under them, and the die-area goal gave a formula for a figure that the
sign-off already measures. Both were mended in commit 6365c54, and the
functional whole run judges them again.

Slack, worst item of each kind (ns):

.. code-block:: text

   setup/func/SS          0.027149 ns (at least 0), axi_rvalid to u_walk_unit.beat_data[0]$_DFFE_PP_/D
   hold/func/SS           0.029582 ns (at least 0), u_port_2.fill_vpn_mid[7]$_DFF_P_/QN to u_bank_1.hit_slot[140]$_DFFE_PP_/SI
   output_hold/func/SS    0.10458 ns (at least 0), u_passthru.nd_out[542]$_DFF_P_/QN to nd_out[542]
   setup/func/TT          0.13448 ns (at least 0), axi_rvalid to u_walk_unit.beat_data[0]$_DFFE_PP_/D
   hold/func/TT           0.016635 ns (at least 0), u_port_2.fill_vpn_mid[7]$_DFF_P_/QN to u_bank_1.hit_slot[140]$_DFFE_PP_/SI
   output_hold/func/TT    0.069812 ns (at least 0), u_passthru.nd_out[542]$_DFF_P_/QN to nd_out[542]
   setup/func/FF          0.19411 ns (at least 0), axi_rvalid to u_walk_unit.beat_data[0]$_DFFE_PP_/D
   hold/func/FF           0.008201 ns (at least 0), u_port_2.fill_vpn_mid[7]$_DFF_P_/QN to u_bank_1.hit_slot[140]$_DFFE_PP_/SI
   output_hold/func/FF    0.04875 ns (at least 0), u_passthru.nd_out[542]$_DFF_P_/QN to nd_out[542]
   setup/shift/SS         1.3515 ns (at least 0), scan_in[5] to u_passthru.west_stage[427]$_DFF_P_/SI
   hold/shift/SS          0.012667 ns (at least 0), u_walk_unit.g_base[0].base[25]$_DFF_P_/QN to u_regs.cmd_base[20]$_DFF_P_/S
   output_hold/shift/SS   0.10419 ns (at least 0), u_passthru.nd_out[542]$_DFF_P_/QN to nd_out[542]
   setup/shift/TT         1.4954 ns (at least 0), scan_in[15] to u_passthru.west_stage[432]$_DFF_P_/SI
   hold/shift/TT          0.012757 ns (at least 0), u_walk_unit.g_base[0].base[25]$_DFF_P_/QN to u_regs.cmd_base[20]$_DFF_P_/S
   output_hold/shift/TT   0.069161 ns (at least 0), u_passthru.nd_out[542]$_DFF_P_/QN to nd_out[542]
   setup/shift/FF         1.5779 ns (at least 0), scan_in[15] to u_passthru.west_stage[432]$_DFF_P_/SI
   hold/shift/FF          0.008201 ns (at least 0), u_port_2.fill_vpn_mid[7]$_DFF_P_/QN to u_bank_1.hit_slot[140]$_DFFE_PP_/SI
   output_hold/shift/FF   0.048127 ns (at least 0), u_passthru.nd_out[542]$_DFF_P_/QN to nd_out[542]

IR drop in the shift workload (estimate: SRAM power from Liberty):

.. code-block:: text

   drop/VDD               0.37873 % (at most 3), 2.39 mV at u_replay.u_queue.u_macro (137.38, 15.024)
   drop/VSS               0.33016 % (at most 3), 2.08 mV at u_replay.u_queue.u_macro (137.38, 15.024)

Clock arrival at the shift port registers, slow corner, and clock-pin slew:

.. code-block:: text

   slew/func/TT                   32.517 ps (at most 60), u_port_1.g_entry[4].ppn_q[13]$_DFF_P_/CLK; 0 of 14200 pins over
   port_skew/shift/SS/shift_g1    0.010193 ns (at most 0.25), u_port_0.g_entry[12].vpn_high_q[13]$_DFF_P_/CLK at 0.4922, mean 0.5024; 0 of 433 p
   port_skew/shift/SS/shift_g0    0.0081876 ns (at most 0.25), u_regs.cmd_base[23]$_DFF_P_/CLK at 0.2868, mean 0.2786; 0 of 979 port registers o
   port_skew/shift/SS/shift_g2    0.0054381 ns (at most 0.25), u_port_3.g_entry[1].vpn_mid_q[0]$_DFF_P_/CLK at 0.7467, mean 0.7413; 0 of 658 por
   port_skew/shift/SS/shift_g3    0.0068201 ns (at most 0.25), u_port_2.head[14]$_DFFE_PP_/CLK at 0.982, mean 0.9751; 0 of 556 port registers ov
   slew/shift/TT                  32.517 ps (at most 60), u_port_1.g_entry[4].ppn_q[13]$_DFF_P_/CLK; 0 of 14200 pins over

The timing audit, which the checks from exceptions to sdc wait for, began after
slack (516 s) and ended at 7,091 s: about 110 minutes, most of it the shift
ports, walked once before and once after the path exceptions. By its output
file it had finished the functional ports about 50 minutes in.
