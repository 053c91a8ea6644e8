Static drop from the chip's bump array
======================================

The specification feeds each rail from a bump array at 50 um pitch over the
block. Until release 1.1 the drop was analysed with a lattice of its own for
each rail: 15 VDD bumps 50 um apart and 8 VSS bumps offset by half a pitch, 23
bumps over the 231 x 116 um block, centred on it. The chip has one array that
carries both nets, and it is not centred on each of the 64 blocks. The floorplan
now places one array at 50 um pitch with VDD and VSS on alternate sites in both
directions, at the alignment to the die that gives the largest drop
(``flow/bumps.tcl``, settings ``bump_offset_x``, ``bump_offset_y`` and
``bump_first_net``).

Worst alignment
---------------

``make bump-alignment RELEASE=1.0`` ran the router's static analysis of both
nets on the routed release 1.0 layout for each offset of the array's lower-left
site and either net on that site, with every input at an activity of 0.2. These
are design estimates that rank the alignments. A site feeds the block when its
centre lies on the die, so an offset just below 50 um leaves two rows of sites
and a strip of about 50 um at the south edge with no bump. Ranked worst first
(VDD and VSS drop in mV):

.. list-table:: Router estimate on the release 1.0 layout (run bump_alignment)
   :header-rows: 1

   * - Offset x, y (um)
     - Lower-left net
     - VDD
     - VSS
   * - 40, 49.9
     - VSS
     - 13.38
     - 10.27
   * - 46, 49.9
     - VSS
     - 13.35
     - 10.10
   * - 40, 48
     - VSS
     - 13.09
     - 9.95
   * - 40, 40
     - VSS
     - 12.00
     - 8.51
   * - 40, 0
     - VDD
     - 7.48
     - 7.65

The sweep covered x and y at 0, 10, 20, 30 and 40 um with both nets first (50
alignments), then x and y at 32 to 48 um in 4 um steps, then x at 38 to 46 and y
at 46 to 49.9 um. The flow takes 40, 49.9 with VSS on the lower-left site.

The sign-off's power and drop checks on the same layout with these feed points
(``signoff run --only power,ir``, both workloads) read:

.. code-block:: text

   func   FAIL  drop/VDD: 2.4567 % (at most 2.4), 15.5 mV at u_replay.u_queue.u_macro (137.38, 15.024)
          power_mw=61.506
   shift  PASS  ir 2 of 2 items, power_mw=22.836

So the release 1.0 grid misses the functional limit on the required array by
0.06 points, at the replay queue's register file in the south strip. The
release 1.1 figures (1.39% and 1.21%) were read from the denser lattice and do
not hold for the chip's array.

Where the drop stands
---------------------

The same analysis with one group of layers given nearly no resistance
(``BUMP_LAYER_RESISTANCE``) showed that no single level holds the drop. The
current runs about 35 um south from the nearest bump row, and every level that
carries it adds:

.. list-table:: VDD drop at the worst alignment, release 1.0 layout
   :header-rows: 1

   * - Layers with nearly no resistance
     - VDD (mV)
   * - none
     - 13.38
   * - M1, M2 and V1 to V4
     - 7.71
   * - M5
     - 6.19
   * - M6
     - 8.86
   * - M7
     - 6.21
   * - M8, M9
     - 5.58
   * - V5, V6
     - 13.10
   * - M7 at half its resistance
     - 12.70
   * - M5 at half its resistance
     - 12.40

The rails carry a large share, and the run along each rail is set by the pitch
of the M5 straps. Two grid changes were tried on placed layouts of release 1.0
(floorplan and placement only, the same analysis):

.. list-table:: Placed layouts, worst alignment (mV)
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - release 1.0 (M5 every 5.4 um, M7 0.544 um)
     - 6.08
     - 8.55
   * - M5 every 2.7 um
     - 5.82
     - 6.13
   * - M5 every 2.7 um and M7 0.816 um wide
     - 4.82
     - 5.31

The grid of release 1.2 first took both: M5 straps every 2.7 um and M7 straps
0.816 um wide every 5.4 um. The sign-off's DRC then found those M7 straps
wider than the deck's 0.64 um (rule M7.W.2, run signoff_release_1_2), which
the router's checks do not judge on supply straps, so M7 now has straps of
0.544 um every 2.7 um, a third more metal than the 0.816 um straps. The other
layers are unchanged.

Release 1.2
-----------

The first release 1.2 layout had a die of 241.38 x 120.69 um (``runs/layout_1_2.rst``), so the worst alignment moved. The
same search on its routed layout (``make bump-alignment``, the three grids of
offsets above and x at 41.5 to 49.9 um with y at 49.9 um) ranked x 41.5 um,
y 49.9 um with VSS on the lower-left site first (9.87 mV on VDD), ahead of the
alignment taken from release 1.0 (9.67 mV). An offset in x above 41.38 um
leaves four columns of sites on the die instead of five. The sign-off
measured both on the same layout, with power and drop alone:

.. list-table:: Sign-off on the first release 1.2 layout, worst net (run precheck_1_2_large)
   :header-rows: 1

   * - Alignment (x, y, lower-left net)
     - func
     - shift
   * - 40, 49.9, VSS
     - 2.253% (14.19 mV) at 62.76 mW
     - 0.698% at 24.52 mW
   * - 41.5, 49.9, VSS
     - 2.289% (14.42 mV) at 62.76 mW
     - 0.712% at 24.52 mW

The worst point is the replay queue's register file in both (142.5, 15.0 um),
on VDD, 35 um south of the nearest bump row. The flow takes x 41.5 um.

The release 1.2 layout was then placed in the frozen outline of 231.12 x
115.56 um (``runs/layout_1_2.rst``). On that layout the estimate ranked
x 49.9 um, y 49.9 um with VSS on the lower-left site first (14.06 mV on VSS),
and the sign-off, with power and drop alone in the functional workload at
63.63 mW, disagreed:

.. list-table:: Sign-off on the release 1.2 layout in the frozen outline (run precheck_1_2)
   :header-rows: 1

   * - Alignment (x, y, lower-left net)
     - func
   * - 49.9, 49.9, VSS
     - 2.208% (13.91 mV)
   * - 41.5, 49.9, VSS
     - 2.339% (14.74 mV)

The flow keeps x 41.5 um, the larger of the two. Its VDD sites stand about
50 um east and west of the replay queue's register file in the row at
y 49.9 um and straight above it at y 99.9 um. The whole sign-off's figures are in
``runs/signoff_release_1_2.rst``.

The estimate ranks alignments but does not give the drop. It read 14% below
the sign-off on the release 1.0 layout and 32% below on the release 1.2
layout (9.87 against 14.42 mV), because its cell power comes from a uniform
input activity and its resistances from the router's layer settings. The grid
change that the estimate put at 28% less drop gave 8% less in the sign-off
(2.457% to 2.253% at the same alignment, with 1.3 mW more power).
