Whole functional sign-off of the final layout
=============================================

Run signoff_func_whole: ``signoff run signoff/sandpiper_tlb.toml --record`` (8
cores, 7,767 s) from a clean checkout of commit 6365c54, on the layout that
``make final THREADS=8`` builds (the layout of run route_eco, as in run
signoff_shift_whole). A clean-clone CI run shared the machine for its first 17
minutes. The excerpts below are copied from the command's output and from its
report.json (item texts cut at about 110 characters). The command's own lines,
without its notes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 45 s
   PASS  structure    7 of 7 items passed, 58 s
   PASS  design       14 of 14 items passed, 78 s
   PASS  placement    4 of 4 items passed, 146 s
   PASS  grid         7 of 7 items passed, 146 s
   PASS  crossings    8 of 8 items passed, 167 s
   PASS  equiv        6 of 6 items passed, 351 s
   PASS  lvs          7 of 7 items passed, 460 s
   PASS  macros       15 of 15 items passed, 511 s
   PASS  bench        17 of 17 items passed, 532 s
   PASS  rtl          6 of 6 items passed, 532 s
   PASS  coverage     3 of 3 items passed, 538 s
   PASS  parasitics   3 of 3 items passed, 571 s
   PASS  electrical   13 of 13 items passed, 571 s
   PASS  slack        36 of 36 items passed, 575 s
   PASS  corners      11 of 11 items passed, 575 s
   PASS  routing      6 of 6 items passed, 1353 s
   PASS  gatesim      24 of 24 items passed, 1585 s
   PASS  drc          3 of 3 items passed, 1597 s
   PASS  power        4 of 4 items passed, 1606 s
   PASS  mutants      2 of 2 items passed, 1770 s
   PASS  ir           2 of 2 items passed, 1844 s
   ERROR sdc          0 of 1 items passed, 7767 s
           error run: openroad had not finished after 120 minutes (patience = 3 triples every time-out); see build/signoff/sandpiper_tlb-func/timing/shift/SS/audit.log
   ERROR exceptions   0 of 1 items passed, 7767 s
           error run: openroad had not finished after 120 minutes (patience = 3 triples every time-out); see build/signoff/sandpiper_tlb-func/timing/shift/SS/audit.log
   ERROR clocks       0 of 1 items passed, 7767 s
           error run: openroad had not finished after 120 minutes (patience = 3 triples every time-out); see build/signoff/sandpiper_tlb-func/timing/shift/SS/audit.log
   ERROR constrained  0 of 1 items passed, 7767 s
           error run: openroad had not finished after 120 minutes (patience = 3 triples every time-out); see build/signoff/sandpiper_tlb-func/timing/shift/SS/audit.log
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_utlb_hit_rate=4 bench_mtlb_hit_rate=4 bench_utlb_hit_latency=1 bench_mtlb_hit_latency=6 bench_workload_start_ns=481.1 bench_workload_end_ns=5410.6 bench_shift_start_ns=399.1 bench_shift_end_ns=10400 synth_cells=50446 die_area_um2=26708 core_area_um2=25964 cell_area_um2=10428 wire_length_um=7.3163e+05 power_mw=61.506 period_ns=0.909 setup_slack_ns=0.027149 hold_slack_ns=0.008201 die_aspect_ratio=2
   SIGNOFF FAIL sandpiper_tlb-func (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check that finished passed, the die-area goal among them. The four timing
checks that wait for the audit could not be judged: the audit session of the
shift mode, the same in both workloads, was still walking the shift ports when
the 120-minute time-out of patience 2 ran out. In run signoff_shift_whole the
same session finished in about 110 minutes, and sdc, constrained, exceptions
and clocks passed there. The four items stand in ``signoff/pending``, and the
configuration now gives patience 3.

Functional power and IR drop (estimates: SRAM power from Liberty):

.. code-block:: text

   annotated              100 % (at least 95), of 273802 pins
   total                  61.51 mW on the run test=workload, mode func, corner SS
   period/clk             the workload test=workload runs clk at 0.909 ns, and the mode func signs it off at 0.909 ns
   period/hclk            the workload test=workload runs hclk at 2.5 ns, and the mode func signs it off at 2.5 ns
   drop/VDD               1.3868 % (at most 2.4), 8.74 mV at u_replay.u_queue.u_macro (137.38, 15.024)
   drop/VSS               1.2125 % (at most 2.4), 7.64 mV at u_replay.u_queue.u_macro (137.38, 15.024)

Goals:

.. code-block:: text

   bench_utlb_hit_rate    4 (at least 4)
   bench_mtlb_hit_rate    4 (at least 4)
   bench_utlb_hit_latency 1 (at most 1)
   bench_mtlb_hit_latency 6 (at most 9)
   die_aspect_ratio/min   2 (at least 1.999)
   die_aspect_ratio/max   2 (at most 2.001)
   die_area_um2/min       26708 (at least 26700)
   die_area_um2/max       26708 (at most 26716)
