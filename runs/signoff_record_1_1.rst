Sign-off of release 1.1
=======================

Run signoff_record_1_1: ``make signoff`` at commit 92a87b4 in the working build,
on the ECO database of run eco_abort_ctx, with the ECO's configuration
``signoff/sandpiper_tlb_abort_ctx.toml`` and ``--record``. The two workloads ran
side by side on 7 cores each (7,703 s), then the own checks; the target ended
with exit 0 after 7,754 s. It wrote the release 1.1 rows of
``runs/signoff.csv``, so there was no record to compare with (record not
applicable). The patched testbench was that of commit 0481409; the phase added
to ``+test=invalidate`` at ce4e6ec came after the run started.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 2 s
   PASS  rebuilt      11 of 11 items passed, 15 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 80 s
   PASS  placement    4 of 4 items passed, 95 s
   PASS  structure    7 of 7 items passed, 104 s
   PASS  design       14 of 14 items passed, 173 s
   PASS  frozen       7 of 7 items passed, 431 s
   PASS  equiv        6 of 6 items passed, 583 s
   PASS  lvs          7 of 7 items passed, 598 s
   PASS  slack        36 of 36 items passed, 840 s
   PASS  bench        17 of 17 items passed, 1167 s
   PASS  gatesim      24 of 24 items passed, 1916 s
   PASS  power        4 of 4 items passed, 1965 s
   PASS  drc          3 of 3 items passed, 2099 s
   PASS  ir           2 of 2 items passed, 2272 s
   PASS  mutants      2 of 2 items passed, 2347 s
   PASS  exceptions   3 of 3 items passed, 7684 s
   PASS  sdc          22 of 22 items passed, 7688 s
   SIGNOFF PASS sandpiper_tlb_abort_ctx-func: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS sandpiper_tlb_abort_ctx-shift: 30 passed; not applicable: antenna, levels, faults, record

(Excerpt of the functional workload; the omitted lines are passes.) The frozen
check kept ports, pins, pin order, outline, clock tree and placement of the 1.0
database with the twelve removed gates listed, and the goals passed: cells
added 24 (at most 28), removed 12 (12), moved 0 (0), resized 0 (0), nets
rerouted 98 (108). equiv proved the final netlist equal to the synthesis of the
patched RTL, and rtl to the patched RTL.

Release 1.0 (run signoff_release_1_0) against release 1.1:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Setup, worst at SS (``axi_rvalid`` to ``u_walk_unit.beat_data[0]``)
     - +27.1 ps
     - +26.9 ps
   * - Setup TNS, every mode and corner
     - 0
     - 0
   * - Hold, worst at FF
     - +8.2 ps
     - +8.2 ps
   * - Cells after synthesis, placed cells
     - 50,446, 65,227
     - 50,807, 65,239
   * - Power, func and shift (SS)
     - 61.51 mW, 22.84 mW
     - 61.51 mW, 22.84 mW
   * - Static drop func, VDD and VSS
     - 1.387%, 1.213%
     - 1.387%, 1.213%
   * - Static drop shift, VDD and VSS
     - 0.379%, 0.330%
     - 0.379%, 0.330%
   * - Coverage, lines and branches
     - 99.8%, 98.1%
     - 99.2%, 97.4%
   * - Mutants, all and control
     - 100%, 90%
     - 100%, 90%

The worst setup path is a 1.0 path whose slack moved by 0.2 ps with the
rerouted neighbours. The worst paths through the added gates, on the flow's
extraction (run eco_abort_ctx), have 31.7 ps of setup at SS into
``u_replay.check_match`` and 58.9 ps of hold at FF. The synthesis count is that
of the patched RTL with the 1.0 settings; only 24 of its cells entered the
layout. Coverage is below 1.0's and above 90%; the cause was not looked into
(the run's ``coverage/uncovered.txt`` lists what was not reached).

Own checks on the ECO database, as printed: four-state reset check BENCH PASS;
clock skew 27.4 ps at SS and 21.1 ps at FF; group insertion means within 0.1 ps
of 1.0's; stagger steps 240.8, 258.3, 251.8 ps at SS and 255.1, 267.5, 257.1 ps
at FF; the floorplan and scan check passed every target with the same chains
and groups (the scan group map equal to 1.0's); view check 0 failed; model
check 0 failed, with ``axi_arready`` raised by 3.52 ps at SS and 3.36 and 5.85
ps at FF as in 1.0.

Not covered by this run: the lock check passed here because the working
checkout has the reference copy beside it; the release bars were not applied
(see run signoff_release_1_1).
