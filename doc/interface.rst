Sandpiper-TLB interface
=======================

Sandpiper-TLB translates the virtual addresses of node fetches for the four
traversal units of one ray-tracing core. This page gives what is seen at the
ports and in the registers, fully enough to build a testbench and a reference
model from. Where two requests can meet on one address or resource, it gives the
outcome or says that the order is free.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Function
   * - ``clk``
     - Core clock, 1.1 GHz. Every port except AHB-Lite is sampled on its rising edge.
   * - ``hclk``
     - Fabric clock, 400 MHz, asynchronous to ``clk``. Clocks the AHB-Lite port.
   * - ``rst_n``
     - Core-domain reset, active low.
   * - ``hresetn``
     - Fabric-domain reset, active low.
   * - ``scan_clk``, ``scan_en``, ``scan_trim[1:0]``, ``scan_in[23:0]``, ``scan_out[23:0]``
     - Scan. ``scan_en`` is 0 in functional operation. ``scan_trim`` is static and
       selects the stagger taps. ``scan_out`` is 0 in the RTL; the chains are
       stitched in the layout.

Both resets may be asserted and released asynchronously to every clock. Each
is synchronized inside its own domain by three flops. The second stage clears
the registers that drive the domain's handshake outputs, and the third stage
clears the rest of the domain, so a port's ready and valid outputs are low from
one edge before the logic behind them is reset until after it has left reset.

Minimum reset lengths, with both clocks running:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it must clear
   * - ``rst_n``
     - 16 cycles of ``clk`` and 4 cycles of ``hclk``
     - the core synchronizer (3 edges), the core pipeline, and the copy of the
       core reset in the fabric domain (3 ``hclk`` edges), which must in turn
       withdraw a pending command before the core leaves reset
   * - ``hresetn``
     - 8 cycles of ``hclk``
     - the fabric synchronizer (3 edges) and the AHB-Lite slave

Once released, ``hresetn`` stays high for at least 4 cycles of ``hclk``.

Core reset (``rst_n``)
~~~~~~~~~~~~~~~~~~~~~~

A core reset clears the micro-TLBs, the request, response, miss and walker
state, the replay queue (parked requests are lost and get no response), the
fault channel and the AXI4 master. It does not clear the pass-through stages,
which carry data only. It does not clear the table bases held in the core
domain, nor the fabric registers.

While ``rst_n`` is low, and until the sweep below has ended, ``tpN_req_ready``,
``tpN_rsp_valid``, ``axi_arvalid`` and ``flt_valid`` are 0. ``axi_rready`` is 0
while the core domain is in reset.
A read that was outstanding on AXI4 when the reset came is abandoned; the L2
port is reset with the same ``rst_n``, so no beat for it arrives afterwards.

After the core leaves reset, the block writes every set of the four banks and of
the walk cache invalid (256 cycles, one set of each macro a cycle). No request is
accepted and no walk starts until this sweep ends. ``tpN_req_ready`` rises at
most 300 cycles of ``clk`` after ``rst_n`` rises. A request offered in the first
cycle that ``tpN_req_ready`` is 1 is accepted and answered normally.

Fabric reset (``hresetn``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

A fabric reset clears the AHB-Lite slave, the fabric copies of the table bases
and CMD_VPN_LO and CMD_VPN_HI (they read 0 afterwards), and the status flags.
FAULT_STATUS reads 0 after a fabric reset until it follows the core again, at
most 10 cycles of ``hclk`` and 7 of ``clk`` after ``hresetn`` rises. A command
already handed to the core runs to completion there; the fabric reports the
block busy until the core has finished it, so the first command written after a
fabric reset never overlaps an old one. A command that the fabric reset
withdraws before the core has taken it is lost without CMD_LOST. Software must
therefore repeat every command whose completion it did not see, in particular a
RESUME or ABORT, or the requests parked for that page are never answered.
Traffic on the traversal, AXI4 and fault ports continues undisturbed through a
fabric reset.

``ahb_hreadyout`` is 1 while ``hresetn`` is low, as AHB-Lite requires. A
transfer whose address phase arrives after ``hresetn`` rises but before the
fabric logic has left reset is accepted; its data phase is extended
(``ahb_hreadyout`` 0) until the logic is out of reset, and then completes as in
normal operation.

Both resets together
~~~~~~~~~~~~~~~~~~~~

Both domains behave as above. Their order of release is free.

Traversal ports
---------------

Each of the four ports (N = 0 to 3) has a request channel and a response
channel, each a valid/ready handshake. A transfer takes place on a rising edge
of ``clk`` where valid and ready are both 1. A valid, once raised, is held with
its data until the transfer (the block follows this rule on its outputs and
relies on it at its inputs).

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``tpN_req_valid``
     - in
     - 1
     - request valid
   * - ``tpN_req_ready``
     - out
     - 1
     - request accepted when valid is also 1; driven by a register
   * - ``tpN_req_va``
     - in
     - 48
     - virtual address of the node
   * - ``tpN_req_ray``
     - in
     - 16
     - ray ID, returned with the response
   * - ``tpN_req_ctx``
     - in
     - 4
     - context, selects the table base
   * - ``tpN_rsp_valid``
     - out
     - 1
     - response valid; driven by a register
   * - ``tpN_rsp_ready``
     - in
     - 1
     - response taken when valid is also 1
   * - ``tpN_rsp_ray``
     - out
     - 16
     - the request's ray ID
   * - ``tpN_rsp_pa``
     - out
     - 34
     - physical address bits 39 to 6 of the node; 0 unless the status is OK
   * - ``tpN_rsp_status``
     - out
     - 2
     - outcome, see below

.. list-table:: Response status
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - OK
     - translated; ``tpN_rsp_pa`` holds the address
   * - 1
     - MISALIGNED
     - ``tpN_req_va[5:0]`` was not 0; no lookup was made
   * - 2
     - ABORTED
     - the request faulted and software aborted its page
   * - 3
     - BUS_ERROR
     - a descriptor read of the walk returned SLVERR or DECERR

Every accepted request gets exactly one response on its own port, with its ray
ID. The order of responses on a port is free: a micro-TLB hit overtakes earlier
misses, and misses return in the order their lookups or walks end. Ray IDs need
not be unique; the block carries them only.

Translation of a request is defined by the page tables in memory at the time its
walk reads them, or by an entry cached from an earlier walk that no invalidation
has removed since. Software must invalidate after changing a descriptor that may
be cached.

Latency and rate
~~~~~~~~~~~~~~~~

Latency is counted in rising edges of ``clk`` from the edge that accepts the
request (E0) to the edge that loads the response into the output register, that
is, the first edge at which ``tpN_rsp_valid`` is 1 for it.

* A micro-TLB hit or a misaligned request loads the output register at the
  first edge after E0 at which the register is empty or being emptied
  (``tpN_rsp_valid`` 0 or ``tpN_rsp_ready`` 1 at that edge) and every hit and
  misaligned request of its port accepted before it has loaded at an earlier
  edge. Its latency is therefore 1 when the register is empty or being emptied
  at E1 and no earlier hit or misaligned request of its port is still waiting
  after E0. It takes the register ahead of every other response, and once
  accepted it never waits for a miss of its port.
* A main-TLB hit has latency 6 when no other request uses its bank or its port's
  return path and no earlier miss of its port waits in its miss queue, and at
  most 9 when it meets only micro-TLB hits of its own port with
  ``tpN_rsp_ready`` at 1. Other requests on its bank, or other responses to its
  port, can delay it without bound.
* Each port accepts one request a cycle while its requests hit the micro-TLB,
  ``tpN_rsp_ready`` is held at 1, at most four of its misses that have left the
  lookup stage wait to pass to the main TLB, and no result of its misses waits
  for the output register, so the block sustains four translations a cycle. The
  same holds for main-TLB hits whose four requests of each cycle fall on four
  different banks.

Behind ``tpN_req_ready`` a port holds accepted requests in a lookup stage and a
second entry. A request accepted at an edge is in the lookup stage after it,
unless the lookup stage keeps a hit or misaligned request that did not load on
that edge. The request then waits in the second entry and moves to the lookup
stage on the edge at which that one leaves. The lookup stage passes a miss to
the port's miss queue of six entries on the next edge, whatever the output
register does. Misses pass from the miss queue to the main TLB in the order of
acceptance, at the earliest at E2, and later while their bank takes a miss of
another port (each bank serves the ports in turn), cannot take one, or is held
by an invalidation. When a miss passes is not visible at the ports. Main-TLB
results, walk results and ABORTED responses reach the port over the shared
return path and wait in its response queue, which holds two. They load the
output register only at an edge at which the register is empty or being emptied
and the lookup stage holds no hit or misaligned request.

``tpN_req_ready`` is a registered output. Once the core is out of reset and the
sweep after it has ended, it is 1 after an edge unless one of these holds, and
then it is 0:

* The edge leaves six requests in the port that have neither loaded the output
  register nor passed to the main TLB (in the lookup stage, the second entry
  and the miss queue). No request is accepted beyond these six.
* The port's return hold is set after the edge. It is set by an edge before
  which responses waited in the response queue and at which none of them
  loaded the output register, and it stays set after every later edge until
  one after which the response queue is empty.
* On the edge the output register held a response that was not taken
  (``tpN_rsp_valid`` 1 and ``tpN_rsp_ready`` 0), the lookup stage held a
  request, and a request was accepted or waited in the second entry.

A response that waits for ``tpN_rsp_ready`` holds the shared return path, so it
can delay main-TLB hits and walk results of every port until it is taken. The
traversal unit must therefore never make ``tpN_rsp_ready`` wait for
``tpN_req_ready``. While a response in the output register is not taken, a
waiting response in the response queue, or a hit or misaligned request in the
lookup stage with a request behind it, keeps ``tpN_req_ready`` at 0, so a unit
that waited would stop its port for good and, through the return path, the
walks and main-TLB hits of the other ports.

Addresses and page tables
-------------------------

The virtual address is 48 bits and the physical address 40. A node is 64 bytes,
so the block translates ``VA[47:6]`` and passes ``VA[11:6]`` (or more, for a large
page) through unchanged. The page number is ``VPN = VA[47:12]``.

Each of the 16 contexts has its own table base, the physical page number
``PA[39:12]`` of a level-0 table. Tables have 512 descriptors of 8 bytes. The walk
indexes level 0 with ``VA[47:39]``, level 1 with ``VA[38:30]``, level 2 with
``VA[29:21]`` and level 3 with ``VA[20:12]``. A descriptor's address is the
table's base ``PA[39:12]`` followed by the 9-bit index and three zero bits.

.. list-table:: Descriptor bits
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - 0
     - P
     - present
   * - 1
     - T
     - 1: points to a next-level table; 0: leaf (maps a page)
   * - 2
     - R
     - readable (leaf only)
   * - 3
     - X
     - executable, stored with the entry and not used for node fetches
   * - 39:12
     - OA
     - next table's ``PA[39:12]``, or the page's ``PA[39:12]`` (for a 2 MiB page
       bits 20:12 are ignored, for a 1 GiB page bits 29:12)
   * - others
     -
     - ignored

A leaf at level 1 maps 1 GiB, at level 2 2 MiB, at level 3 4 KiB. The walk ends
with a fault, and the request is parked, in these cases:

.. list-table:: Fault causes
   :header-rows: 1

   * - Code
     - Cause
     - Condition
   * - 0
     - NOT_PRESENT
     - P is 0 at any level
   * - 1
     - NOT_READABLE
     - a leaf with R 0
   * - 2
     - TABLE_AT_L3
     - T is 1 at level 3
   * - 3
     - LEAF_AT_L0
     - T is 0 at level 0

A leaf at level 0 is LEAF_AT_L0 whatever its R.

Reads to L2 (AXI4)
------------------

The block is an AXI4 read master with one outstanding read for each walker and at
most eight in all. Each read is one 8-byte beat of one descriptor. The block has
eight walkers, so up to eight walks are in flight at once, and a miss that needs
a walk waits while all eight are busy.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - address handshake
   * - ``axi_arid[2:0]``
     - out
     - walker number
   * - ``axi_araddr[39:0]``
     - out
     - descriptor address, 8-byte aligned
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - data handshake; ``axi_rready`` is 1 whenever the core is out of reset
   * - ``axi_rid[2:0]``
     - in
     - walker number
   * - ``axi_rdata[63:0]``
     - in
     - descriptor
   * - ``axi_rresp[1:0]``
     - in
     - OKAY (0) or EXOKAY (1) give the descriptor; SLVERR (2) or DECERR (3)
       end the walk with BUS_ERROR

The signals that AXI4 has and the block does not drive are tied by the
integration: ARLEN 0, ARSIZE 3 (8 bytes), ARBURST INCR, ARCACHE 0, ARPROT 0,
ARLOCK 0, ARQOS 0; RLAST is not read. Read data may return in any order between
IDs. A walk that ends with BUS_ERROR fills nothing and parks nothing: each of its
requests is answered with BUS_ERROR. A walk writes its table descriptors into the
walk cache only after its last read. A walk that ends with a leaf or a fault
writes the level-1 and level-2 table descriptors it has read, unless an
invalidation started while it was in flight, and has written them by the time it
answers or parks its first request. A walk that ends with BUS_ERROR writes none.
A walk that starts after an earlier walk has answered or parked a request
therefore finds the descriptors that the earlier walk wrote, unless a later
write to the same set or an invalidation has removed them.

Fault record
------------

A walk that ends in a fault parks each of its requests in the replay queue and
then sends one 64-bit record over ``flt_valid``, ``flt_ready`` and
``flt_data[63:0]``. Every parked request is therefore covered by a record sent
after it was parked. A request that later misses on a page that is still not
resident walks again and sends another record, so software can receive several
records for one page. A miss never joins a walk that had faulted when it met
the walk.

.. list-table:: Fault record
   :header-rows: 1

   * - Bits
     - Field
   * - 35:0
     - VPN of the request that started the walk (``VA[47:12]``)
   * - 39:36
     - context
   * - 41:40
     - cause (table above)
   * - 43:42
     - level at which the walk stopped (0 to 3)
   * - 45:44
     - port of the request that started the walk
   * - 63:46
     - 0

While ``flt_ready`` is 0, two records wait in the fault channel and later ones
inside their walkers, which stay busy.

Replay queue
~~~~~~~~~~~~

The queue holds 64 parked requests (port, context, ray ID and ``VA[47:6]``).
Each request of a faulted walk is parked in a free slot. The walk unit reserves
a slot for every request that is walking, waiting to join a walk, waiting to
park or resumed, so a faulted walk always finds its slots. A miss reserves its
slot when it leaves the head of the walkers' queue, whether it joins a walk,
waits to join one or starts one. The reservation ends when the request is
answered, or becomes the parked request's slot. While every slot is parked or
reserved, the miss at the head of the walkers' queue waits, holding no
translation, until a walk answers a request (resumed requests included) or an
abort frees slots. A resumed request keeps the slot it leaves. It does not pass
through the walkers' queue and enters the walkers ahead of the miss at its head,
though after a miss that waits to join a full walker, so a resume or abort
always finishes.

``RESUME(ctx, VPN)`` removes every parked request with that context and VPN and
hands each to the walkers, where it walks again. ``ABORT(ctx, VPN)`` removes them
and answers each with status ABORTED. Both read every slot, so they take about
70 cycles of ``clk`` when nothing holds them up. A RESUME waits until the
walkers take each resumed request, and a resumed request that meets a full
walker of its page waits for room there, which comes only as that walk answers
or parks its requests. An ABORT waits until the return path takes each ABORTED
response. A response that waits for ``tpN_rsp_ready`` can therefore delay the
completion of a RESUME or ABORT (BUSY stays 1), as it delays every walk. A
request that is parked after such a command
has passed its slot (for example the result of a walk of the same page that was
in flight when software made the page resident) stays parked and is announced by
its own fault record, so software sees the page again.

A resumed request joins a walk of its page that has not yet read the descriptor
that ends it, waiting for room if that walker is full, and otherwise starts a
walk. Resumed requests and new misses to the same page may walk at the same
time; the order in which they are answered is free.

Release 1.1 adds ``ABORT_CTX(ctx)``, which removes every parked request of that
context, whatever its VPN, and answers each with status ABORTED on its own port,
exactly as ``ABORT`` does. Requests of other contexts stay parked. It reads every
slot once, as ``ABORT`` does, and stalls in the same way while a port's response
path is full. A request of the context that is parked after the scan has passed
its slot stays parked and is announced by its own fault record. This includes a
miss of the context that waited for a replay slot and starts its walk because the
scan freed one, so on a full queue at least one such record must be expected.
FAULT_STATUS counts parked requests as before, so its count falls by the number
of requests aborted. In release 1.0 operation 6 is accepted and does nothing.

Context teardown
~~~~~~~~~~~~~~~~

From release 1.1 software tears a context down in this order:

1. Stop the traversal of the context, so that no new request of it is offered.
2. Write ABORT_CTX for the context.
3. Write ABORT_CTX again for every fault record of the context that arrives
   after step 2 started.
4. Wait until the traversal unit has received a response for every request of
   the context.
5. Write INV_CTX for the context, and reuse the context number only once it has
   finished.

A request left parked by step 2 would otherwise stay parked until the context
number is reused, and be resumed under the next owner with that owner's
translation. INV_CTX must come after the last response, not before ABORT_CTX:
a miss of the context that waits for a walker or a replay slot holds no
translation and is not waited for by an invalidation, so it can walk after an
early INV_CTX has finished and fill the micro-TLB and main TLB with the old
owner's translation, which the next owner would then hit.

Main TLB and micro-TLBs
-----------------------

Each port's micro-TLB is fully associative and holds 14 entries. A fill of a
page that the micro-TLB already holds replaces that entry, so the 14 entries
always hold 14 different pages, and a request whose page is held is answered
with latency 1. A fill of another page takes a free entry while there is one,
so a port that touches at most 14 pages after an invalidation keeps them all. A request
that misses its port's micro-TLB goes to main-TLB bank ``VPN[1:0]``,
set ``VPN[8:2]``. A main-TLB hit answers the request and fills the port's
micro-TLB.

A main-TLB miss goes to the walkers' queue, which holds the miss at its head and
eight behind it in the order in which the banks pass them on. A miss that finds
the queue full waits in its bank. A miss meets a walk of the same context and
VPN if, at some time while the miss is in the walkers' queue, that walk has not
yet read the descriptor that ends it. Misses leave the head of the queue one at
a time. A miss at the head first reserves a replay slot (see Replay queue).
While none is left it waits there, holding up the misses behind it, and takes
part in no walk. With its slot it joins a walk that it has met, provided that
walk has not yet answered or parked all its requests, and is answered by it.
Otherwise it starts a walk of its own. Which of two such walks of its page it
joins is free. A walker holds eight requests. A miss that would join a walk
whose walker is full waits at the head until that walker has room, and then
joins, and the walk neither ends nor sends its fault record before that. After a
walk has read its last descriptor it therefore takes only misses that were then
in the walkers' queue, at most nine, and a miss that enters the queue later
walks again. A miss that meets no other request on its way enters the walkers'
queue at the fifth rising edge of ``clk`` after the edge that accepts it. A walk
has read its last descriptor at the first rising edge of ``clk`` after the data
handshake that returns that descriptor, and a miss that enters the walkers'
queue at that edge or earlier meets it. A successful walk that read all four
descriptors fills the main TLB in time for a request of its page accepted at
the third edge after that data handshake or later, when the walk meets no other
walk or lookup. A miss whose main-TLB lookup follows the acknowledge of an
invalidation never joins a walk that read its last descriptor before that
acknowledge.

A successful walk fills the main TLB at the 4 KiB index that missed, with the
page's size, and the micro-TLB of each port whose request it answers. Copies of
one large page can therefore stand in several sets and several micro-TLBs.

Which entry a fill replaces is free. A fill never removes an entry of another
set. The translation returned is always that of a current entry or of a walk;
hit or miss is not visible at the ports except in latency.

The walk cache holds level-1 and level-2 table descriptors, tagged by context
and by ``VA[47:30]`` or ``VA[47:21]``, one macro for each level, so that a walk which hits a level-2 table
descriptor reads only the level-3 descriptor.

Invalidation
~~~~~~~~~~~~

An invalidation removes every matching entry from the four micro-TLBs, the four
banks and the walk cache:

.. list-table::
   :header-rows: 1

   * - Command
     - Removes
   * - INV_ALL
     - every entry
   * - INV_CTX(ctx)
     - every entry of that context
   * - INV_PAGE(ctx, VPN)
     - every TLB entry of that context whose page contains VPN, under the entry's
       own size, and every walk-cache entry of that context on the path of VPN

Entries that do not match stay, in the micro-TLBs as well as in the main TLB.

When the command starts, main-TLB lookups and walk starts are held. Lookups
that have read their bank, and walks that have started, finish and answer their
requests but fill nothing, and misses that have met such a walk still join it.
The sweep starts once no such lookup is left and every walk has answered all
its requests or has faulted, so a miss that waits to join a full walker is
waited for with that walker unless its walk has faulted. Walks that have faulted
and park their requests or wait for the fault channel, misses that wait in a
bank or in the walkers' queue for a replay slot or a free walker, and lookups
held before reading their bank hold no translation and are not waited for. The sweep takes at most 768 cycles of ``clk`` (384 for INV_ALL). It
writes the matching entries of every set of each bank (128) and of the walk
cache (256) invalid. The held lookups and walks then go on and the command is
acknowledged. Every response whose walk or lookup started after the acknowledge
uses only entries and descriptors from after the invalidation.

Micro-TLB hits are not held: a micro-TLB is cleared on the first cycle of the
command, and nothing refills it from work that started before.

Pass-through bus
----------------

``nd_out[543:0]`` equals ``nd_in[543:0]`` two rising edges of ``clk`` earlier.
The two stages have no reset and no enable.

AHB-Lite registers
------------------

The slave answers 32-bit transfers; ``ahb_hsize`` is not checked and every
transfer reads or writes the whole word. ``ahb_haddr[1:0]`` are ignored. Reads of
unmapped addresses return 0 and writes to them are ignored, both with OKAY. A
write that is refused gets the two-cycle ERROR response.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - 0x000 + 4n (n 0 to 15)
     - TBASE n
     - RW
     - [27:0] table base ``PA[39:12]`` of context n
   * - 0x040
     - CMD_VPN_LO
     - RW
     - [31:0] ``VPN[31:0]`` for the next command
   * - 0x044
     - CMD_VPN_HI
     - RW
     - [3:0] ``VPN[35:32]``
   * - 0x048
     - CMD
     - W
     - [2:0] operation, [11:8] context; writing starts the command
   * - 0x04C
     - STATUS
     - R
     - [0] BUSY, [1] CORE_RESET, [2] CMD_LOST (write 1 to clear)
   * - 0x050
     - FAULT_STATUS
     - R
     - [6:0] parked requests (0 to 64), [8] replay queue full (64 requests
       parked), [31:16] fault records sent since the core reset, modulo 65536

Bits that the table does not list read 0 and ignore writes. CMD reads 0, and
writes to STATUS bits 0 and 1 and to FAULT_STATUS are ignored.

Operations: 1 INV_ALL, 2 INV_CTX, 3 INV_PAGE, 4 RESUME, 5 ABORT, and from
release 1.1 6 ABORT_CTX, which reads the context and not CMD_VPN. Other codes (0
and 7, and 6 in release 1.0) are accepted and do nothing. BUSY, the ERROR
refusal, CORE_RESET and CMD_LOST behave alike for every operation. A write to
TBASE n is also carried to the core as a command and makes the block busy.

A write to TBASE or CMD is refused with ERROR while BUSY is 1 or while
CORE_RESET is 1. BUSY rises in the data phase of an accepted write and falls when
the core has finished the command and the handshake has returned to idle. If
the core domain is reset while a command is pending, the command is lost and
CMD_LOST is set. CORE_RESET is 1 while the core domain is in reset as seen from
``hclk``; FAULT_STATUS then reads 0. FAULT_STATUS follows the core with a delay.
A fault record is counted in FAULT_STATUS no sooner than at the third rising
edge of ``hclk`` after the rising edge of ``clk`` that follows its transfer: a
read whose address phase ends at an earlier edge of ``hclk`` returns the count
without it, and a read whose address phase ends 10 cycles of ``hclk`` and 7 of
``clk`` after the transfer, or later, returns the count with it.

Scan
----

In shift (``scan_en`` 1) every register is clocked by the scan clock of its
shift-clock group, the SRAM chip enables are held off, and each of the 24 chains
shifts from ``scan_in[i]`` to ``scan_out[i]``. A chain of odd length delivers its
data inverted, because the kit's scan flops have only an inverted output. The chain order and the group of
each register are given by the scan group map of the layout.
