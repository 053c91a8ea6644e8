Sandpiper-TLB integration notes
===============================

Sandpiper-TLB is a hard block, ``sandpiper_tlb``, of 231.12 x 115.56 um in
ASAP7. It is placed once in every ray-tracing core, 64 times on the chip. It
abuts the traversal units on its north edge and sits on the core's node-data
return bus, which enters its west edge and leaves its east edge. Its AXI4 read
port to L2, fault record, AHB-Lite slave, clocks, resets and scan pins are on
the south edge. Port behaviour is specified in *Sandpiper-TLB interface*, and
the internal organization, floorplan and clocking in *Sandpiper-TLB plan*.

Release 1.2 is the current release. It is a layout of its own (run route_1_2b)
of the RTL of release 1.1, which has the context abort (see Context abort),
with the port rules below. Its synthesized netlist has 56,007 cells, 16,542 of
them registers. It keeps the outline of releases 1.0 and 1.1, which was frozen
at RTL freeze as a limit of the sign-off configuration, and its netlist fills
56.96% of the core at the floorplan. The specification's 52% starting
utilization was judged at RTL freeze (52.25%). Its clock trees, scan chains,
power grid and every view differ from those of releases 1.0 and 1.1, and some
of its pins moved (see Pins). The figures below are those of release 1.2, from
its sign-off, run signoff_release_1_2b (both workloads with SIGNOFF PASS, and
``make sim-x``, ``make clock-checks``, ``make final-check``, ``make
views-check`` and ``make model-check`` on the same layout, all passing), unless
a table names another run.

Port rules of release 1.2
-------------------------

Release 1.2 has the ports, pin names and registers of release 1.1. Three rules
differ from release 1.1 (*Sandpiper-TLB interface*, sections "Latency and
rate", "Main TLB and micro-TLBs" and "Reads to L2 (AXI4)"):

* A micro-TLB hit never waits for a miss of its port. A port holds at most six
  accepted requests whose response has not been loaded into the output
  register and which have not passed to the main TLB, and ``tpN_req_ready`` is
  0 after an edge that leaves six such requests in the port. A port therefore
  takes one request a cycle while its requests hit the micro-TLB,
  ``tpN_rsp_ready`` is 1, at most four of its misses wait to pass to the main
  TLB and no result of its misses waits for the output register.
* A walker holds eight requests. A miss that would join the walk of its page
  while that walker has no room waits, and holds up the misses behind it, until
  the walker has room, and then joins. After a walk has read its last
  descriptor it takes only misses of its page that were then in the walkers'
  queue, and a miss that enters the queue later walks again.
* A walk that ends with BUS_ERROR fills nothing and parks nothing, and a walk
  writes its table descriptors into the walk cache only after its last read, so
  a walk that ends with BUS_ERROR leaves none of its descriptors cached.

.. list-table:: Figures that differ between releases, runs signoff_release_1_0, signoff_release_1_1 and signoff_release_1_2b
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Release 1.2
   * - Scan registers
     - 14,200
     - 14,200
     - 16,542
   * - Setup slack, worst of both modes at SS
     - +27.1 ps
     - +26.9 ps
     - +29.1 ps
   * - Hold slack, worst of both modes at FF
     - +8.2 ps
     - +8.2 ps
     - +6.6 ps
   * - Power, functional workload at SS
     - 61.5 mW
     - 61.5 mW
     - 62.75 mW
   * - Power, shift workload
     - 22.8 mW
     - 22.8 mW
     - 24.49 mW
   * - Static drop from the chip's bump array at its worst alignment
     - 2.46% on VDD in the functional workload, over the block's 2.4% (run
       bump_alignment)
     - not analysed, with the grid of release 1.0
     - 2.16% in the functional workload, 0.67% in the shift workload
   * - Power grid
     - M5 straps every 5.4 um, M7 straps 0.544 um wide every 5.4 um
     - as release 1.0
     - M5 straps every 2.7 um, M7 straps 0.544 um wide every 2.7 um
   * - Views
     - ``views/``
     - Liberty and SDC in ``views/abort_ctx/``, the others as release 1.0
     - ``views/release_1_2/``

The drop figures that releases 1.0 and 1.1 were signed off with (1.39% on VDD
and 1.21% on VSS in the functional workload) come from a lattice of each rail
centred on the block, not from the chip's array (see Power).

Context abort
-------------

Releases 1.1 and 1.2 have CMD operation 6, ABORT_CTX. Writing CMD with
operation 6 and the context in bits 11:8 answers every request of that context
that is parked in the replay queue when the queue scan reads its slot, each
with status ABORTED on its own port, and leaves the requests of other contexts
parked. CMD_VPN is not read. The command takes one scan of the 64 slots, as
ABORT does, and BUSY, the ERROR refusal, CORE_RESET and CMD_LOST behave as for
every other command. In release 1.0 operation 6 is accepted and does nothing,
as 0 and 7 still do.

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

Views
-----

``make views`` builds every view from the final routed database into
``build/eco/release_1_2/views`` (``build/views`` with ``RELEASE=1.0``). Every
``make`` target refers to release 1.2 unless ``RELEASE=1.0`` is given. Each
timing view is written in a session with one corner loaded, because with two
the fast view takes the slow clock arrivals.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``sandpiper_tlb.gds``
     - full layout with the standard cells merged. The eleven SRAM macros are
       placed as empty cells of their own names. The library and cell records
       carry a date fixed for each release (2026-12-26 03:47:59 for 1.0,
       2026-12-27 12:00:00 for 1.2), not the time of writing, so a rebuild
       gives the same bytes.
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

The text views (Liberty, SDC, LEF, pin order and scan group map) are also
committed, and the sign-off's rebuilt check fails when a build gives other
figures: release 1.2's in ``views/release_1_2/`` and release 1.0's in
``views/``. ``make views-release`` copies them there from the build. Release
1.1's Liberty and SDC are in ``views/abort_ctx/``, and its LEF, pin order and
scan group map are release 1.0's. GDS, SPEF and the netlist are build products
only.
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

Every pin has its edge and layer of release 1.0. Against release 1.0, 22 pins
on the north edge and 12 on the south stand in another order among their
neighbours on M5 and M7, because the M5 and M7 straps every 2.7 um leave other
tracks free. No pin lies more than 0.51 um from its place in release 1.0, and
the east and west pins have not moved.

.. list-table:: Pins of run signoff_release_1_2b, in pin order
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
     - x 4.188 to 53.392
     - 0.40
   * - North
     - traversal port 1 (``tp1_*``)
     - 124
     - M5, M7
     - x 62.124 to 111.120
     - 0.40
   * - North
     - traversal port 2 (``tp2_*``)
     - 124
     - M5, M7
     - x 119.676 to 169.168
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
     - x 121.788 to 147.728
     - 0.40
   * - South
     - AHB-Lite (``ahb_*``)
     - 86
     - M5, M7
     - x 148.092 to 182.160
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

.. list-table:: Liberty model figures against the netlist, in ps, run signoff_release_1_2b (``make model-check``, ``scripts/model_figures.py``)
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
     - 153.7 (153.7)
     - 256.8 (256.8)
     - 686.0 (685.7)
     - 434.3 (434.3)
   * - Node-data bus
     - func
     - SS
     - -73.1 (-73.1)
     - 260.8 (260.8)
     - 743.0 (742.6)
     - 419.1 (419.1)
   * - AXI4 read
     - func
     - SS
     - 13.5 (13.5)
     - 282.2 (282.2)
     - 641.4 (640.8)
     - 455.3 (455.6)
   * - Fault record
     - func
     - SS
     - -53.1 (-53.1)
     - 225.9 (225.8)
     - 638.4 (637.9)
     - 465.2 (465.4)
   * - AHB-Lite
     - func
     - SS
     - 248.4 (248.4)
     - 105.4 (105.4)
     - 418.0 (417.7)
     - 310.9 (310.9)
   * - Scan
     - func
     - SS
     - none
     - none
     - 931.9 (930.8)
     - 457.7 (457.7)
   * - Traversal ports
     - func
     - FF
     - 73.3 (73.3)
     - 173.9 (174.0)
     - 373.0 (372.6)
     - 249.4 (249.5)
   * - Node-data bus
     - func
     - FF
     - -67.5 (-67.5)
     - 178.4 (178.5)
     - 412.7 (412.2)
     - 246.5 (246.6)
   * - AXI4 read
     - func
     - FF
     - -7.5 (-7.5)
     - 180.4 (180.5)
     - 352.0 (351.7)
     - 259.2 (259.3)
   * - Fault record
     - func
     - FF
     - -58.5 (-58.5)
     - 159.8 (159.8)
     - 359.3 (358.8)
     - 259.7 (259.9)
   * - AHB-Lite
     - func
     - FF
     - 149.7 (149.7)
     - 70.8 (70.8)
     - 213.1 (213.0)
     - 168.0 (168.1)
   * - Scan
     - func
     - FF
     - none
     - none
     - 496.1 (495.6)
     - 260.6 (260.6)
   * - Traversal ports
     - shift
     - SS
     - 306.3 (306.3)
     - 987.2 (987.2)
     - 1416.2 (1416.1)
     - 466.1 (466.3)
   * - Node-data bus
     - shift
     - SS
     - 101.9 (101.9)
     - 991.2 (991.2)
     - 1473.6 (1473.0)
     - 597.2 (597.9)
   * - AXI4 read
     - shift
     - SS
     - 188.6 (188.6)
     - 978.1 (978.1)
     - 1285.7 (1285.3)
     - 403.0 (403.1)
   * - Fault record
     - shift
     - SS
     - 122.0 (122.0)
     - 424.8 (424.8)
     - 836.5 (836.5)
     - 429.8 (430.1)
   * - AHB-Lite
     - shift
     - SS
     - 201.5 (201.5)
     - 245.9 (245.9)
     - 558.5 (558.2)
     - 432.5 (432.9)
   * - Scan
     - shift
     - SS
     - 297.9 (297.9)
     - 950.1 (950.1)
     - 1358.7 (1358.7)
     - 538.5 (538.6)
   * - Resets
     - shift
     - SS
     - 4.1 (4.1)
     - 515.7 (515.7)
     - none
     - none
   * - Traversal ports
     - shift
     - FF
     - 209.1 (209.1)
     - 951.3 (951.3)
     - 1150.1 (1150.0)
     - 256.8 (257.0)
   * - Node-data bus
     - shift
     - FF
     - 90.0 (90.0)
     - 955.8 (955.8)
     - 1184.9 (1184.9)
     - 444.0 (444.6)
   * - AXI4 read
     - shift
     - FF
     - 143.4 (143.4)
     - 948.7 (948.7)
     - 1087.7 (1087.8)
     - 225.7 (225.9)
   * - Fault record
     - shift
     - FF
     - 100.0 (100.0)
     - 387.3 (387.3)
     - 576.5 (576.5)
     - 238.8 (239.0)
   * - AHB-Lite
     - shift
     - FF
     - 167.7 (167.7)
     - 135.9 (135.9)
     - 278.2 (278.1)
     - 225.0 (225.1)
   * - Scan
     - shift
     - FF
     - 191.0 (191.0)
     - 930.1 (930.1)
     - 1131.8 (1131.8)
     - 317.8 (317.9)
   * - Resets
     - shift
     - FF
     - 66.5 (66.5)
     - 430.3 (430.3)
     - none
     - none

Input setup and hold are the times before and after the port clock's edge at
the block's pin in which an input must be stable, and the clock-to-output
figures are an output's latest and earliest change after that edge, each the
worst of the interface's ports. Each is read once from the Liberty model and
once from the block's netlist with its extracted parasitics under the mode's
constraints, with zero port delays and the SDC's loads (``make model-check``).

The models' clock-to-output arcs are nominal, while their setup and hold arcs
already hold the block's derates. The chip must therefore apply its global
derate of 5% early and late to the block as to any cell, and not to the block's
timing checks. With that derate the models agree with the netlist within 1.3 ps
at every output in ``func`` and 1.7 ps in ``shift``, within 0.08 ps at every
input's setup and 0.01 ps at every input's hold (run signoff_release_1_2b), against the
check's tolerance of 5 ps or 1% of the delay.

The router's model writer leaves out each path that passes an arc from one
output of a cell to another: the full adder's arc from ``CON`` to ``SN``. With
those arcs disabled, the netlist gives the writer's figures exactly. ``make
views`` therefore times every input with those arcs and again without them,
and where an input's worst setup or hold slack changes, it raises that input's
constraint tables by the change (``scripts/model_o2o.py``; the model carries a
comment at the pin). In this layout one input changes, in both modes:

.. list-table:: Model constraints raised for paths through output-to-output arcs, run signoff_release_1_2b
   :header-rows: 1

   * - Pin
     - Corner
     - Setup, rising input
     - Setup, falling input
   * - ``tp1_req_valid``
     - SS
     - +0.30 ps
     - none

No input's hold changes. The whole table of the pin is raised by the change
that the views session finds. The raised tables were compared with the netlist
at other input slews on release 1.0's models only (run model_o2o_slew).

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

.. list-table:: Clock insertion delay and skew, run signoff_release_1_2b (``make clock-checks``)
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - ``clk`` insertion delay, mean of each group tree
     - 374.1 to 381.2 ps
     - 223.5 to 230.4 ps
   * - ``clk`` insertion delay, earliest to latest clock pin
     - 361.9 to 400.1 ps
     - 215.4 to 243.2 ps
   * - ``clk`` skew over its 15,911 register and SRAM clock pins (limit 45.5 ps)
     - 38.3 ps
     - 27.8 ps
   * - ``hclk`` insertion delay, mean over its 642 register clock pins
     - 202.3 ps
     - 112.8 ps
   * - ``hclk`` insertion delay, earliest to latest clock pin
     - 199.5 to 205.5 ps
     - 109.9 to 115.8 ps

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

.. list-table:: Stagger steps, run signoff_release_1_2b (``make clock-checks``)
   :header-rows: 1

   * - Step
     - SS, ``scan_trim`` 0
     - FF, ``scan_trim`` 3
     - Limit
   * - group 0 to group 1
     - 244.4 ps
     - 255.9 ps
     - 225 to 275 ps
   * - group 1 to group 2
     - 250.6 ps
     - 263.6 ps
     - 225 to 275 ps
   * - group 2 to group 3
     - 256.5 ps
     - 262.1 ps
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

.. list-table:: Scan chains and groups, run signoff_release_1_2b (``make final-check``, ``make clock-checks``, the scan group map)
   :header-rows: 1

   * - Group
     - Chains
     - Flops a chain, in chain order
     - Flops in the group
     - Mean clock arrival after ``scan_clk``, SS and FF
   * - 0
     - 0 to 5
     - 708, 708, 707, 707, 707, 707
     - 4,244 (25.66%)
     - 308.5 ps, 178.5 ps
   * - 1
     - 6 to 11
     - 686, 686, 686, 685, 685, 685
     - 4,113 (24.86%)
     - 552.9 ps, 434.4 ps
   * - 2
     - 12 to 17
     - 683, 683, 683, 683, 682, 682
     - 4,096 (24.76%)
     - 803.6 ps, 698.0 ps
   * - 3
     - 18 to 23
     - 682, 682, 682, 681, 681, 681
     - 4,089 (24.72%)
     - 1,060.1 ps, 960.1 ps

The chains hold 16,542 flops, 681 to 708 a chain (ratio 1.040). A chain of odd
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

VDD and VSS are fed from the chip's bump array, one array at 50 um pitch in
both directions that carries VDD and VSS on alternate sites, so each site's
four neighbours carry the other net. Each bump is a 16 um square and feeds every
M9 strap of its own net under it. A site feeds the block only when its centre
lies on the die. A site whose centre is off the die feeds nothing, even where
its bump overlaps the die, which is the more pessimistic model. The block's
grid reaches M9 under the bumps:

.. list-table:: Power grid
   :header-rows: 1

   * - Layer
     - Direction
     - Straps of each net
   * - M1, M2
     - horizontal
     - 0.018 um rails on every row boundary
   * - M5
     - vertical
     - 0.12 um every 2.7 um; over each SRAM 0.12 um every 2.16 um
   * - M6
     - horizontal
     - 0.288 um every 5.4 um
   * - M7
     - vertical
     - 0.544 um every 2.7 um
   * - M8, M9
     - horizontal, vertical
     - 2.0 um every 6.25 um

The LEF obstructs every layer over the whole block, so no signal of the chip is
routed over it.

The sign-off places the array at the worst alignment to the die that run
bump_alignment found. The router's estimate ranked the alignments, and the
sign-off measured the two highest-ranked kinds on this layout; the larger drop
came with the lower-left site at x 41.5 um and y 49.9 um from the die's lower-left
corner, with VSS on that site. Two rows of four sites then fall on the die, four
of each net, and no bump covers the south 41.9 um of the block. The figures below hold for a chip array of
50 um pitch that alternates the nets from site to site. Another pitch or
arrangement needs a new analysis. The sign-off feeds M9 at these points, in
block coordinates:

.. list-table:: Feed points of release 1.2 (both workloads)
   :header-rows: 1

   * - Net
     - Sites, x and y (um)
     - M9 straps fed, x (um)
     - Feed rows, y (um), every 2 um
     - Feed points
   * - VDD
     - 91.5 and 191.5 at 49.9, 41.5 and 141.5 at 99.9
     - 37.455 and 43.705, 87.455 and 93.705, 137.455 and 143.705, 187.455 and
       193.705
     - 42.9 to 56.9, 92.9 to 106.9
     - 64
   * - VSS
     - 41.5 and 141.5 at 49.9, 91.5 and 191.5 at 99.9
     - 34.33, 40.58 and 46.83, 84.33, 90.58 and 96.83, 134.33, 140.58 and
       146.83, 184.33, 190.58 and 196.83
     - 42.9 to 56.9, 92.9 to 106.9
     - 96

The static drop is measured from the bump footprints on M9 at SS (0.63 V), so
3% is 18.9 mV. The functional workload is judged at 1.25 times its power,
which gives the block a limit of 2.4% at its own power. The drop above M9
(bumps, package and the chip's supply) belongs to the chip and adds to the
block's, so the chip's part of each rail's 3% is what the block leaves. Static
drop scales with current, so the functional remainder is taken at 1.25 times
the power.

.. list-table:: Power and static drop at SS, at the worst alignment of the array
   :header-rows: 1

   * - Workload
     - Power
     - Drop, VDD and VSS
     - Block's limit
     - Left to the chip of 3%, VDD and VSS
     - Run
   * - func
     - 62.75 mW
     - 2.16% (13.60 mV), 1.86% (11.69 mV)
     - 2.4%
     - 0.30%, 0.68%
     - signoff_release_1_2b
   * - shift
     - 24.49 mW
     - 0.67% (4.23 mV), 0.58% (3.63 mV)
     - 3%
     - 2.33%, 2.42%
     - signoff_release_1_2b

The functional workload has all four ports hitting every cycle, the walkers
busy and the pass-through bus toggling at 50%. The shift workload shifts random
data through every chain with every SRAM deselected.

SRAM estimates
--------------

The SRAM power is the specification's estimate (*Sandpiper-TLB plan*, section
"Power grid and IR drop"). The kit's Liberty charges every clock edge of a
macro whether or not it is enabled, and that figure is at least the
specification's in both workloads, so the sign-off counts the Liberty's power
and adds nothing. The power and drop figures above are therefore estimates that
rest on it.

.. list-table:: SRAM power, the kit's Liberty at each workload's clock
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

By these figures the eleven macros take 37.0 mW of the 62.75 mW of the
functional workload. The kit's timing views of the macros are typical only, so
their delays are derated by 10% early and late at every corner.
