Sandpiper-TLB plan
==================

Sandpiper-TLB translates node-fetch virtual addresses for the four traversal
units of one ray-tracing core. Each traversal port has its own micro-TLB, which
answers a hit in one cycle. Micro-TLB misses cross a 4x4 crossbar to a main TLB
of four banks, each bank two ways of 128 sets held in two 128x64 SRAMs. Main-TLB
misses go to eight page walkers, which read descriptors from L2 over an AXI4
read channel and keep upper-level table descriptors in a walk cache of two
256x64 SRAMs. A walk that finds a non-resident page sends a fault record and
parks its requests in a replay queue (one 64x64 register file) until software
resumes or aborts the page over AHB-Lite. The 544-bit node-data return bus of
the core passes through the block from west to east in two flop stages.

The block is one flat level, ``sandpiper_tlb``, in ASAP7, with about 50,000
instances after scan insertion and eleven macros. What is seen at the ports and
in the registers is specified in *Sandpiper-TLB interface*. This document gives
the internal organization, the clocking and the floorplan.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Set by
   * - ``UTLB_ENTRIES``
     - 14
     - trial synthesis (run trial_utlb_entries)
   * - Ports, banks, walkers
     - 4, 4, 8
     - requirements
   * - Bank sets, walk-cache sets, replay slots
     - 128, 256, 64
     - macro depths

``UTLB_ENTRIES`` is set from the trial synthesis within the accepted range of 4
to 16. It is the parameter that moves area most. Each entry holds a valid bit
and a 72-bit translation in every port, so one entry costs 4 x 73 = 292 flops.
The trial synthesis (run trial_utlb_entries) gave 43,884 cells after scan
insertion at 8 entries and 52,207 at 16, about 1,040 cells an entry. Linear
interpolation puts 14 entries at about 50,100 cells, the nearest to the planned
50,000, so the default is 14.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Instances
     - Contents
   * - ``sandpiper_tlb``
     - 1
     - top level, instances and wiring only
   * - ``tlb_port``
     - 4
     - input register and two-entry buffer behind the registered
       ``tpN_req_ready``, micro-TLB of ``UTLB_ENTRIES`` entries, six-entry miss queue,
       response queue, output register and micro-TLB fill
   * - ``tlb_xbar``
     - 1
     - request crossbar from four ports to four banks (round-robin at each bank)
       and return path from six sources to four ports (round-robin at each port)
   * - ``tlb_bank``
     - 4
     - two ways in two ``tlb_sram_128x64``, tag compare, replacement, fill,
       invalidation sweep and the sweep after reset
   * - ``tlb_walk_unit``
     - 1
     - eight ``tlb_walker``, miss table that merges misses to one page, walk
       cache in two ``tlb_sram_256x64``, the 16 table bases, AXI4 read master,
       fault detection
   * - ``tlb_replay``
     - 1
     - replay queue in ``tlb_regfile_64x64``, fault-record channel, resume and
       abort scans
   * - ``tlb_cmd``
     - 1
     - core-side command sequencer for invalidation, resume, abort and table
       base writes
   * - ``tlb_regs``
     - 1
     - AHB-Lite slave on ``hclk``, fabric side of the command and status
       crossings
   * - ``tlb_passthru``
     - 1
     - the two 544-bit stages
   * - wrappers
     -
     - ``tlb_sram_128x64``, ``tlb_sram_256x64``, ``tlb_regfile_64x64``,
       ``tlb_clock_gate``, ``tlb_clock_mux``, ``tlb_delay_line``, ``tlb_sync``
       (two-flop level synchronizer), ``tlb_reset_sync`` (three flops)

.. list-table:: Macros
   :header-rows: 1

   * - Wrapper
     - Macro
     - Count
     - Size (um)
     - Area (um2)
   * - ``tlb_sram_128x64`` (bank ways)
     - ``fakeram7_128x64``
     - 8
     - 16.72 x 21.6
     - 8 x 361.15 = 2,889.22
   * - ``tlb_sram_256x64`` (walk cache)
     - ``fakeram_256x64``
     - 2
     - 16.72 x 42.0
     - 2 x 702.24 = 1,404.48
   * - ``tlb_regfile_64x64`` (replay queue)
     - ``fakeregfile_64x64``
     - 1
     - 8.36 x 28.0
     - 234.08
   * - Total
     -
     - 11
     -
     - 4,527.78

Sizes are from the macro LEF views. Every macro blocks M1 to M4 and has its
signal and power pins on M4, with the signal pins along its long west edge in
the R0 orientation.

Main-TLB replacement
--------------------

*Sandpiper-TLB interface* leaves free which entry a fill replaces. As built,
each bank has one victim bit, which the core reset clears and every fill into
the bank inverts, whatever its set. It does not read the valid bits, and
neither a hit nor a sweep moves it. A fill can therefore evict a live entry
while the other way of its set is empty (8.0% of the fills in four runs of the
random test), and a bench check must never expect two pages of one set to stay
resident.

Invalid-first with one LRU bit a set was measured against it on the same
traces (run mtlb_replacement). It takes 8 to 19% fewer walks on BVH-like page
streams with staggered scene bases, and shows no difference beyond the spread
between seeds on the random test. It would cost 512 flops (the 64-bit entry has
no spare bit, and a write on every hit would take the next lookup's cycle of the
single-port macro), about 4% of the block's area, and no change to the hit
latency. The sweep can point a set's bit at a way that it clears, so a fill
needs no read of the valid bits.

Pipeline
--------

A request is counted in rising edges of ``clk`` from E0, the edge that accepts
it. The main-TLB hit path is:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Unit
   * - E0
     - port input register
     - ``tlb_port``
   * - E1
     - micro-TLB result. A hit or a misaligned request loads the output
       register (latency 1), a miss loads the miss queue.
     - ``tlb_port``
   * - E2
     - bank input register, after arbitration at the bank
     - ``tlb_xbar``, ``tlb_bank``
   * - E3
     - SRAM address and control, both ways read
     - ``tlb_bank``
   * - E4
     - way compare and hit data
     - ``tlb_bank``
   * - E5
     - return register at the port
     - ``tlb_xbar``, ``tlb_port``
   * - E6
     - output register (latency 6) and micro-TLB fill
     - ``tlb_port``

.. list-table:: Latency budget
   :header-rows: 1

   * - Case
     - Edges
   * - Micro-TLB hit
     - 1
   * - Main-TLB hit with its bank and its port's return path free
     - 6
   * - Main-TLB hit that collides once with a micro-TLB hit
     - 8
   * - Bound for a main-TLB hit (requirements)
     - 9
   * - Spare edges for wire stages
     - 3, of which 2 are held for one collision

The lookup stage never waits for the miss queue. A hit or misaligned request
loads the output register when it is free or being emptied, and otherwise stays
in the lookup stage while the request accepted behind it waits in the second
buffer entry. A miss moves to the miss queue on the next edge whether or not the
output register is free. The miss queue has six entries, the register that
offers the miss to the crossbar and five behind it. ``tpN_req_ready`` falls
after an edge that leaves six requests in the lookup stage, the buffer and the
miss queue together, so a miss always finds room, and hits stream at one a
cycle while four misses wait for the crossbar. While the output register is
held, ``tpN_req_ready`` also falls when a second request arrives behind the
lookup stage, whether the first is a hit or a miss, which keeps the micro-TLB
compare out of that term.

A micro-TLB hit has priority for the output register. A bank return, walk result
or ABORTED or BUS_ERROR response that finds the register taken waits in the
port's response queue, which back-pressures the return path. While a response
waits, ``tpN_req_ready`` is held low until the requests already accepted have
left the lookup stage and the waiting response has loaded. With ``tpN_rsp_ready``
at 1 the two-entry buffer is empty, and one collision costs two edges. One is
taken by the hit at E6, the other by the hit of the request accepted on that
same edge, before the registered ready has fallen. The waiting response loads
at E8. Because the collided case must stay inside the bound as well, placement
may add at most one wire stage to the path.

The hold on ``tpN_req_ready`` lasts until the response has loaded, not for a
fixed cycle. A fixed one-cycle drop lets buffered hits refill the buffer and
take every free cycle of the output register when ``tpN_rsp_ready`` is 1 only on
alternate cycles, and the waiting response would then never load.

Misses leave the bank at E4 for the miss table in ``tlb_walk_unit``. A miss to a
page whose walk has not yet read the descriptor that ends it joins that walk,
and a later miss walks again. When a walk reads its last descriptor, the miss
table counts the misses then in the walkers' queue and the dispatch register,
and while the walk answers or parks its requests it takes misses of its page
only from among those. A miss that enters the queue later walks again, and a
miss in the dispatch register joins nothing while no replay slot is left to
reserve for it. A walker holds eight requests. When it is full, a
miss of its page waits in the dispatch register for room, and the walker neither
ends nor sends its fault record until that miss has joined. A walk reads at most
four descriptors and usually one, because the walk cache holds the level-1 and
level-2 table descriptors. The walker keeps the table descriptors it reads and
writes them into the walk cache after its last read, unless the walk ends with
BUS_ERROR. A successful walk fills the bank at the 4 KiB index
that missed, with the page size, and fills the micro-TLB of each port it answers.

Invalidation and replay
-----------------------

``tlb_cmd`` runs every command from the fabric. An invalidation proceeds in this
order:

#. The micro-TLBs clear their matching entries in the first cycle, and every
   return item and every lookup or walk in flight loses its right to fill.
#. Main-TLB lookups and walk starts are held.
#. ``tlb_cmd`` waits until no lookup is in a bank pipeline and every walker is
   idle, parking its requests or sending its fault record. A walker that is
   still walking, filling or answering, or that a miss waits to join before
   it answers, is waited for.
#. The four banks and the walk cache start their sweeps together and write the
   matching entries of every set invalid. Every macro has a single port, and a
   set's match is registered before it steers the write. A bank takes two cycles
   a set, and three after a set where it clears an entry, so at most 384 cycles.
   The walk cache takes three cycles a set for INV_CTX and INV_PAGE, which is 768
   cycles, and one a set for INV_ALL, which is 256. INV_ALL writes every
   walk-cache set invalid without reading it.
#. The hold is released and the command is acknowledged.

A walk that has ended in a fault and waits for the fault channel or a replay
slot holds no translation, and neither does a miss that waits for a free
walker, so step 3 does not wait for them. Waiting for them would deadlock when
the replay queue is full. The walker of a 65th faulting request waits for a
slot, the invalidation waits for that walker, and the resume or abort that would
free a slot cannot start until the invalidation is acknowledged.

Resume and abort read all 64 slots of the replay queue and take about 70 cycles
when nothing holds them up. A resume waits for the walkers to take each resumed
request, and an abort for the return path to take each ABORTED response, so a
response that waits for ``tpN_rsp_ready`` can delay either.
Setting a table base is a single write into ``tlb_walk_unit``.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Setup and hold uncertainty
     - Mode
   * - ``clk`` (core)
     - ``clk``
     - 0.909 ns (1.1 GHz)
     - 27.3 ps and 8 ps
     - func
   * - ``hclk`` (fabric)
     - ``hclk``
     - 2.5 ns (400 MHz)
     - 75 ps and 8 ps
     - func
   * - ``shift_g0`` to ``shift_g3``
     - ``scan_clk``
     - 5.0 ns (200 MHz)
     - 150 ps and 8 ps
     - shift

The three clocks are asynchronous to each other. The setup uncertainty is 3% of
each period. In ``func`` mode ``scan_en`` is 0 and every register runs on
``clk`` or ``hclk``. At-speed capture uses this mode. In ``shift`` mode
``scan_en`` is 1 and every register of both domains runs on the staggered scan
clock of its group. Setup and hold are signed off in both modes at SS (0.63 V,
100 C) and FF.

Each domain has its own ``tlb_reset_sync``, three flops without a reset of
their own that sample the asynchronous pin:

.. list-table::
   :header-rows: 1

   * - Instance
     - Clock
     - Input
     - Second stage clears
     - Third stage clears
   * - ``u_core_reset``
     - ``clk``
     - ``rst_n``
     - ``tpN_req_ready``, ``tpN_rsp_valid``, ``axi_arvalid``, ``axi_rready``,
       ``flt_valid``
     - the rest of the core domain
   * - ``u_fabric_reset``
     - ``hclk``
     - ``hresetn``
     - ``ahb_hreadyout``, which is set to 1
     - the rest of the fabric domain
   * - core reset in ``tlb_regs``
     - ``hclk``
     - ``rst_n``
     -
     - pending command, fabric copy of the fault status, CORE_RESET

The first stage can be metastable, so nothing is cleared from it. The second
stage clears the registers that drive a port's ready and valid outputs one edge
before the third stage resets the logic behind them, so no transfer completes on
a reset edge. These registers are released one edge earlier too, but their next
values come from logic that is still held in reset, so they stay low until the
domain has left reset. All resets are applied synchronously, because the ASAP7
scan flops have no asynchronous reset. Data-path registers (TLB payloads, the
pass-through stages) take no reset. The minimum reset lengths and what each
reset does at the ports are given in *Sandpiper-TLB interface*, section "Clocks
and resets".

The SRAMs keep their contents through a reset. After every core reset the four
banks and the walk cache therefore write every set invalid, one set of each
macro a cycle. The banks finish after 128 cycles and the walk cache after 256.
Until the last one finishes, ``tpN_req_ready`` stays 0 and no walk starts.
Without this sweep, a page that software remaps across a core reset would
still hit its old entry. ``tpN_req_ready`` rises within 3 + 256 + 1 = 260 cycles
of ``rst_n`` rising (synchronizer, sweep, ready register), inside the 300
cycles that *Sandpiper-TLB interface* allows.

Crossings between the fabric and the core
-----------------------------------------

Commands and status cross between ``hclk`` and ``clk`` by four-phase request
and acknowledge handshakes with held data. Each side synchronizes the other
side's level with a ``tlb_sync`` of two flops.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Request and acknowledge
     - Held data
   * - Command, ``hclk`` to ``clk``
     - ``cmd_req`` from ``tlb_regs``, ``cmd_ack`` from ``tlb_cmd``
     - ``cmd_op[2:0]``, ``cmd_ctx[3:0]``, ``cmd_vpn[35:0]``, ``cmd_base[27:0]``
   * - Status, ``clk`` to ``hclk``
     - ``stat_req`` from the core, ``stat_ack`` from ``tlb_regs``
     - ``stat_data`` (fault count of 16 bits, queue full, parked requests of
       7 bits)

The held data does not change from the edge that raises a request until the
acknowledge has returned low, and the request is seen only after two
destination edges. The data paths are therefore constrained to arrive within
one period of the destination clock and need no synchronizer.

The fabric side is busy from the data phase of an accepted write to TBASE or
CMD until the core has finished the command and the acknowledge has returned
low. While it is busy, or while the core domain is in reset as seen from
``hclk``, a further write to TBASE or CMD gets an ERROR response. A core reset
withdraws a pending command and sets CMD_LOST (see *Sandpiper-TLB interface*,
section "AHB-Lite registers"). The four phases add at most 3 + 3 synchronizer
edges in each domain, about 2 x (3 x 0.909 + 3 x 2.5) = 20.5 ns on top of the
command itself.

Scan and staggered clocking
---------------------------

The design is full scan with 24 chains between ``scan_in[i]`` and
``scan_out[i]``. Clock gates are the kit's ICG cell behind ``tlb_clock_gate``,
with its test enable on ``scan_en``. The SRAM chip enables are held off while
``scan_en`` is 1.

Every register belongs to one of four shift-clock groups. Each group has a root
``tlb_clock_mux`` (``u_root_0`` to ``u_root_3``) that selects
``clk`` when ``scan_en`` is 0 and the group's scan clock when it is 1. The scan
clock of group g is ``scan_clk`` after g of three ``tlb_delay_line`` steps in
series, so the stagger of 250 ps between groups is built into the four trees.
The fabric root ``u_fabric_root`` selects ``hclk`` or the scan clock of group 0,
and fabric flops count in group 0. In ``func`` the four group trees are balanced
to one insertion delay.

The delay cells are about twice as fast at FF as at SS. Each step is a chain of
six cells with four taps, chosen by the static input ``scan_trim[1:0]``, which
the chip sets from its process monitor, and two levels of AO22 tap select:

.. list-table::
   :header-rows: 1

   * - ``scan_trim``
     - Cells in each step
     - Used at
   * - 0
     - HB3xp67, HB3xp67, HB1xp67
     - SS
   * - 1
     - and an HB4xp67
     - typical parts
   * - 2
     - and a second HB4xp67
     - between TT and FF
   * - 3
     - and a third HB4xp67
     - FF

The shift SDC holds ``scan_trim`` at 0 for SS and 3 for FF. At each signed-off
corner every step must be 250 ps within 10% (225 to 275 ps), measured on the
routed layout as the difference of the mean clock arrivals of adjacent groups,
without the SDC's derates, since the stagger is a designed delay. The tap select
is in series with the cells of every step and counts in it. The first lines,
with an HB2xp67 as the third cell, gave 265 to 275 ps at SS and pushed one step
to 287 ps once the trees behind the root muxes differed by 20 ps after routing
(run route_sram_clock). With the HB1xp67 the steps of the frozen layout are
240.8 to 258.3 ps at SS and 255.1 to 267.6 ps at FF (run route_eco).

In ``shift`` a path between two groups starts and ends on different group
clocks. No chain crosses groups, so every such path ends on a D pin that
``scan_en`` deselects or on an SRAM input whose enable is held off. Hold is
therefore not checked between group clocks in ``shift`` (each exception is
commented in the shift SDC), and setup stays timed. The worst setup case is a
launch from group 3 captured by group 0, which has 5,000 - 750 - 150 = 4,100 ps.
Without the exception, a pass-through bit with its first stage in group 0 and
its second in group 3 would need a data delay close to the 750 ps stagger for
shift hold, most of the 909 ps that the same path has in ``func``, and could
not close at FF.

Group assignment and chain balance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Flops are assigned to groups after global placement, by location, in tiles that
alternate among the four groups in both directions. Whole clock-gate clusters
move together. A cluster stays below about 64 flops, and a gate is cloned where
its cluster spans tiles. Whole clusters are then moved from the largest group to
the smallest until the largest group holds at most 1.04 times the smallest.
Six chains per group are stitched by location.

The group window alone does not balance the chains. With about 11,000 flops, a
group at 26% gives 2,860 / 6 = 477 flops a chain and a group at 24% gives
2,640 / 6 = 440, a ratio of 1.084, while the chains must lie within 5%. The
group ratio of 1.04 meets both rules:

.. list-table::
   :header-rows: 1

   * - Case
     - Smallest group
     - Largest group
   * - One group at the minimum, three at 1.04 times it
     - 1 / 4.12 = 24.27%
     - 1.04 / 4.12 = 25.24%
   * - Three groups at the minimum, one at 1.04 times it
     - 1 / 4.04 = 24.75%
     - 1.04 / 4.04 = 25.74%

Every group therefore lies between 24.27% and 25.74%, inside 24 to 26%. Within
a group the six chains differ by at most one flop. The smallest group holds at
least 0.2427 x 11,000 / 6 = 445 flops a chain, so the longest chain is at most
(1.04 x 445 + 1) / (445 - 1) = 1.045 times the shortest, inside 1.05. The moves
always reach 1.04. A cluster of c flops can still move while c is below the
difference between the largest and the smallest group, and every cluster is
below 64 flops while 4% of a group is about 0.04 x 2,750 = 110 flops.

Floorplan
---------

::

                tp0            tp1            tp2            tp3           north
   +-----+------------------------------------------------------------+-----+ 106
   |     | port 0 slice | port 1 slice | port 2 slice | port 3 slice  |     |
   |     | input and output registers, micro-TLB, response queue      |     |
   |     |=========== request and return crossbar ====================|     |
   |stage| [w0]:[w1]      [w0]:[w1]      [w0]:[w1]      [w0]:[w1]     |stage|
   |  1  |  bank 0         bank 1         bank 2         bank 3       |  2  |
   |     |=========== miss table and walkers =========================|     |
   |     | walkers, AXI4   [wc0]:[wc1] [rq]  fault, replay, AHB       |     |
   +-----+------------------------------------------------------------+-----+ 0
   0     15                                                        197   212
      axi_*  flt_*     clk rst_n  hclk hresetn     ahb_*    scan_*         south

   nd_in enters the west edge and nd_out leaves the east edge.
   [w0]:[w1]    one bank, its two ways mirrored, pins facing the bank logic
   [wc0]:[wc1]  the walk cache, mirrored in the same way
   [rq]         the replay queue

Area and outline
~~~~~~~~~~~~~~~~

The first estimate of the cell area takes about 11,000 flops and 35,000 other
cells. A scan flop (SDFHx1) is 1.35 x 0.27 = 0.3645 um2, and the other cells
average about 0.09 um2.

.. list-table::
   :header-rows: 1

   * - Part
     - Derivation
     - Area (um2)
   * - Flops
     - 11,000 x 0.3645
     - 4,009.5
   * - Other cells
     - 35,000 x 0.09
     - 3,150.0
   * - Macros
     - 8 x 361.15 + 2 x 702.24 + 234.08
     - 4,527.8
   * - Total
     -
     - 11,687.3
   * - Core at 52% utilization
     - 11,687.3 / 0.52
     - 22,475.5
   * - Outline at 2:1
     - width sqrt(2 x 22,475.5) = 212.0 um, height 106.0 um
     - 212 x 106 = 22,472

The final outline is set from the synthesis at the chosen ``UTLB_ENTRIES``, so
that cells and macros fill 52% of the core at the floorplan, and is set again if
the netlist moves before RTL freeze. At 14 entries the synthesized cells take
8,931.3 um2 with every flop counted at its scan twin, and with the macros
13,459.1 um2. That netlist sizes the die to 231.12 x 115.56 um, which gives
52.25% at the floorplan (run route_final in the run table). From RTL freeze on
the outline is a limit of the sign-off configuration and does not move with the
netlist. Release 1.2 adds 2,342 registers in the ports and walkers and keeps the
outline, which its netlist fills to 56.96% at the floorplan. For scale, 16
entries would add 2,336 flops (851 um2) and raise the utilization of a
212 x 106 um core to about 56%.

Edges and keep-outs
~~~~~~~~~~~~~~~~~~~

The first pass-through stage is a column at the west edge and the second a
column at the east edge, so the full cycle between them covers the crossing of
the block. A stage holds 544 flops over 106 / 0.27 = 392 rows, which is up to two
flops (2.7 um) a row, or about 5.2 um of width at 52%, taken as 6 um. Every macro
stays 15 um from the west and east edges, which leaves 9 um beyond the column
for the stage buffers and the macro halo. The macros therefore lie between
x = 15 and x = 197 um, a width of 182 um.

Macro placement
~~~~~~~~~~~~~~~

The four banks form one row in the middle band, bank b under port slice b as
far as the keep-outs allow. The two ways of a bank are mirrored so that their
pin edges face a channel that holds the bank logic. The port slices are
212 / 4 = 53 um wide. The eight ways take 8 x 16.72 = 133.8 um of the 182 um,
which leaves 48.2 um for the four bank channels and the gaps between banks.

The two walk-cache macros stand on the south edge near its middle, mirrored in
the same way around the walk-cache logic, with the replay-queue macro beside
them and the walkers and the AXI4 master to the west. Together they are
2 x 16.72 + 8.36 = 41.8 um wide. The walk-cache macros' pin edges face each
other across a 16 um channel, which takes the routes into both pin edges from
the walk unit around it. The south band is 42.0 um high (the walk-cache
macros) and the bank row 21.6 um, which leaves 106 - 63.6 = 42.4 um for the port
slices, the crossbar and the miss table.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Interfaces
     - Pins
     - Layers
   * - North
     - traversal ports 0 to 3, port 0 westmost, each within its own slice
     - 4 x 124 = 496
     - M5, M7
   * - West
     - ``nd_in[543:0]``
     - 544
     - M4, M6
   * - East
     - ``nd_out[543:0]``, each bit at the height of ``nd_in`` of the same index
     - 544
     - M4, M6
   * - South
     - AXI4 (116), fault record (66), clocks and resets near the middle (4),
       AHB-Lite (86), scan (52)
     - 324
     - M5, M7

A traversal port has 124 pins in its 53 um slice, an average spacing of 0.43 um.
A pass-through edge has 544 pins over 106 um, a spacing of 0.195 um, which fits
even on M6 alone (106 / 0.064 = 1,656 tracks).

Port budgets
~~~~~~~~~~~~

Every data and valid input goes straight into a register and every output comes
straight from one. The handshake inputs that accept a transfer
(``tpN_rsp_ready``, ``axi_arready``, ``flt_ready``) drive the load enable of the
output register they release in the same cycle, and ``ahb_hsel``,
``ahb_htrans`` and ``ahb_hready`` drive the next value of ``ahb_hreadyout``.
The budget inside the block is the period less the external delay and the setup
uncertainty. It covers the wire, the logic of a ready path, and the flop's own
setup or clock-to-output time.

.. list-table::
   :header-rows: 1

   * - Interface
     - External delay
     - Budget inside the block
   * - Traversal ports
     - 360 ps
     - 909 - 360 - 27.3 = 522 ps
   * - Pass-through, pin to stage and stage to pin
     - 410 ps
     - 909 - 410 - 27.3 = 472 ps
   * - Pass-through, stage to stage
     -
     - 909 - 27.3 = 882 ps for about 200 um
   * - AXI4 and fault record
     - 500 ps
     - 909 - 500 - 27.3 = 382 ps
   * - AHB-Lite
     - 1,250 ps
     - 2,500 - 1,250 - 75 = 1,175 ps

The clock insertion delay at a port register adds to its input budget and is
taken from its output budget, so the tree keeps the port registers at the common
insertion delay and the ready paths are placed next to their output registers.

Tracks for the pass-through bus
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bus runs east-west on the horizontal layers M4 (pitch 48 nm) and M6 (pitch
64 nm), with pitches from the technology LEF. The vertical layers M5 and M7 have
pitches of 48 nm and 64 nm.

.. list-table::
   :header-rows: 1

   * - Measure
     - Derivation
     - Value
   * - M4 tracks over the height
     - 106 / 0.048
     - 2,208
   * - M6 tracks over the height
     - 106 / 0.064
     - 1,656
   * - Bus share of M4 and M6 tracks
     - 544 / 3,864
     - 14.1%
   * - M4 tracks clear of the macro bands
     - (106 - 21.6 - 42.0) / 0.048
     - 883
   * - Bus share of the tracks that can cross the block
     - 544 / (883 + 1,656)
     - 21.4%
   * - Bus share of all M4 to M7 track length
     - 544 x 212 / (2,208 x 212 + 1,656 x 212 + 4,416 x 106 + 3,312 x 106)
     - 7.0%

Because the macros block M4, a bit whose height meets the bank row or the south
band runs on M6 over them, and the other bits alternate between M4 and M6. With
the pins spread evenly, 544 x 63.6 / 106 = 326 bits lie in the macro bands and
take 33% of the 994 M6 tracks there. The other 218 bits take 109 of 883 M4
tracks (12%) and 109 of 663 M6 tracks (16%). The power grid takes no M4 track
outside the macros and 19% of M6 (see below), so M6 in the macro bands is about
52% used.

The crossbar competes with the bus in the band above the bank row. A vertical
cut between port slices 1 and 2 is crossed by the four 62-bit request buses and
by the return buses of the four banks, the walk unit and the replay unit, each
125 bits (a 52-bit response, a fill flag and a 72-bit translation), about 1,000
wires in all. M4 and M6 together give 1 / 0.048 + 1 / 0.064 = 36.5 tracks per um
of height, so these wires need about 27 um of band at full use, most of the
42.4 um left outside the macro bands. M2 and the M6 tracks over the bank row
add capacity. The figure is an estimate, and the global-route congestion map of the
crossbar band is its check.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

Signal routing uses M1 to M7. M8 and M9 carry power only. The chip's bump
array has a 50 um pitch and carries both nets, VDD and VSS on alternate sites
in both directions. It is not centred on each block, so the drop is judged at
the alignment that the router's estimate ranks worst (*Sandpiper-TLB
integration notes*, section "Power", gives the search): the lower-left site
41.5 um east and 49.9 um north of the die's corner, with VSS on it. A site feeds
the block only when its centre lies on the die. A site whose centre is off the
die feeds nothing, even where its bump overlaps the die, which is the more
pessimistic model. Two rows of four sites then fall on the die, four of each
net, and no bump covers the south 42 um. Each bump is a 16 um square and feeds
every M9 strap of its own net under it. The drop is judged at SS (0.63 V). The functional load is judged at 1.25 times its
power, so its limit at its own power is 3% / 1.25 = 2.4% (15.1 mV). The shift
limit is 3% (18.9 mV).

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Straps of each net
   * - M1, M2
     - horizontal
     - 0.018 um rails on every row boundary
   * - M5
     - vertical
     - 0.12 um every 2.7 um; over each sram 0.12 um every 2.16 um, joining its
       M4 supply bars
   * - M6
     - horizontal
     - 0.288 um every 5.4 um
   * - M7
     - vertical
     - 0.544 um every 2.7 um (the deck allows M7 no wider than 0.64 um)
   * - M8, M9
     - horizontal, vertical
     - 2.0 um every 6.25 um (the deck's widest M8 and M9 wire)

Short M5 straps feed the ends of rows that a macro's halo cuts short past the
last regular strap. The straps close about 22% of the M5 tracks and 19% of the M6
tracks, and over each sram the M5 straps every 2.16 um close 28% of M5.
The bus and the crossbar used up to 57% of M6 in a 5.4 um band and the
signals under a quarter of M7, and the router found room with no overflow.

The sram power is the specification's: 3.0 mW for a macro accessed every cycle
and 0.3 mW deselected. The kit's Liberty charges each clock edge of a macro
whether or not it is enabled, which gives 3.09 mW for a single-clock macro at
clk and 0.67 mW at scan_clk (6.05 and 1.21 mW for the two-clock register file).
That is at least the specification's figure in both workloads, so sign-off
counts the Liberty's power and adds nothing. The figures are estimates.

.. list-table:: Power at 1x, sign-off runs signoff_func_final and signoff_shift_final
   :header-rows: 1

   * - Part
     - func (mW)
     - shift (mW)
   * - SRAMs, Liberty at the workload's clock
     - 37.0
     - 7.9
   * - Logic, clock trees and leakage
     - 24.5
     - see the README

The first grid (M7 straps every 10.8 um, 1.6 um M8 and M9 straps every
12.5 um, three feed points on one strap a bump) dropped about 3.5% at this
power, spread over every level of the grid (run grid_drop_layers). The grid of
releases 1.0 and 1.1 (M5 every 5.4 um, M7 0.544 um) read 2.46% on VDD at the
worst alignment of the chip's array, in the south strip. The replay queue's
register file, the largest load near the south edge, lies about 35 um south of
the nearest bump row (the row's centre at y 49.9 um, the macro's near y 15 um).
The rails and every strap level share the drop on that run, so M5 straps every
2.7 um shorten the run along each rail and M7 straps every 2.7 um carry the current
south (run bump_alignment).
The sign-off's figures on the release 1.2 layout stand in the README.

Implementation targets
----------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - Corners
     - setup and hold in ``func`` and ``shift`` at SS (0.63 V, 100 C) and FF
   * - Threshold voltages
     - SLVT at most 28% of cells, LVT and RVT free
   * - Outline
     - rectangle, 2:1, long side east-west, 52% utilization at the floorplan at
       RTL freeze, then frozen
   * - Routing layers
     - signal M1 to M7, power only on M8 and M9
   * - Scan
     - 24 chains within 5%, four groups of 24 to 26% each, stagger 250 ps
       within 10% at SS and FF
   * - Static IR drop
     - 3% a rail for each workload, the functional one at 1.25 times its power

RTL freeze
----------

The RTL is frozen at commit fce63c2, the last RTL change, which shortened the
stagger delay lines by one cell at the slow corner. The frozen floorplan has a
die of 231.12 x 115.56 um (26,708 um2), a core 1.08 um inside it on every side,
and a starting utilization of 52.25% of the 25,964 um2 core: 8,930 um2 of
cells and 4,528 um2 of macros from the synthesized netlist of 50,580 cells,
and 108 um2 that the floorplan adds with its tap cells and scan flops. The die
size stands as a goal of the sign-off configuration, and the 52% target is
judged at this floorplan only. Release 1.2 keeps this outline. Its netlist of 56,007 cells takes
10,154 um2 of cells and 4,528 um2 of macros and fills 56.96% of the core at the
floorplan, with the tap cells and scan flops that the floorplan adds.

After the freeze, an RTL change needs a reason from a sign-off report, a review
finding or a failing test, named in its commit.
