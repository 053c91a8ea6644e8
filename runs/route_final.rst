Routed layout
=============

The flow after placement is: clock tree with repair (``flow/cts.tcl``), hold of
the scan hops in shift (``flow/shift_hold.tcl``), global route with repair,
detailed route and fill (``flow/route.tcl``), and the final views with the GDS
merge (``flow/finish.tcl``). From the placed database to the GDS it takes about
three minutes on four threads; detailed routing of the whole block takes under
a minute.

Global routing ends without overflow (the first routes were 11,121 tracks short,
three after the last round). At global route the slow corner misses setup by
58.2 ps, on paths that the placement estimate had met; the repair on global
routes recovers it, and detailed routing and extraction cost about 9 ps more.
The router ends with no violation, and there are no antenna violations.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route
     - After repair
     - Detailed route, extracted
   * - Setup WNS at SS
     - -58.2 ps
     - +19.2 ps
     - +9.8 ps
   * - Setup TNS at SS
     - -1,176.3 ps
     - 0
     - 0
   * - Hold WNS at SS / FF
     - +13.8 / -1.5 ps
     - +23.5 / +7.8 ps
     - +18.0 / +5.3 ps
   * - Overflow, router violations
     - 0
     - 0
     - 0

The clock tree took 922 buffers for ``clk`` and 96 for ``hclk``, with a
latency of 336 to 354 ps and 19 ps of skew by the builder's own estimate. Hold
repair added 4,869 buffers after the tree, mostly on the inputs of the
pass-through and traversal ports, 165 on scan hops in shift, and 1,065
after global routing. The layout has 63,627 cells without fill and taps, 14,890
um2 of cell and macro area and 3.7% SLVT cells.

Not checked here: sign-off's own timing, DRC and LVS, and static IR drop. The
shift-mode timing was read with the project's scripts only.
