Release 1.0 configuration, whole run
====================================

Run signoff_record_1_0: ``make signoff-1.0`` in a clean checkout of commit
b96950f beside the reference copy of the locked files, with an empty build
folder, on a machine of 15 cores and 47 GB. It is the first whole run of
release 1.0's configuration (``signoff/sandpiper_tlb.toml``) since its design
part moved to ``signoff/design.toml``. The target rebuilt synthesis and the 1.0
layout (DEF and netlist SHA-256 equal to run signoff_release_1_0's, the GDS
written with the 1.0 release date), wrote the views, ran both workloads side
by side with ``--record`` on 7 cores each (9,198 s, with a clean-clone CI run
of 24 minutes and a layout rebuild of 15 minutes beside it), and then the own checks on the 1.0 database. It ended
with exit 0 after 10,228 s. The recorded figures equal the rows already in
``runs/signoff.csv``, so the checkout stayed clean.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 3 s
   PASS  rebuilt      11 of 11 items passed, 21 s
   PASS  lvs          7 of 7 items passed, 702 s
   PASS  bench        17 of 17 items passed, 913 s
   PASS  coverage     3 of 3 items passed, 1261 s
   PASS  slack        36 of 36 items passed, 1501 s
   PASS  drc          3 of 3 items passed, 2687 s
   PASS  gatesim      24 of 24 items passed, 2687 s
   PASS  mutants      2 of 2 items passed, 2908 s
   PASS  sdc          22 of 22 items passed, 8857 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sandpiper_tlb-func: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS sandpiper_tlb-shift: 29 passed; not applicable: frozen, antenna, levels, faults, record
   own checks: pass (sim-x clock-checks final-check views-check model-check)

(Excerpt of the functional workload and the target's last lines; every check
passed in both workloads.)

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
     - signoff_release_1_0
   * - Setup slack at SS, hold slack at FF
     - +27.1 ps, +8.2 ps
     - +27.1 ps, +8.2 ps
   * - Power, func and shift
     - 61.51 mW, 22.84 mW
     - 61.51 mW, 22.84 mW
   * - Static drop (VDD), func and shift
     - 1.387%, 0.379%
     - 1.39%, 0.38%
   * - Lines, branches covered
     - 99.79%, 98.08%
     - 99.8%, 98.1%
   * - Mutants, control mutants
     - 100%, 90%
     - 100%, 90%
   * - Clock skew at SS and FF, stagger steps at SS
     - 27.4 ps, 21.4 ps; 240.8, 258.3, 251.8 ps
     - the same

Build products (not committed):

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``6_final.gds``
     - 127,057,592
     - a8ebe47406ef6daa77e2d6a03c08623ff961058768e470a515af08e817824365
   * - ``6_final.v``
     -
     - a1e82cd9eb4ff01e8acc2aa5ccb0700f496374f635b3c57f8f88d25ebe0e8758
   * - ``6_final.def``
     -
     - fb0ba87b70fe7008117737acf3c45a064b17abc4f06d2e050c46510b571a7132
