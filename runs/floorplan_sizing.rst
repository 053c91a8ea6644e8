Floorplan sizing from the synthesized netlist
=============================================

The outline was sized from the first synthesized netlist that holds all eleven
macros (42,200 cells, 12,494 registers). The floorplan counts every plain flop
with the area of its scan twin, since the flops are swapped after the outline is
made, and then sizes a 2:1 core margin of 1.08 um so that cells and macros fill
52% of the core.

.. code-block:: text

   cells 7595.5 um2, macros 4527.8 um2, die 219.240 x 109.620 um
   Core BBox: (  1.080  1.080 ) ( 218.160 108.540 ) um
   bank row at y 54.81 um, channels 13.62 um
   pass-through stage 1: 544 registers in a column 3.08 um wide
   floorplan utilization 52.40%

The die is larger than the 212 x 106 um first estimate because the netlist has
12,494 registers, not 11,000. With the macros 15.2 um from the west and east
edges, each bank channel is 13.6 um wide. Rows beside the macros are cut with a
1.08 um halo, so the rows in a channel are about 11.5 um long. They still get
taps: the tap rule of the early sign-off check passed on a placement of the
previous netlist, whose floorplan was 0.5 um narrower.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan estimate
     - This run
   * - Registers
     - 11,000
     - 12,494
   * - Die
     - 212 x 106 um
     - 219.24 x 109.62 um
   * - Utilization at the floorplan
     - 52%
     - 52.40% (cells, taps and macros)
   * - Pass-through bits on M6 / M4
     -
     - 443 / 101

Not checked here: the power grid's IR drop, which is judged at sign-off, and the
scan chains and groups, which are not stitched yet.
