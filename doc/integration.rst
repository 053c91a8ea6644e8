Sandpiper-TLB integration notes
===============================

Sandpiper-TLB is a hard block, ``sandpiper_tlb``, of 231.12 x 115.56 um in
ASAP7. It is placed once in every ray-tracing core, 64 times on the chip. It
abuts the traversal units on its north edge and sits on the core's node-data
return bus, which enters its west edge and leaves its east edge. Its AXI4 read
port to L2, fault record, AHB-Lite slave, clocks, resets and scan pins are on
the south edge. Port behaviour is specified in *Sandpiper-TLB interface*, and
the internal organization, floorplan and clocking in *Sandpiper-TLB plan*.

Release 1.1 is the release 1.0 layout (run route_eco) with a functional ECO
that adds the context abort, ABORT_CTX (see Context abort). Its ports, pins,
pin order, outline, clock tree and placement are those of release 1.0, and so
are its LEF, pin order and scan group map. Its netlist, GDS, SPEF and Liberty
models are new. The figures below are those of release 1.1, from its sign-off
run signoff_record_1_1 (``make signoff``, which runs ``make clock-checks``,
``make final-check`` and ``make model-check`` on the ECO database) and its
release run signoff_release_1_1, unless a table names another run.

Context abort
-------------

Release 1.1 adds CMD operation 6, ABORT_CTX. Writing CMD with operation 6 and
the context in bits 11:8 answers every request of that context that is parked
in the replay queue when the queue scan reads its slot, each with status
ABORTED on its own port, and leaves the requests of other contexts parked.
CMD_VPN is not read. The command takes one scan of the 64 slots, as ABORT does,
and BUSY, the ERROR refusal, CORE_RESET and CMD_LOST behave as for every other
command. In release 1.0 operation 6 is accepted and does nothing, as 0 and 7
still do.

The driver tears a context down in this order (*Sandpiper-TLB interface*,
section "Context teardown"):

1. stop the context's traversal;
2. write ABORT_CTX;
3. write ABORT_CTX again for every fault record of the context that arrives
   after step 2 started, since a request that parks after the scan has passed
   its slot stays parked (on a full queue at least one is expected);
4. wait for a response to every request of the context;
5. write INV_CTX, and reuse the context number only once it has finished.

INV_CTX goes last because a miss of the context that waits for a walker or a
slot is not waited for by an invalidation and can fill the TLBs after an early
one.

Nothing else at the ports changes. The figures of release 1.1 (run
signoff_release_1_1, equal to those of signoff_record_1_1) against those of
release 1.0 (run signoff_release_1_0):

.. list-table:: Figures changed by release 1.1
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup slack, worst of both modes at SS
     - +27.1 ps
     - +26.9 ps
   * - Hold slack, worst of both modes at FF
     - +8.2 ps
     - +8.2 ps
   * - Power, functional workload at SS
     - 61.5 mW
     - 61.5 mW
   * - Static drop, functional, VDD and VSS
     - 1.39%, 1.21%
     - 1.39%, 1.21%
   * - Power, shift workload
     - 22.8 mW
     - 22.8 mW
   * - Static drop, shift, VDD and VSS
     - 0.38%, 0.33%
     - 0.38%, 0.33%
   * - Placed cells (the sign-off's count)
     - 65,227
     - 65,239 (24 added, 12 removed)
   * - Liberty models
     - ``views/``
     - ``views/abort_ctx/``: compared entry by entry with 1.0's, the tables of
       ``func`` at SS and ``shift`` at SS and FF move by at most 1.6 ps (at
       ``flt_data[19]``); ``func`` at FF groups its table templates
       differently and was compared by the model check only, which passes
       with the same tolerances (run model_check_1_1)

Views
-----

``make views`` builds every view from the final routed database into
``build/eco/abort_ctx/views`` (release 1.1; ``build/views`` with
``RELEASE=1.0``). Each timing view is written in a session with one corner
loaded, because with two the fast view takes the slow clock arrivals.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``sandpiper_tlb.gds``
     - full layout with the standard cells merged. The eleven SRAM macros are
       placed as empty cells of their own names. The library and cell records
       carry the release commit's date (2026-12-26 03:47:59 for 1.0, 10:22:44
       for 1.1), not the time of writing, so a rebuild gives the same bytes.
   * - LEF
     - ``sandpiper_tlb.lef``
     - outline, signal pins with their layers, obstructions over the whole
       block on every layer, VDD and VSS pins on the M9 straps
   * - Liberty
     - ``sandpiper_tlb_{func,shift}_{ss,ff}.lib``
     - timing model for each mode at SS (0.63 V, 100 C) and FF, written without
       input driving cells so that the chip's own drivers are counted once
   * - Netlist
     - ``sandpiper_tlb.v``
     - final Verilog netlist with the scan chains stitched
   * - SPEF
     - ``sandpiper_tlb_{ss,ff}.spef``
     - parasitics of the routed layout. The kit's extraction rules have one
       model, so both corners carry the same values.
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
clock-to-output at FF than at SS.

The text views are also committed, and the sign-off's rebuilt check fails when
a build gives other figures: release 1.1's Liberty and SDC in
``views/abort_ctx/``, and the LEF, pin order and scan group map of both
releases, and release 1.0's Liberty and SDC, in ``views/``. GDS, SPEF and the
netlist are build products only.
``make model-check`` times every port from each Liberty model and from the
netlist with its SPEF, and fails on a difference over 5 ps or 1% of the delay
(see Liberty model).

Pins
----

Every signal pin sits on the block edge. Within a group the ports follow the
order in which the block declares them, each bus from bit 0 upwards, apart from
a few pairs of neighbouring bits that exchanged places. The full order, with
the layer and centre of every pin, is the pin-order view. Neighbouring pins on
the north and south edges mostly alternate between M5 and M7, so the pitch on
each layer is about twice the mean pitch below.

.. list-table:: Pins of run route_eco, in pin order
   :header-rows: 1

   * - Edge
     - Group
     - Pins
     - Layers
     - First to last pin (um)
     - Mean pitch (um)
   * - North
     - traversal port 0 (``tp0_*``)
     - 124
     - M5, M7
     - x 4.092 to 53.840
     - 0.40
   * - North
     - traversal port 1 (``tp1_*``)
     - 124
     - M5, M7
     - x 61.884 to 111.376
     - 0.40
   * - North
     - traversal port 2 (``tp2_*``)
     - 124
     - M5, M7
     - x 119.772 to 169.168
     - 0.40
   * - North
     - traversal port 3 (``tp3_*``)
     - 124
     - M5, M7
     - x 177.516 to 226.896
     - 0.40
   * - East
     - ``nd_out[0]`` to ``nd_out[543]``, south to north
     - 544
     - M6 (434), M4 (110)
     - y 4.112 to 111.440
     - 0.198
   * - South
     - AXI4 read (``axi_*``)
     - 116
     - M5, M7
     - x 63.372 to 109.328
     - 0.40
   * - South
     - ``clk``, ``rst_n``, ``hclk``, ``hresetn``
     - 4
     - M5, M7
     - x 113.292 to 117.840
     - 1.52
   * - South
     - fault record (``flt_*``)
     - 66
     - M5, M7
     - x 121.740 to 147.728
     - 0.40
   * - South
     - AHB-Lite (``ahb_*``)
     - 86
     - M5, M7
     - x 148.140 to 182.352
     - 0.40
   * - South
     - scan (``scan_clk``, ``scan_en``, ``scan_trim``, ``scan_in``,
       ``scan_out``)
     - 52
     - M5, M7
     - x 182.556 to 202.960
     - 0.40
   * - West
     - ``nd_in[0]`` to ``nd_in[543]``, south to north
     - 544
     - M6 (434), M4 (110)
     - y 4.112 to 111.440
     - 0.198

Each traversal port lies within its own quarter of the north edge, port 0
westmost, and the traversal units abut with their pins at the same positions.
``nd_in[i]`` and ``nd_out[i]`` are at the same height and on the same layer,
so blocks that abut on the west and east line up bit for bit. The bus bits at
the height of a macro row run on M6, and M4 carries only bits above y 44.4 um.

Pass-through bus
----------------

The 544-bit node-data return bus (512 data bits and 32 bits of tag and valid)
crosses the block in exactly two flop stages on ``clk``, so ``nd_out`` equals
``nd_in`` two cycles earlier. The first stage is a column at the west edge and
the second a column at the east edge. The stages have no reset and no enable,
and both are in the scan chains. The blocks to the west and east abut, with no
wiring of the chip's between them.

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

Read data may return in any order between IDs.

Port timing
-----------

Every data and valid input goes straight into a register and every output
comes straight from one. The ready inputs (``tpN_rsp_ready``, ``axi_arready``,
``flt_ready``) and the AHB-Lite control inputs (``ahb_hsel``, ``ahb_htrans``,
``ahb_hready``) act inside the cycle in which they arrive, so the neighbour
must meet the same times on them as on data.

In ``func`` each port is timed against the clock at a reference register at
the mean insertion delay of its domain. The block therefore assumes that the
neighbour's registers are clocked at that same insertion delay. The budgets are
the specification's (*Sandpiper-TLB plan*, section "Port budgets"). The budget
inside the block is the period less the external delay and the setup
uncertainty.

.. list-table:: Port delays in func
   :header-rows: 1

   * - Interface
     - Clock
     - Input delay, max and min (ps)
     - Output delay, max and min (ps)
     - Budget inside the block (ps)
     - Driver and load
   * - Traversal ports, north
     - ``clk``
     - 360, 0
     - 360, 0
     - 522
     - BUFx2, 4 fF
   * - ``nd_in`` west, ``nd_out`` east
     - ``clk``
     - 410, 0
     - 410, 0
     - 472 from pin to stage and from stage to pin
     - BUFx2, 4 fF
   * - AXI4 read, south
     - ``clk``
     - 500, 0
     - 500, 0
     - 382
     - BUFx2, 8 fF
   * - Fault record, south
     - ``clk``
     - 500, 0
     - 500, 0
     - 382
     - BUFx2, 8 fF
   * - AHB-Lite, south
     - ``hclk``
     - 1,250, 0
     - 1,250, 0
     - 1,175
     - BUFx2, 8 fF

The other pins carry no budget in ``func``. ``rst_n`` and ``hresetn`` are
bounded to 909 ps and 2,500 ps from the pin to their synchronizers, and
``scan_in`` and ``scan_out`` to 909 ps. None of them has a hold check.
``scan_out`` has a 4 fF load in both modes.

In ``shift`` the budgets are the tester's window. Each port is timed against
the mean clock arrival of the shift-clock group whose registers it reaches, or
the earliest group in stagger order where it reaches several. ``scan_en``,
``scan_trim`` and the three clock pins carry no window.

.. list-table:: Port delays in shift
   :header-rows: 1

   * - Ports
     - Delay, max and min (ps)
     - Meaning
   * - every other input, ``scan_in``, ``rst_n`` and ``hresetn`` included
     - 3,000, 1,500
     - the input changes 1.5 ns to 3 ns after the group's edge
   * - every output, ``scan_out`` included
     - 1,000, 0
     - the output is strobed 1 ns before the group's next edge

The group's edge comes one stagger step a group plus the group's tree after
``scan_clk`` at the pin (see Scan). The chip's shift timing against the
tester's edge must therefore use the block's shift Liberty models, which carry
that latency, and not the windows above.

Liberty model
~~~~~~~~~~~~~

The ``func`` models carry the clock insertion delay of ``clk`` and ``hclk``,
and the ``shift`` models that of ``scan_clk``. The chip's tree must balance the
neighbouring registers against it. The models leave out the exceptions that use
``-to`` or ``-through`` (the bound and the false hold path on ``scan_out``), so
they can be tighter than the SDC there. The table gives the models' worst input
setup and hold and their latest and earliest clock-to-output for each
interface, mode and corner.

.. list-table:: Liberty model figures against the netlist, in ps, release 1.0's models, run model_check_o2o (``make model-check``); release 1.1's passed with the same worst figure in each class (run model_check_1_1)
   :header-rows: 1

   * - Interface
     - Mode
     - Corner
     - Input setup, model (netlist)
     - Input hold, model (netlist)
     - Clock to output max, model (netlist)
     - Clock to output min, model (netlist)
   * - Traversal ports
     - func
     - SS
     - 157.1 (157.1)
     - 241.3 (241.3)
     - 694.7 (694.3)
     - 421.9 (421.9)
   * - Node-data bus
     - func
     - SS
     - -29.0 (-29.0)
     - 223.0 (223.0)
     - 686.6 (686.2)
     - 407.5 (407.5)
   * - AXI4 read
     - func
     - SS
     - 29.3 (29.3)
     - 252.6 (252.6)
     - 586.5 (585.9)
     - 444.1 (444.3)
   * - Fault record
     - func
     - SS
     - -57.6 (-57.6)
     - 228.5 (228.5)
     - 653.4 (652.8)
     - 436.4 (436.6)
   * - AHB-Lite
     - func
     - SS
     - 234.3 (234.3)
     - 133.9 (133.9)
     - 418.3 (418.1)
     - 313.0 (313.1)
   * - Scan
     - func
     - SS
     - none
     - none
     - 615.3 (614.9)
     - 308.8 (309.0)
   * - Traversal ports
     - func
     - FF
     - 67.4 (67.4)
     - 164.8 (164.8)
     - 379.8 (379.3)
     - 246.5 (246.6)
   * - Node-data bus
     - func
     - FF
     - -49.0 (-49.0)
     - 163.1 (163.1)
     - 393.1 (392.6)
     - 241.9 (242.0)
   * - AXI4 read
     - func
     - FF
     - -1.3 (-1.3)
     - 172.9 (172.9)
     - 321.9 (321.4)
     - 254.2 (254.3)
   * - Fault record
     - func
     - FF
     - -56.7 (-56.7)
     - 159.8 (159.8)
     - 366.2 (365.9)
     - 251.9 (252.0)
   * - AHB-Lite
     - func
     - FF
     - 131.2 (131.1)
     - 89.0 (89.0)
     - 216.6 (216.5)
     - 169.0 (169.1)
   * - Scan
     - func
     - FF
     - none
     - none
     - 344.2 (343.8)
     - 165.8 (165.8)
   * - Traversal ports
     - shift
     - SS
     - 305.2 (305.2)
     - 968.7 (968.7)
     - 1422.0 (1421.7)
     - 405.4 (405.4)
   * - Node-data bus
     - shift
     - SS
     - 123.6 (123.6)
     - 673.0 (673.0)
     - 1414.2 (1413.6)
     - 567.5 (568.4)
   * - AXI4 read
     - shift
     - SS
     - 205.8 (205.8)
     - 445.4 (445.4)
     - 1013.8 (1013.4)
     - 595.9 (596.7)
   * - Fault record
     - shift
     - SS
     - -90.7 (-90.7)
     - 955.9 (955.9)
     - 1380.3 (1380.2)
     - 436.8 (437.2)
   * - AHB-Lite
     - shift
     - SS
     - 230.9 (230.9)
     - 224.6 (224.6)
     - 508.9 (508.8)
     - 391.4 (391.6)
   * - Scan
     - shift
     - SS
     - 357.0 (357.0)
     - 882.0 (882.0)
     - 1327.4 (1327.4)
     - 387.3 (387.4)
   * - Resets
     - shift
     - SS
     - 27.4 (27.4)
     - 521.0 (521.0)
     - none
     - none
   * - Traversal ports
     - shift
     - FF
     - 220.1 (220.1)
     - 938.3 (938.3)
     - 1153.0 (1152.9)
     - 223.9 (224.0)
   * - Node-data bus
     - shift
     - FF
     - 100.1 (100.1)
     - 661.4 (661.4)
     - 1153.5 (1153.1)
     - 430.0 (430.4)
   * - AXI4 read
     - shift
     - FF
     - 158.1 (158.1)
     - 391.8 (391.8)
     - 813.6 (813.4)
     - 440.9 (441.2)
   * - Fault record
     - shift
     - FF
     - -123.4 (-123.4)
     - 933.4 (933.4)
     - 1126.2 (1126.2)
     - 238.8 (238.8)
   * - AHB-Lite
     - shift
     - FF
     - 171.4 (171.4)
     - 128.9 (128.9)
     - 256.6 (256.4)
     - 203.8 (203.9)
   * - Scan
     - shift
     - FF
     - 218.1 (218.1)
     - 884.9 (884.9)
     - 1117.3 (1117.3)
     - 200.5 (200.6)
   * - Resets
     - shift
     - FF
     - 74.0 (74.0)
     - 438.2 (438.2)
     - none
     - none

Input setup and hold are the times before and after the port clock's edge at
the block's pin in which an input must be stable, and the clock-to-output
figures are an output's latest and earliest change after that edge, each the
worst of the interface's ports. Each is read once from the Liberty model and
once from the block's netlist with its extracted parasitics under the mode's
constraints, with zero port delays and the SDC's loads (``make model-check``).

The models' clock-to-output arcs are nominal, while their setup and hold arcs
already hold the block's derates. The chip must therefore apply its global derate of 5% early and late
to the block as to any cell, and not to the block's timing checks. With that
derate the models agree with the netlist within 0.8 ps at every output in
``func`` and 1.7 ps in ``shift``, within 0.12 ps at every input's setup and
0.01 ps at every input's hold (run model_check_o2o), against the check's
tolerance of 5 ps or 1% of the delay.

The router's model writer leaves out each path that passes an arc from one
output of a cell to another: the full adder's arc from ``CON`` to ``SN``. With
those arcs disabled, the netlist gives the writer's figures exactly. ``make
views`` therefore times every input with those arcs and again without them,
and where an input's worst setup or hold slack changes, it raises that input's
constraint tables by the change (``scripts/model_o2o.py``; the model carries a
comment at the pin). In this layout one input changes, in both modes:

.. list-table:: Model constraints raised for paths through output-to-output arcs, run model_check_o2o
   :header-rows: 1

   * - Pin
     - Corner
     - Setup, rising input
     - Setup, falling input
     - Hold
   * - ``axi_arready``
     - SS
     - none
     - +3.52 ps
     - none
   * - ``axi_arready``
     - FF
     - +3.36 ps
     - +5.85 ps
     - none

The whole table of the pin is raised by the change found at zero input and
clock slew, the point that the model check compares. At FF in ``func``, a
session of the netlist at input slews of 5 to 160 ps found the raised table
within 0.03 ps of the netlist (run model_o2o_slew). The clock-slew axis and the
SS tables were not compared at other slews.

``rst_n``, ``hresetn`` and ``scan_in`` in ``func`` are bounded by a maximum
delay that ignores clock latency (909 ps, 2,500 ps for ``hresetn``). A Liberty
setup arc cannot hold that bound, since the capture register's insertion delay
is inside the arc, so the chip must apply the same ``set_max_delay
-ignore_clock_latency`` from these pins to the block's pins. The model check
lists these ports and does not compare their setup.
Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Clock
     - Period
     - Setup and hold uncertainty
     - Mode
   * - ``clk``
     - core clock
     - 909 ps (1.1 GHz)
     - 27.3 ps and 8 ps
     - func
   * - ``hclk``
     - fabric clock, asynchronous to ``clk``
     - 2,500 ps (400 MHz)
     - 75 ps and 8 ps
     - func
   * - ``scan_clk``
     - shift clock from the test pin, asynchronous to both, which the block
       turns into the four group clocks
     - 5,000 ps (200 MHz)
     - 150 ps and 8 ps
     - shift

Cell and net delays are derated by 5% early and late in both modes. The block
builds its own clock trees. In ``func`` the four group trees of ``clk`` are
balanced to one insertion delay.

.. list-table:: Clock insertion delay and skew, run route_eco (``make clock-checks``); release 1.1 within 0.3 ps of these (run clock_checks_1_1)
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - ``clk`` insertion delay, mean of each group tree
     - 358.9 to 362.2 ps
     - 219.6 to 222.2 ps
   * - ``clk`` insertion delay, earliest to latest clock pin
     - 349.4 to 376.7 ps
     - 212.7 to 234.2 ps
   * - ``clk`` skew over its 13,569 register and SRAM clock pins (limit 45.5 ps)
     - 27.4 ps
     - 21.4 ps
   * - ``hclk`` insertion delay, mean over its 642 register clock pins
     - 223.7 ps
     - 127.7 ps
   * - ``hclk`` insertion delay, earliest to latest clock pin
     - 221.2 to 226.6 ps
     - 125.3 to 130.5 ps

The insertion delays are late arrivals after the edge at the clock pin, with
the 5% derates.

Shift clocks
~~~~~~~~~~~~

In ``shift`` every register runs on one of four group clocks. The clock of
group g is ``scan_clk`` after g stagger steps of a delay line, so the groups'
edges follow each other by about 250 ps. ``scan_trim[1:0]`` selects the delay
taps and must be static. The chip sets it from its process monitor:

.. list-table::
   :header-rows: 1

   * - Process monitor reading
     - ``scan_trim``
     - Timed in sign-off
     - Stagger measured
   * - slow (SS)
     - 0
     - at SS
     - at SS
   * - typical
     - 1
     - at TT
     - no
   * - between typical and fast
     - 2
     - no
     - no
   * - fast (FF)
     - 3
     - at FF
     - at FF

Each step must be 250 ps within 10%. The steps are measured as the difference
of the mean clock arrivals of adjacent groups, without the derates, since the
stagger is a designed delay.

.. list-table:: Stagger steps, run route_eco (``make clock-checks``); release 1.1 within 0.1 ps of these (run clock_checks_1_1)
   :header-rows: 1

   * - Step
     - SS, ``scan_trim`` 0
     - FF, ``scan_trim`` 3
     - Limit
   * - group 0 to group 1
     - 240.8 ps
     - 255.1 ps
     - 225 to 275 ps
   * - group 1 to group 2
     - 258.3 ps
     - 267.6 ps
     - 225 to 275 ps
   * - group 2 to group 3
     - 251.8 ps
     - 257.1 ps
     - 225 to 275 ps

Resets
------

Both resets are active low and asynchronous at the pin. Each is synchronized
inside its own domain by three flops, so the chip can assert and release it
asynchronously to every clock, within the minimum lengths. These hold with both
clocks running and are the specification's (*Sandpiper-TLB interface*, section
"Clocks and resets").

.. list-table::
   :header-rows: 1

   * - Pin
     - Domain
     - Minimum low time
     - At release
   * - ``rst_n``
     - core, and its copy in the fabric domain
     - 16 cycles of ``clk`` and 4 cycles of ``hclk``
     - ``tpN_req_ready`` stays 0 while the block clears its SRAMs and rises at
       most 300 cycles of ``clk`` after ``rst_n`` rises
   * - ``hresetn``
     - fabric
     - 8 cycles of ``hclk``
     - ``ahb_hreadyout`` is 1 while ``hresetn`` is low

Once released, ``hresetn`` stays high for at least 4 cycles of ``hclk``.

The two resets may be released in either order. The L2 port and the
fault-record receiver must be reset with the same ``rst_n`` as the block,
because a read outstanding at a core reset is abandoned and no beat for it may
arrive afterwards. Both resets are held at 1 in ``shift``.

Scan
----

The block has 24 chains from ``scan_in[i]`` to ``scan_out[i]``, six in each
shift-clock group. Fabric registers count in group 0. Clock gates open and the
SRAM chip enables are held off while ``scan_en`` is 1.

.. list-table:: Scan chains and groups, run route_eco (``make final-check``, ``make clock-checks``), the same in release 1.1
   :header-rows: 1

   * - Group
     - Chains
     - Flops a chain, in chain order
     - Flops in the group
     - Mean clock arrival after ``scan_clk``, SS and FF
   * - 0
     - 0 to 5
     - 608, 608, 608, 608, 607, 607
     - 3,646 (25.68%)
     - 289.1 ps, 169.3 ps
   * - 1
     - 6 to 11
     - 588, 587, 587, 587, 587, 587
     - 3,523 (24.81%)
     - 529.9 ps, 424.4 ps
   * - 2
     - 12 to 17
     - 585, 585, 585, 585, 585, 584
     - 3,509 (24.71%)
     - 788.3 ps, 692.0 ps
   * - 3
     - 18 to 23
     - 587, 587, 587, 587, 587, 587
     - 3,522 (24.80%)
     - 1,040.1 ps, 949.0 ps

The chains hold 14,200 flops, 584 to 608 a chain (ratio 1.041). A chain of odd
length delivers its data inverted (*Sandpiper-TLB interface*, section "Scan").

The scan group map gives the chain order and group of every register and is
needed by the pattern generator and by the chip's shift-mode timing. Lines
that begin with ``#`` are comments. Every other line holds four fields
separated by spaces:

.. list-table::
   :header-rows: 1

   * - Field
     - Contents
   * - ``instance``
     - instance name in the final netlist, with its brackets escaped
   * - ``group``
     - shift-clock group, 0 to 3
   * - ``chain``
     - chain number i, 0 to 23, from ``scan_in[i]`` to ``scan_out[i]``
   * - ``position``
     - place in the chain, 0 for the register next to ``scan_in[i]``

The tester drives ``scan_clk`` alone. The block derives the four group clocks
from it and no group clock has a pin. ``scan_en`` at 1 selects shift, and the
root clock muxes then pass the group clocks to every register of both domains.
At-speed capture runs in ``func`` with ``scan_en`` at 0 on ``clk`` and
``hclk``. Both modes hold ``scan_en`` as a constant, so its transitions are not
timed and it should change only while ``clk``, ``hclk`` and ``scan_clk`` are
stopped. During shift ``scan_trim`` stays at the chip's setting and both
resets are held at 1. The tester changes every input 1.5 ns to 3 ns after the
group's edge and strobes every output 1 ns before the next edge (see Port
timing).

Power
-----

VDD and VSS are fed from the chip's bump array over the block. The bumps of
each rail are 50 um apart, the two rails offset by half a pitch in both
directions, and the array is centred on the die, which puts 15 VDD and 8 VSS
bumps over the block. Each bump is a 16 um square and feeds every M9 strap of
its own net under it. The block's grid reaches M9 under the bumps, with 2 um M8
and M9 straps of each net every 6.25 um. The LEF obstructs every layer over the
whole block, so no signal of the chip is routed over it.

The sign-off assumes these feed points on M9, in block coordinates:

.. list-table:: Feed points of run signoff_record_1_1 (both workloads)
   :header-rows: 1

   * - Net
     - Bumps
     - M9 straps fed, x (um)
     - Feed rows, y (um), every 2 um
     - Feed points
   * - VDD
     - 5 columns of 3
     - 12.455 and 18.705, then every 50 um to 212.455 and 218.705
     - 2.78 to 14.78, 50.78 to 64.78, 100.78 to 112.78
     - 220
   * - VSS
     - 4 columns of 2
     - 34.33, 40.58 and 46.83, then every 50 um to 184.33, 190.58 and 196.83
     - 25.78 to 39.78, 75.78 to 89.78
     - 192

The drop figures hold only where the chip's bumps stand at these positions over
the block.

The static drop is measured from the bump footprints on M9 at SS (0.63 V), so
3% is 18.9 mV. The functional workload is judged at 1.25 times its power,
which gives the block a limit of 2.4% at its own power. The drop above M9
(bumps, package and the chip's supply) belongs to the chip and adds to the
block's, so the chip's part of each rail's 3% is what the block leaves. Static
drop scales with current, so the functional remainder is taken at 1.25 times
the power.

.. list-table:: Power and static drop at SS
   :header-rows: 1

   * - Workload
     - Power
     - Drop, VDD and VSS
     - Block's limit
     - Left to the chip of 3%, VDD and VSS
     - Run
   * - func
     - 61.5 mW
     - 1.39% (8.74 mV), 1.21% (7.64 mV)
     - 2.4%
     - 3% less 1.25 times the drop, 1.27% (8.0 mV) and 1.48% (9.4 mV)
     - signoff_record_1_1
   * - shift
     - 22.8 mW
     - 0.38% (2.39 mV), 0.33% (2.08 mV)
     - 3%
     - 2.62% (16.5 mV) and 2.67% (16.8 mV)
     - signoff_record_1_1

In both workloads the worst point is the replay queue's register file, at x
137.38 um, y 15.02 um. The functional workload has all four ports hitting every
cycle, the walkers busy and the pass-through bus toggling at 50%. The shift
workload shifts random data through every chain with every SRAM deselected.

SRAM estimates
--------------

The SRAM power is the specification's estimate (*Sandpiper-TLB plan*, section
"Power grid and IR drop"). The kit's Liberty charges every clock edge of a
macro whether or not it is enabled, and that figure is at least the
specification's in both workloads, so the sign-off counts the Liberty's power
and adds nothing. The power and drop figures above are therefore estimates that
rest on it.

.. list-table:: SRAM power, Liberty figures of run signoff_record_1_1 (both workloads)
   :header-rows: 1

   * - Macro
     - Count
     - Specification, accessed every cycle and deselected
     - Liberty at ``clk`` (func)
     - Liberty at ``scan_clk`` (shift)
   * - ``fakeram7_128x64`` (bank ways)
     - 8
     - 3.0 mW, 0.3 mW
     - 3.09 mW
     - 0.67 mW
   * - ``fakeram_256x64`` (walk cache)
     - 2
     - 3.0 mW, 0.3 mW
     - 3.09 mW
     - 0.67 mW
   * - ``fakeregfile_64x64`` (replay queue)
     - 1
     - 3.0 mW, 0.3 mW
     - 6.05 mW
     - 1.21 mW

The eleven macros take 37.0 mW of the 61.5 mW of the functional workload (run
signoff_record_1_1; 1.0's run signoff_func_final gave the same). The kit's timing views of the macros are typical only, so
their delays are derated by 10% early and late at every corner.
