Tests for the surviving mutants
===============================

The whole functional sign-off of route_final (run signoff_func_route_final)
left five mutants alive: 24 in the draw of all modules and 92, 94, 96 and 106
in the draw of control logic. Each was applied by hand to a copy of the RTL, to
the one instance that the sign-off mutates, and the bench was run on it.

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
     - caught by a new last phase of ``+test=faults``: the interface now states
       that a fault record is counted in FAULT_STATUS no sooner than the third
       hclk edge after the clk edge that follows its transfer (the RTL's
       earliest is one clk edge later: the core samples the new count no
       sooner than the second clk edge after the transfer, and the fabric
       loads it at the third hclk edge after that sample, behind its two-flop
       synchronizer; the clk edge is kept as a margin). In 14 bursts, nine
       records held behind ``flt_ready`` are let through one every second clk
       edge while FAULT_STATUS is read back to back (every second hclk edge,
       as the slave's wait state allows); the mutant shows a count two hclk
       edges sooner, below the bound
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

With the FAULT_STATUS phase the mutation check, run alone again (run
mutant_status, 645 s at two jobs), caught 30 of 30 in the draw of all modules
and 18 of 20 in control logic, the two left being 96 and 106; 92 is caught by
``test=faults``, and no other mutant changed its verdict. The faults run grew
from about 25 to 53 us of simulated time (1.2 to 2.8 s). On a copy of the RTL
with the mutant, the faults run failed for each of 24 seeds, in 2 to 9 of its
14 bursts; the RTL passed for each seed. A burst catches the mutant with a chance of about 40%,
so a seed misses it with a chance of about 0.1%.
