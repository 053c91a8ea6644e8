Hold at the bus inputs after the tree
=====================================

The first clock tree met setup (+4.6 ps at SS) but left hold at -75.9 ps at SS
and -47.3 ps at FF, after 2,762 hold buffers, with RSZ-9913 (no room in the rows
for more hold cells). The worst paths were ``nd_in`` bits into the first
pass-through stage:

.. code-block:: text

   Startpoint: nd_in[190] (input port clocked by clk)
   Endpoint: u_passthru.west_stage[190]$_DFF_P_
   306.18 v input external delay
   372.65 ^ u_passthru.west_stage[190]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
          -75.94   slack (VIOLATED)

The inputs are timed from the mean clock arrival with a minimum delay of 0, so a
register clocked late by its leaf and the 5% derates misses hold by that much.
The setup slack of these paths was 395 ps, so buffers were no risk. The cause of
the refusal was the fence of the stage column: a buffer put ahead of a fenced
register joins the register's group, and 2,366 repair cells had been added to
the west stage's fence, which had no room left for them.

The fences are made inclusive for the repair, repair cells are taken out of the
groups after each repair, and the fences are removed at the end of the stage,
since the registers then stand in their columns. A round of buffers ahead of
input-port registers that still miss hold follows the repair; in the runs since,
it found none to add.

.. list-table::
   :header-rows: 1

   * - After the tree (placement estimate)
     - Before
     - After
   * - Setup at SS
     - +4.6 ps
     - +4.6 ps
   * - Hold at SS
     - -75.9 ps
     - +15.1 ps
   * - Hold at FF
     - -47.3 ps
     - +5.2 ps
   * - Hold buffers
     - 2,762
     - 4,785
