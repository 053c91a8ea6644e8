Release bars on the final layout
================================

Run signoff_release_bars: ``make signoff SIGNOFF_FLAGS=--release`` in a clean
checkout of commit d1806c1 with an empty build folder, 15 cores, 145 minutes.
The layout was rebuilt equal to route_eco, the views were written, both
workloads ran side by side under the release bars (7 cores each), and the own
checks followed. The target ended with an error on one own check, the Liberty
model check. The excerpts below are copied from the command's output.

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed, 16 s
   PASS  slack        36 of 36 items passed, 717 s
   PASS  exceptions   3 of 3 items passed, 7546 s
   PASS  clocks       22 of 22 items passed, 7546 s
   PASS  constrained  19 of 19 items passed, 7546 s
   PASS  sdc          22 of 22 items passed, 7549 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS sandpiper_tlb-func: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS sandpiper_tlb-shift: 30 passed; not applicable: frozen, antenna, levels, faults

Every other check passed as in run signoff_release, with the same worst slacks,
power and drop (the record check compared 24 figures of each workload with
``runs/signoff.csv``, all within 2%). The rebuilt check found the committed
text views equal to the ones just built.

Own checks:

.. code-block:: text

   BENCH PASS                                  (four-state reset check)
   PASS hclk_insertion         642 hclk registers, insertion mean 223.7 ps, min 221.2, max 226.6
   PASS hclk_insertion         642 hclk registers, insertion mean 127.7 ps, min 125.3, max 130.5
   view check: 0 failed
   FAIL func ff input-setup: 1818 figures on both sides, 1 beyond tolerance, ...; worst difference +5.85 ps at axi_arready fall (tolerance there 5.00 ps)
   FAIL shift ff input-setup: 1870 figures on both sides, 1 beyond tolerance, ...; worst difference +5.85 ps at axi_arready fall (tolerance there 5.00 ps)
   model check: 2 failed
   own checks: FAIL (sim-x clock-checks final-check views-check model-check)

The clock skew, stagger and floorplan and scan lines equal those of run
signoff_release. The model check's other 18 class lines passed. Its one miss,
``axi_arready`` falling at FF in both modes, is 0.85 ps beyond the tolerance;
its cause was not found.

Build products of ``make views`` in this run, which are not committed (the GDS
carries its date, so another build gives another sum; the SPEF and netlist
sums came out equal again in run signoff_release_1_0):

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``sandpiper_tlb.gds``
     - 127,057,592
     - b59207d6364390101f4ceb2e69d84e481af0c5a43b08d65f5fa6e05407a3c3a9
   * - ``sandpiper_tlb_ss.spef``
     - 112,406,533
     - 8b5f275eb1e32dc2a2c15f278cd34c4bc3f7b6364f7f1de890caa8f69f458ee4
   * - ``sandpiper_tlb_ff.spef``
     - 112,406,589
     - 8a228dbc2ff69b6c01994f41831cef3fa95518b1a748d1c6ab8a235f0da7f416
   * - ``sandpiper_tlb.v``
     - 8,668,435
     - a1e82cd9eb4ff01e8acc2aa5ccb0700f496374f635b3c57f8f88d25ebe0e8758
