Release 1.1 run
===============

Run signoff_release_1_1: ``make signoff SIGNOFF_FLAGS=--release`` in a clean
checkout of commit 7ade5b8 (tag ``v1.1``) beside the reference copy of the
locked files, with an empty build folder, on a machine of 15 cores and 47 GB.
The target rebuilt synthesis and the 1.0 layout (stage stamps equal to run
route_eco's, final netlist SHA-256 a1e82cd9…8758 as in run
signoff_release_1_0), synthesized the patched copy, ran the ECO stages (DEF and
netlist equal byte for byte to runs eco_abort_ctx and eco_trial_abort_ctx),
wrote the views (the eight text views equal to ``views/abort_ctx/`` byte for
byte), ran both workloads of ``signoff/sandpiper_tlb_abort_ctx.toml`` side by
side under the release bars on 7 cores each (8,911 s; a clean-clone CI run
shared the machine for 21 minutes of it), and then the own checks on the ECO
database. It ended with exit 0 after 9,929 s, and left the checkout clean
(``git status`` empty).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 2 s
   PASS  rebuilt      11 of 11 items passed, 13 s
   PASS  frozen       7 of 7 items passed, 364 s
   PASS  exceptions   3 of 3 items passed, 8883 s
   PASS  sdc          22 of 22 items passed, 8888 s
   PASS  goals        13 of 13 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS sandpiper_tlb_abort_ctx-func: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS sandpiper_tlb_abort_ctx-shift: 31 passed; not applicable: antenna, levels, faults
   own checks: pass (sim-x clock-checks final-check views-check model-check)

(Excerpt of the functional workload and the target's last lines; every other
check passed in both workloads.) Both report.json files give ``"release":
true``. The figures equal those of run signoff_record_1_1: setup +26.9 ps at SS
and hold +8.2 ps at FF in both modes, power 61.51 mW (func) and 22.84 mW
(shift), static drop 1.387% and 1.213% (func) and 0.379% and 0.330% (shift),
lines 99.2% and branches 97.4% covered, mutants 100% and control mutants 90%,
cells added 24, removed 12, moved 0, resized 0, nets rerouted 98. The bench
here includes the teardown phase of ``+test=invalidate`` that the record run
did not have.

Build products of this run, which are not committed. The netlist equals that
of runs eco_abort_ctx and eco_trial_abort_ctx.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``sandpiper_tlb.gds``
     - 127,131,830
     - bff42fe1a109f4c0c07261e4f509dc36688bd5ad207242e0c06de36c73a61218
   * - ``sandpiper_tlb_ss.spef``
     - 112,481,258
     - 9d8a7706367fc899eb3cb71504cd8d206aa8ed9a6ce3f4b4e4c716f30d41dd9a
   * - ``sandpiper_tlb_ff.spef``
     - 112,481,314
     - f39802e996a8123ecf3bdd4dd7c00eb20a4de4ad05537f7ebbd130cd8c618ae7
   * - ``sandpiper_tlb.v``
     - 8,671,023
     - 12f40ad3d96bf941d0ac457c252efa8877b662a2155e2c9249600a62ee7a4a96

A clean clone of the same commit passed ``.ci/run`` with an empty HOME in
1,241 s (run ci_1_1). Not covered by this run: release 1.0's configuration
(``make signoff-1.0``), which was not run whole after its design part moved to
``signoff/design.toml``; the shift-mode timing audit again took most of the run.
