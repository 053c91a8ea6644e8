Tests for the surviving mutants
===============================

The whole functional sign-off of route_final (run signoff_func_whole) left five
mutants alive: 24 in the draw of all modules and 92, 94, 96 and 106 in the draw
of control logic. Each was applied by hand to a copy of the RTL, to the one
instance that the sign-off mutates, and the bench was run on it.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - 24
     - a page invalidation also clears port 0's micro-TLB entry of the same
       page in another context
     - caught by a new phase of ``+test=invalidate``: seven pages mapped in two
       contexts fill all 14 entries of every port, each is invalidated by page
       in turn, and every other held page must still answer in one cycle
   * - 94
     - bank 2 accepts lookups while an invalidation drains
     - caught by a new phase of ``+test=invalidate``: four walks are held in
       flight by 300-cycle descriptor reads while each port asks for the page
       of its own bank that was just remapped; the mutant answers with the old
       address after the acknowledge
   * - 92
     - FAULT_STATUS loads the core's status at every hclk edge, not only on a
       synchronized request
     - no test: the core holds the status from its request to the
       acknowledge, so the register shows the same values about two hclk
       cycles sooner, and the specification gives no lower bound on that delay
   * - 96
     - bank 0's clear-done flag starts set after a reset
     - no test: the ports open only after the walk cache has cleared its 256
       sets, which takes longer than any bank's 128, and all 12 runs give the
       same logs
   * - 106
     - walker 4 does not wait for its own parked request before its record
     - no test: slot reservation keeps a free slot for every park, so the park
       register empties on the next edge; the record goes one cycle sooner and
       still after the park

With the two phases the sign-off's mutation check, run alone on the new bench,
caught 30 of 30 mutants in the draw of all modules and 17 of 20 in control
logic, the three left being 92, 96 and 106. The invalidate run grew from about
34 to 48 us of simulated time.
