Port buffers and the scan_en tree
=================================

The routed layout failed two electrical items at sign-off. The scan enable (SE)
pins of 260 scan flops were over Liberty's 320 ps slew limit at SS (worst
525.6 ps), and 261 ports met logic with no buffer between.

The flow had no port buffering at all. Ports are now buffered after the scan
chains are stitched, and scan_en, which case analysis keeps from the normal
buffering, gets its buffer inserted by hand. The port buffers are kept from later
repairs, whose setup moves had removed some of them. The scan_en tree was only
repaired at placement, and the tree, hold cells and setup repair later moved its
cells. Its case is now lifted for a repair with a 25% slew margin after setup
repair at the clock tree stage and again on global routes.

.. list-table::
   :header-rows: 1

   * - Routed layout (extracted, flow timing)
     - Before
     - After
   * - Setup at SS
     - +28.7 ps
     - +18.1 ps
   * - Hold at FF
     - +7.8 ps
     - +6.2 ps
   * - Port buffers inserted
     - 0
     - 1,860
   * - Design area
     - 14,890 um2
     - 15,134 um2

After the clock tree, hold stood at -37.9 ps (SS) and -39.5 ps (FF) with no room
in the rows for more hold cells, where it had been +19.5 ps and +9.3 ps. The
repair on global routes recovered it.
