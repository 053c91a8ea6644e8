SRAM grid halo
==============

The first floorplan on the synthesized netlist built the SRAM grids with the same
1.08 um halo that cuts the rows around each macro. The grid builder then warned,
for each of the eight bank macros, that the M2 rail just below the macro had no
via up to an M5 strap: the core grid's straps stop at the edge of the macro grid's
halo, and the last rail below the bank row lies exactly on that edge.

The SRAM grid's halo was reduced to 0.5 um, inside the rows' halo, so the core
straps run on over the last rail and drop their via stacks onto it. The macros'
own M5 straps still cover every M4 supply bar of the macro.

.. list-table::
   :header-rows: 1

   * - SRAM grid halo
     - Rails beside a macro without a via up
   * - 1.08 um
     - 8 (one below each bank macro)
   * - 0.5 um
     - 0

The supply nets pass the connectivity check of the placement stage in both
cases, since each rail is fed at its other straps. The drop along the unfed rail
was not measured.
