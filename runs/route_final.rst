Routed layout
=============

The flow after placement is: clock tree with repair (``flow/cts.tcl``), hold of
the scan hops in shift (``flow/shift_hold.tcl``), global route with repair,
detailed route and fill (``flow/route.tcl``), and the final views with the GDS
merge (``flow/finish.tcl``). From the placed database to the GDS it takes about
four minutes on four threads; detailed routing of the whole block takes under a
minute.

Global routing ends without overflow (the first routes were 18,544 tracks short,
one after the last round). At global route the slow corner misses setup by
40.9 ps on paths that the placement estimate had met; the repair on global
routes recovers it. The router ends with no violation, and there are no antenna
violations.

Sign-off's slack check (``signoff run --only slack``) on the previous layout,
built with a hold margin of 5 ps, passed 35 of 36 items. The one miss was hold
in func at FF by 0.07 ps, on ``tp2_req_va[42]`` into ``u_port_2.skid[42]``,
where the flow's own extraction read +5.3 ps at that corner. The margin is now
10 ps. The layout below has not been through sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route
     - After repair
     - Detailed route, extracted
   * - Setup WNS at SS
     - -40.9 ps
     - +20.3 ps
     - +28.7 ps
   * - Setup TNS at SS
     - -272.4 ps
     - 0
     - 0
   * - Hold WNS at SS / FF
     - +18.3 / +2.9 ps
     - +24.8 / +10.1 ps
     - +19.2 / +7.8 ps
   * - Overflow, router violations
     - 0
     - 0
     - 0

The clock tree took 1,289 buffers for ``clk`` and 93 for ``hclk``, with a
latency of 342 to 362 ps and 19 ps of skew by the builder's own estimate. Hold
repair added 5,023 buffers after the tree, mostly on the inputs of the
pass-through and traversal ports, 153 on scan hops in shift, and 1,425 after
global routing. The layout has 65,330 cells without fill and taps, 15,044 um2
of cell and macro area and 2.6% SLVT cells.

Global placement does not repeat exactly from run to run: two runs of the same
scripts gave groups of 3,611, 3,503, 3,488, 3,598 and of 3,541, 3,508, 3,560,
3,591 flops. Not checked here: sign-off's DRC, LVS and static IR drop.
