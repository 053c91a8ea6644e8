South pins and the walk unit
============================

The first placement of the full netlist missed the clock by 100.8 ps at the slow
corner, on 32 endpoints, all in the walk unit. The south pins were then spread
evenly over the whole edge: the AXI4 pins from the west corner (``axi_arready``
at x 4.8 um) to the middle, and the fault record between them and the clocks
(``flt_ready`` at x 68 um). The walk unit sits between the walk-cache macros and
the replay queue, around x 103 um, and drives the fault record through the
replay logic to the east of it. The pins pulled its cells apart along the edge,
and its deepest paths, from the walker state to the park and dispatch registers
(19 cells), lost the rest of the period in wire:

.. code-block:: text

   Startpoint: flt_ready (input port clocked by clk)
   Endpoint: u_walk_unit.park[63]$_DFFE_PP_
    11   41.02  113.47   61.68  650.26 v rebuffer5267/Y (BUFx3_ASAP7_75t_SL)
                               -100.83   slack (VIOLATED)

The south pins are now packed at a 0.4 um pitch outwards from the clocks and
resets at the middle of the edge: the AXI4 pins westwards towards the walkers,
and the fault record, AHB-Lite and scan pins eastwards towards the replay queue
and the register file. The fault record moved from the west to the east of the
clocks, because its logic lies east of the walk cache. The worst path is now an
AXI4 ready input into the walk unit's address register, met by 15.9 ps.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, 5% OCV, ideal clocks)
     - Spread pins
     - Packed pins
   * - Worst setup slack
     - -100.8 ps
     - +15.9 ps
   * - Total negative slack
     - -1,376.7 ps
     - 0
   * - Worst hold slack
     - -9.4 ps
     - -9.4 ps
   * - Global-route overflow
     - 0
     - 0
   * - Cell area with taps and macros
     - 12,629 um2
     - 12,640 um2

The placement target is a worst setup slack no worse than -45 ps, so the margin is
60 ps. Hold is repaired after the clock tree and is not judged here. Routing
demand rose from 23.4% to 25.0% of the tracks, highest on M6 (42.9%) where the
pass-through bus runs.
