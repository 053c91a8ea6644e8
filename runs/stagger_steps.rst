Stagger steps and clock skew on the routed layout
=================================================

The clock measurements run on the final layout with extracted parasitics, one
corner a session: ``scripts/clock_skew.tcl`` in func and ``scripts/stagger.tcl``
in shift, with ``scan_trim`` at the corner's setting (0 at SS, 3 at FF).

The first routed layout missed every stagger step: 119.1, 110.4 and 72.9 ps at
SS, 61.0, 53.0 and 36.0 ps at FF. Its netlist had no delay cells left in any
``tlb_delay_line``: timing-driven global placement had taken the HB cells out as
needless buffers on an untimed net (``scan_clk`` is no clock in func) and fed
``scan_clk`` straight to the tap muxes. The placement stage now sets dont_touch
on the stagger steps and the root muxes before global placement.

With the cells kept, the steps were 270.6, 289.8 and 244.5 ps at SS. Each delay
line added 277 to 285 ps (late), so the spread came from the group trees: the
tree builder balances the groups in func partly with buffers between ``clk``
and the root muxes, which the scan clock does not pass. Behind their muxes the
trees took 264.5, 231.5, 264.6 and 238.8 ps, and the fabric tree 120.5 ps.
``flow/cts.tcl`` now measures each tree behind its mux after the build and puts
buffers ahead of the mux's scan input to make up the difference to the slowest
(one each for groups 1 and 3, six for the fabric root). The steps are measured
without the SDC's 5% derates, since the stagger is a designed delay.

The same run showed a skew of 102.4 ps at SS: the replay queue's two clock pins
had been hung on a leaf that also drove flops, which made that leaf and its
flops 60 to 80 ps late. Each SRAM clock pin now gets its own copy of the
nearest leaf buffer, driven from the leaf's input.

.. list-table::
   :header-rows: 1

   * - Figure
     - Delay cells lost
     - Cells kept
     - Trees evened out
   * - Steps at SS (ps)
     - 119.1, 110.4, 72.9
     - 270.6, 289.8, 244.5
     - 244.9, 267.1, 263.6
   * - Steps at FF (ps)
     - 61.0, 53.0, 36.0
     - 270.3, 282.8, 254.2
     - 262.7, 268.2, 263.7
   * - Skew of clk registers, SS / FF (ps)
     - 65.9 / 30.4
     - 102.4 / 53.3
     - 31.9 / 20.5

The last column is the final layout. One run earlier, with the same scripts and
another draw of global placement, the third step at SS came to 272.5 ps, 2.5 ps
inside the limit, so the steps can move by about 20 ps between placements. The
group means of func insertion delay differ by 5.8 ps at SS (360.4 to 366.2 ps)
and 6.1 ps at FF. No SDC limits the slew on clock paths, so clock-pin slew is
left to sign-off's own check.
