Release 1.1 with the regression bench
=====================================

Run signoff_regression_1_1: ``make signoff`` (with ``--record``) of the ECO's
configuration in a clean checkout of commit 70cdfe4 beside the reference copy
of the locked files, on a machine of 15 cores and 47 GB. The bench of the
patched copy now carries ``eco/abort_ctx/bench_regression.patch``, and the GDS
is written with the release date. The build folder started empty and was
filled by ``make build/eco/abort_ctx/layout/3_final.gds views`` in the same
checkout at dbf2f81 (904 s: synthesis, the 1.0 layout, the patched copy, its
synthesis, the ECO stages and the views); the checkout was then moved forward
to 70cdfe4, whose commits change no input of those stages, and ``make
signoff`` found every stage up to date. It ran both workloads side by side on
7 cores each (7,343 s; a clean-clone CI run shared the machine for 16
minutes of it) and then the own checks on the ECO database, and ended with
exit 0 after 7,576 s.

Every build product named below came out byte for byte as in run
signoff_release_1_1, except the GDS, whose 266 library and cell date records
now hold 2026-12-26 10:22:44 (run gds_date). The eight text views equal
``views/abort_ctx/``, and the 1.0 DEF and netlist equal run
signoff_release_1_0's.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 3 s
   PASS  rebuilt      11 of 11 items passed, 14 s
   PASS  frozen       7 of 7 items passed, 344 s
   PASS  slack        36 of 36 items passed, 844 s
   PASS  coverage     3 of 3 items passed, 1034 s
   PASS  bench        17 of 17 items passed, 1228 s
   PASS  gatesim      24 of 24 items passed, 1978 s
   PASS  mutants      2 of 2 items passed, 2151 s
   PASS  sdc          22 of 22 items passed, 7326 s
   PASS  goals        13 of 13 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sandpiper_tlb_abort_ctx-func: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS sandpiper_tlb_abort_ctx-shift: 30 passed; not applicable: antenna, levels, faults, record
   sign-off: func exit 0, shift exit 0 after 7343 s
   own checks: pass (sim-x clock-checks final-check views-check model-check)

(Excerpt of the functional workload and the target's last lines; every check
passed in both workloads.)

The recorded figures equal the rows of run signoff_record_1_1, so
``runs/signoff.csv`` and the checkout stayed as they were. Setup +26.9 ps at
SS and hold +8.2 ps at FF in both modes, power 61.51 mW (func) and 22.84 mW
(shift), static drop 1.387% (func) and 0.379% (shift) on VDD, cells added 24,
removed 12, moved 0, resized 0, nets rerouted 98, as in signoff_release_1_1.
With the new bench, lines are 99.16% and branches 97.65% covered (97.44%
before), and mutants 100% and control mutants 90%, the survivors 96 and 106 as
before.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
     - As in signoff_release_1_1
   * - ``sandpiper_tlb.gds``
     - 127,131,830
     - 2364ec9b8d8169e079bbbb6ba51c02f86249a2a2eb216c178014955b8ab4c009
     - no: the date records only (was bff42fe1…)
   * - ``sandpiper_tlb_ss.spef``
     - 112,481,258
     - 9d8a7706367fc899eb3cb71504cd8d206aa8ed9a6ce3f4b4e4c716f30d41dd9a
     - yes
   * - ``sandpiper_tlb_ff.spef``
     - 112,481,314
     - f39802e996a8123ecf3bdd4dd7c00eb20a4de4ad05537f7ebbd130cd8c618ae7
     - yes
   * - ``sandpiper_tlb.v``
     - 8,671,023
     - 12f40ad3d96bf941d0ac457c252efa8877b662a2155e2c9249600a62ee7a4a96
     - yes
