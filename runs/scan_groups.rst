Scan groups and chains
======================

The scan stage runs after global placement, before repair. Every flop is given
the shift-clock group of its tile, whole clock-gate clusters move together, and
six chains a group are stitched by location.

With square tiles of 18 um, the core (229 um wide) held 12.7 tile columns, so
both pass-through stage columns fell into even columns (groups 0 and 2), and the
642 fabric flops count in group 0 as well. The groups by tile were 4,769, 2,644,
4,059 and 2,728 flops, and 367 clusters had to move before the largest group was
within 1.04 times the smallest. The tiles are now 12 columns by 6 rows over the
core (about 19.1 by 18.9 um), which puts the east stage column into an odd
column. The groups by tile became 3,883, 3,179, 3,334 and 3,804, and 30 moves
were enough.

The first placement with the stage showed 10,599 unclocked register pins. The
group roots were found by name, and synthesis had shared the select inverter of
``u_root_2`` with other loads, so its output was taken for the group's clock
net. A root is now the cell of ``u_root_<g>`` with an input on ``clk`` or
``hclk``, and the floorplan check's group trace asks the same. After the fix
the placement had 27 unconstrained endpoints: the 24 chain starts (``scan_in``
has a bound but no input delay in func) and the three reset synchronizer inputs.

.. list-table::
   :header-rows: 1

   * - Figure
     - 18 um tiles
     - 12 x 6 tiles
   * - Clusters moved
     - 367
     - 30
   * - Clock gates copied
     - 224
     - 260
   * - Chains
     - 580 to 604 flops (1.041)
     - 581 to 603 flops (1.038)

These two columns come from a trial on an earlier placement. On the final
layout the groups hold 3,541, 3,508, 3,560 and 3,591 flops (24.94, 24.70, 25.07
and 25.29%), after 226 gate copies and 15 moves, and the 24 chains hold 584 to
599 flops (1.026).
