Release 1.2 layout
==================

Release 1.2 is laid out anew from its patched copy with the flow of release
1.0. An ECO on the release 1.1 database was not sound: the RTL changes add
2,342 registers in the ports and walkers, and the grid changes every level from
M5 to M7 (``runs/bump_alignment.rst``).

Outline
-------

The first layout (run route_1_2_large) let the floorplan size the die for 52%
at the floorplan, as it had at RTL freeze, and came out 241.38 x 120.69 um:
setup +10.3 ps at SS and hold +5.1 ps at FF by the router's extraction, no
router violation. But the die area at RTL freeze is a limit of the sign-off
configuration (``die_area_um2`` between 26,700 and 26,716 um2), and the
requirements hold the outline from RTL freeze on. The floorplan now places a
later netlist in the frozen outline, 231.12 x 115.56 um, which the release 1.2
netlist fills to 56.96% of the core at the floorplan (52.25% at RTL freeze).

Routing in the frozen outline
-----------------------------

At 57% the first global route overflowed, most of it at the pin edges of the
walk-cache macros on the south edge, whose 10 um channel took the routes of
the larger walk unit. Each trial changed one thing from the first (the router's
own figures; the flow's thread count does not change them):

.. list-table:: Trials in the frozen outline (run layout_1_2_trials)
   :header-rows: 1

   * - Trial
     - Setup at SS, placed (ps)
     - Overflow after the first global route
     - Setup at SS after repair at global route (ps)
     - Detailed route
   * - release 1.2 as first laid out (eight requests a walker, M5 every 2.7 um, channel 10 um)
     - −60.5
     - 6,337
     - −138.3
     - 1,959 violations after six passes, stopped
   * - the same with routability-driven placement
     - −60.5
     - 6,337
     - −138.3
     - stopped
   * - M5 every 5.4 um
     - −36.3
     - 3,342
     - −26.2
     - stopped
   * - four requests a walker
     - +3.8
     - 4,836
     - −50.8
     - 4,344 violations, stopped
   * - M5 every 5.4 um, routability-driven placement
     - −119.5
     - 5,090
     - −56.5
     - stopped
   * - four requests a walker, M5 every 5.4 um, routability-driven placement
     - +12.4
     - 3,927
     - +0.7
     - clean
   * - walk-cache channel 16 um
     - −49.0
     - 1,568
     - +1.1
     - clean

The 16 um channel keeps the denser grid and eight requests a walker, so the
flow takes it. Detailed routing then left hold at FF at −5.4 ps, 15 ps below
its figure at global route, so the ECO stage now repairs hold on the
extracted routes as well as slew.

Result
------

.. list-table:: Release 1.2 (run route_1_2)
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesis
     - 56,007 cells, 16,542 registers
   * - Die
     - 231.12 x 115.56 um, 56.96% at the floorplan
   * - Setup at SS: placed, after the tree, after repair at global route
     - −49.0, +27.5, +1.1 ps
   * - ECO on the extracted routes
     - 1,416 cells added or resized, 2,806 nets routed again
   * - Extracted: setup at SS, hold at FF
     - +12.1 ps, +12.0 ps
   * - Router violations
     - 0

The pins keep their sides and layers. Against release 1.0, 22 pins on the
north edge and 12 on the south stand in another order among their neighbours
on M5 and M7, and 379 pins moved by up to 0.51 um, because the M5 and M7 straps
every 2.7 um move the free tracks (figures of the layout with M7 straps every
2.7 um, below).

M7 straps
---------

The whole sign-off of this layout (run signoff_release_1_2) found its M7 power
straps of 0.816 um wider than the deck's 0.64 um (rule M7.W.2, 84 markers).
M7 now has straps of 0.544 um every 2.7 um, a third more metal than before
(run route_1_2b): placed setup −11.1 ps, +13.8 ps after repair at global
route, a clean detailed route, 1,387 cells added or resized and 2,764 nets
routed again by the ECO stage, and setup +18.0 ps at SS and hold +12.0 ps at FF
by the router's extraction. Its own checks (run checks_1_2b) pass: skew
38.3 ps at SS and 27.8 ps at FF, stagger steps 244.4, 250.6 and 256.5 ps at SS
and 255.9, 263.6 and 262.1 ps at FF, 24 chains of 681 to 708 flops (ratio
1.040), groups 24.72 to 25.66%, model check 0 failed, four-state check pass.
The whole sign-off of this layout (run signoff_release_1_2b) gave SIGNOFF PASS
in both workloads, and its own checks passed (``runs/signoff_release_1_2.rst``).

Own checks
----------

``make clock-checks final-check views-check model-check sim-x`` on route_1_2
(run checks_1_2, M7 straps of 0.816 um) passed every item:

.. code-block:: text

   PASS insertion_balance      group mean insertion delays 357.4/355.2/352.1/357.2 ps, spread 5.4 ps (limit 10.0)    (SS)
   PASS clock_skew             33.9 ps across all clk registers (limit 45.5)                                        (SS; FF 20.6)
   PASS hclk_insertion         642 hclk registers, insertion mean 220.2 ps, min 214.8, max 223.6                   (SS; FF 125.1)
   PASS stagger_step_1         group 1 after group 0 by 239.3 ps (225 to 275)                                       (SS; FF 259.5)
   PASS stagger_step_2         group 2 after group 1 by 245.4 ps (225 to 275)                                       (SS; FF 252.8)
   PASS stagger_step_3         group 3 after group 2 by 244.2 ps (225 to 275)                                       (SS; FF 254.8)
   PASS outline                231.120 x 115.560 um, frozen at 231.120 x 115.560 um
   PASS scan_chains            24 chains of 677 to 702 flops, ratio 1.037 (limit 1.05), 16542 of 16542 scan flops on a chain
   PASS scan_groups            groups 0 to 3 hold 25.45% 24.68% 24.58% 25.29% of the flops (24.0 to 26.0% each)
   model check: 0 failed
   BENCH PASS (four-state reset check)
