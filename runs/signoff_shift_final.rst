Sign-off of the final layout
============================

The sign-off command ran whole in the shift workload, ``signoff run
signoff/sandpiper_tlb.toml -D workload=shift --record`` (8 cores), from a clean
checkout of commit df88ea8 on the layout of run route_eco. Beside it,
``signoff run signoff/sandpiper_tlb.toml --only power,ir --out
build/signoff/func_ir`` gave the functional power and drop of the same layout
(run signoff_func_ir).

Every check that does not wait for the timing audit passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 81 s
   PASS  design       14 of 14 items passed, 92 s
   PASS  placement    4 of 4 items passed, 104 s
   PASS  structure    7 of 7 items passed, 110 s
   PASS  bench        17 of 17 items passed, 137 s
   PASS  grid         7 of 7 items passed, 200 s
   PASS  coverage     3 of 3 items passed, 245 s
   PASS  crossings    8 of 8 items passed, 268 s
   PASS  equiv        6 of 6 items passed, 450 s
   PASS  lvs          7 of 7 items passed, 550 s
   PASS  parasitics   3 of 3 items passed, 724 s
   PASS  electrical   13 of 13 items passed, 724 s
   PASS  slack        36 of 36 items passed, 729 s
   PASS  corners      11 of 11 items passed, 730 s
   PASS  macros       15 of 15 items passed, 1203 s
   PASS  rtl          6 of 6 items passed, 1203 s
   PASS  routing      6 of 6 items passed, 2026 s
   PASS  power        5 of 5 items passed, 2057 s
   PASS  gatesim      24 of 24 items passed, 2287 s
   PASS  drc          3 of 3 items passed, 2333 s
   PASS  ir           2 of 2 items passed, 2465 s
   PASS  mutants      2 of 2 items passed, 2540 s

The timing audit, which sdc, constrained, exceptions, clocks and record wait
for, was stopped 55 minutes after the run began it. In that time it had walked
667 of 1,860 ports a second time in func and 452 of 2,016 ports once in shift,
about 17 shift ports a minute against 58 in the audit of the previous shift
SDC, which took 100 minutes whole. The shift ports now carry a delay for each
group whose registers they reach, each with a reference pin, and the audit
would have needed about three more hours. These items stand in
``signoff/pending``.

Figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Shift workload
     - Functional workload
   * - Power at SS
     - 22.8 mW
     - 61.5 mW
   * - Static drop, VDD
     - 0.38% (2.39 mV)
     - 1.39% (8.74 mV)
   * - Static drop, VSS
     - 0.33% (2.08 mV)
     - 1.21% (7.64 mV)
   * - Limit
     - 3%
     - 2.4%

The mutation check ran on the bench with the two invalidation phases and left
only 92, 96 and 106 alive (run mutant_tests). The DRC deck ran on the windows
that the sign-off draws.
