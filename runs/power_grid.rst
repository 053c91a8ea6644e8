Power grid and static drop
==========================

The whole functional sign-off of the route_final layout (run
signoff_func_route_final) measured a static drop of 4.72% on VDD and 4.74% on
VSS at 93 mW, against 2.4%, with the worst point on the replay queue's register
file.

Two causes were found. The first was the power settings. The kit's Liberty for
the three sram macros charges 1.345 pJ on each edge of each clock pin, whether
or not the macro is enabled, and 128.9 uW of leakage. At the functional clock
that is 3.09 mW for a single-clock macro and 6.05 mW for the register file, at
least the specification's 3.0 mW for an sram accessed every cycle. The workload
file then added the specification's 3.0 mW to each macro a second time. The
power settings are now generated from the Liberty and the workload's clock
(``scripts/power_config.tcl``) and add only what the specification's figure has
beyond the Liberty's, which is nothing in either workload. The functional power
then falls to about 60 mW.

The second was the grid itself. Its drop was read with the router's own
static analysis of the routed database, with each instance's power taken from
that sign-off run, sources on the same bump feed points and the sign-off's
layer resistances. These are design estimates and read about 10% above the
sign-off's figure on the same layout (5.36% against 4.74% on VSS at 93 mW).
Setting the resistance of one group of layers to nearly zero showed where the
drop stood. The script that set up these analyses was never committed, so the
two tables below cannot be reproduced from the repository. They are design
estimates that guided the grid, and only the sign-off's figures are judged.

.. list-table:: VSS drop at 57 mW, route_final grid
   :header-rows: 1

   * - Layers set to nearly zero
     - Worst drop
     - Where
   * - none
     - 21.9 mV (3.48%)
     - replay queue macro
   * - M1, M2 and the vias up to M5
     - 19.2 mV
     - replay queue macro
   * - M5 to M7 and their vias
     - 17.2 mV
     - rails between the bank 3 macros
   * - M8, M9 and their vias
     - 17.6 mV
     - rails between the bank 3 macros

No single level held the drop. Three faults were read from the maps:

- Rows cut short by a macro's halo ended 0.05 um before the last M5 strap, so a
  rail between the bank 3 macros was fed from one end only, 10.8 um away, and
  dropped 14 mV under a cluster of clock buffers.
- Each macro reached M7 only through thin M5 straps and M6 straps every
  10.8 um; the macros dropped 11 to 22 mV.
- Each bump fed one 1.6 um M9 strap at three points, and the M8 and M9 straps
  covered a quarter of each layer.

.. list-table:: Grid changes, VSS / VDD drop at 57 mW on the same placement
   :header-rows: 1

   * - Grid
     - VSS
     - VDD
   * - route_final grid
     - 3.48%
     - 3.26%
   * - rail ends fed by short straps
     - 3.48%
     - 3.26%
   * - and every own strap under a bump fed at 2 um steps
     - 3.28%
     - 3.18%
   * - and M8, M9 2.0 um straps every 6.25 um
     - 2.13%
     - 2.32%
   * - and M5 every 5.4 um
     - 2.12%
     - 2.31%
   * - and M7 every 5.4 um
     - 1.82%
     - 2.00%
   * - and M6 every 5.4 um
     - 1.23%
     - 1.28%

All of these went into the flow. Signals used at most 57% of the M6 tracks in
any 5.4 um band and 23% of M7, so the straps cost no routability: the rebuilt
layout routed with no overflow and no router violation. On the rebuilt layout
the same analysis reads 1.29% (VSS) and 1.23% (VDD), with the worst point on the
replay queue macro (7.8 mV). The sign-off figures are in run
signoff_func_final.
