Sandpiper-TLB integration notes
===============================

Sandpiper-TLB is a hard block, ``sandpiper_tlb``, placed once in every
ray-tracing core, 64 times on the chip. It abuts the traversal units on its
north edge and sits on the core's node-data return bus, which enters its west
edge and leaves its east edge. Its AXI4 read port to L2, fault record, AHB-Lite
slave, clocks, resets and scan pins are on the south edge. Port behaviour is
specified in *Sandpiper-TLB interface*, and the internal organization,
floorplan and clocking in *Sandpiper-TLB plan*.

Views
-----

``make views`` builds every view from the final routed database into
``build/views``. Each timing view is written in a session with one corner
loaded, since with two the fast view takes the slow clock arrivals.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``sandpiper_tlb.gds``
     - full layout with the standard cells merged; the eleven sram macros are
       placed as empty cells of their own names
   * - LEF
     - ``sandpiper_tlb.lef``
     - outline, signal pins with their layers, obstructions over the whole
       block on every layer, VDD and VSS pins on the M9 straps
   * - Liberty
     - ``sandpiper_tlb_{func,shift}_{ss,ff}.lib``
     - timing model for each mode at SS (0.63 V, 100 C) and FF, written without
       input driving cells, so the chip's own drivers are added once
   * - Netlist
     - ``sandpiper_tlb.v``
     - final Verilog netlist with the scan chains stitched
   * - SPEF
     - ``sandpiper_tlb_{ss,ff}.spef``
     - parasitics of the routed layout; the kit's extraction rules have one
       model, so both corners carry the same values
   * - SDC
     - ``sandpiper_tlb_{func,shift}_{ss,ff}.sdc``
     - the constraints as applied for each mode and corner, with ``scan_trim``
       at the corner's setting
   * - Pin order
     - ``sandpiper_tlb.pins.txt``
     - edge, layer and centre of every signal pin, edges in the order north,
       east, south, west
   * - Scan group map
     - ``sandpiper_tlb.scan_map.txt``
     - the shift-clock group, chain and position of every scan register, traced
       on the final layout

``make views-check`` reads each Liberty file and fails unless it holds every
port of the netlist, marks the clock ports as clocks and gives a faster
clock-to-output at FF than at SS. The timing models leave out the exceptions
that use ``-to`` or ``-through`` (the bound and false path on ``scan_out``), so
they can be tighter than the SDC there.

The block's sign-off status and figures are in the README.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, in order
     - Count
     - Layers
   * - North
     - traversal ports 0 to 3 from west to east, each within its own 53 um
       slice
     - 496
     - M5, M7
   * - West
     - ``nd_in[543:0]``
     - 544
     - M4, M6
   * - East
     - ``nd_out[543:0]``
     - 544
     - M4, M6
   * - South
     - AXI4 and fault record on the west half, then ``clk``, ``rst_n``,
       ``hclk`` and ``hresetn`` near the middle, then AHB-Lite and scan
     - 324
     - M5, M7

``nd_in[i]`` and ``nd_out[i]`` are at the same height, so blocks that abut on
the west and east line up bit for bit. The exact position of every pin is in
the pin order delivered with the layout. The traversal units abut the north
edge with their pins at the same positions.

AXI4 tie-offs
-------------

The block issues single 8-byte reads with the walker number as ID. The AXI4
signals that it does not have are tied at the L2 port:

.. list-table::
   :header-rows: 1

   * - Signal
     - Value
   * - ARLEN
     - 0 (one beat)
   * - ARSIZE
     - 3 (8 bytes)
   * - ARBURST
     - INCR
   * - ARCACHE
     - 0
   * - ARPROT
     - 0
   * - ARLOCK
     - 0
   * - ARQOS
     - 0
   * - RLAST
     - not read

Read data may return in any order between IDs. The L2 port and the fault-record
receiver must be reset with the same ``rst_n`` as the block, because a read
outstanding at a core reset is abandoned and no beat for it may arrive
afterwards.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Clock or reset
   * - ``clk``
     - core clock, 1.1 GHz
   * - ``hclk``
     - fabric clock, 400 MHz, asynchronous to ``clk``
   * - ``scan_clk``
     - shift clock from the test pin, 200 MHz, asynchronous to both
   * - ``rst_n``
     - core reset, active low, asynchronous at the pin
   * - ``hresetn``
     - fabric reset, active low, asynchronous at the pin

Each reset is synchronized inside the block, so the chip can assert and release
it at any time. The minimum low times, and what a reset of one domain alone
does, are given in *Sandpiper-TLB interface*, section "Clocks and resets". After
``rst_n`` rises the block clears its SRAMs before it accepts a request, so
``tpN_req_ready`` stays 0 for up to 300 cycles. The two resets may be released
in either order.

The block builds its own clock trees. The Liberty model gives the clock
insertion delay of ``clk`` and ``hclk`` to the port registers, which the chip's
tree must balance against the neighbouring port registers.

Scan
----

The block has 24 chains from ``scan_in[i]`` to ``scan_out[i]``. ``scan_en`` at
1 selects shift, and every register then runs on one of four shift-clock groups
that the block derives from ``scan_clk``, each 250 ps after the one before.
Clock gates and SRAM enables are handled inside the block.

``scan_trim[1:0]`` sets the stagger taps and must be static. The chip sets it
from its process monitor:

.. list-table::
   :header-rows: 1

   * - Process monitor reading
     - ``scan_trim``
   * - slow (SS)
     - 0
   * - typical
     - 1
   * - between typical and fast
     - 2
   * - fast (FF)
     - 3

The block is signed off in shift at SS with 0 and at FF with 3. In shift each
port is constrained from the mean clock arrival of the group whose registers it
reaches (the earliest in stagger order where it reaches several), which comes
250 ps a group plus the group's tree after ``scan_clk`` at the pin. The chip's
shift timing against the tester's edge must therefore use the block's shift
Liberty models, which carry that latency, and not the block's port windows. The
scan group map delivered with the layout gives the chain order and group of every
register, and is needed by the pattern generator and by the chip's shift-mode
timing.

Pass-through bus
----------------

The 544-bit node-data return bus (512 data bits and 32 bits of tag and valid)
crosses the block in exactly two flop stages on ``clk``, so ``nd_out`` equals
``nd_in`` two cycles earlier. The first stage stands at the west edge and the
second at the east edge. The stages have no reset and no enable, and both are
in the scan chains. The blocks to the west and east abut, with no wiring of
the chip's between them.

Power
-----

VDD and VSS are fed from the chip's bump array, at 50 um pitch for each rail,
over the block. The block's own grid reaches M9 under the bumps, with 2 um M9
straps of each net every 6.25 um. The LEF obstructs every layer over the whole
block, so no signal of the chip is routed over it.

The block's IR-drop limits are measured from the bump footprints on M9. They are
2.4% for the functional workload at its own power (3% at 1.25 times it) and 3%
for shift. The drop above M9 (bumps, package and the chip's supply) belongs to
the chip and adds to the block's, so the chip's budget for each rail must hold
its own share and the block's together.

Neighbours
----------

The port budgets are the specification's. The block assumes that its inputs
arrive and its outputs are captured as follows, with the clock at the
neighbouring registers at the same insertion delay as its own:

.. list-table::
   :header-rows: 1

   * - Interface
     - Neighbour
     - Input valid after the edge
     - Output needed before the edge
     - Driver and load assumed
   * - Traversal ports
     - traversal units, north
     - 360 ps
     - 360 ps
     - BUFx2, 4 fF
   * - ``nd_in``, ``nd_out``
     - bus stages of the core, west and east
     - 410 ps
     - 410 ps
     - BUFx2, 4 fF
   * - AXI4 read
     - L2, south
     - 500 ps
     - 500 ps
     - BUFx2, 8 fF
   * - Fault record
     - fault receiver, south
     - 500 ps
     - 500 ps
     - BUFx2, 8 fF
   * - AHB-Lite
     - fabric, south
     - 1.25 ns
     - 1.25 ns
     - BUFx2, 8 fF

The ready inputs (``tpN_rsp_ready``, ``axi_arready``, ``flt_ready``) and the
AHB-Lite control inputs act inside the cycle in which they arrive, so the
neighbour must meet these times on them exactly as on data. Every other input
goes straight into a register and every output comes straight from one.
