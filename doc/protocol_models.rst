Protocol models
===============

The fault, replay and invalidation ordering of Sandpiper-TLB is checked by two
Murphi models in ``model/``. They are explicit-state models at the smallest size
where requests collide, and ``make model`` generates, compiles and runs them
with Rumur. Each model holds the rules of the interface specification (sections
Fault record, Replay queue, Invalidation, and Clocks and resets) and the unit
sequence that implements them, and the message model also holds the section
Context teardown. The rules that the models made necessary are listed under
Rules settled by the models below, and the specification and the RTL must hold
them.

Message model
-------------

``model/messages.m`` holds the messages between one traversal port, the main
TLB, the walkers, the replay queue, the fault-record channel, the command
crossing and software. Each request is a token whose state names the unit that
owns it, so a message reaching a unit in a state that does not expect it stops
the run with an error.

.. list-table::
   :header-rows: 1

   * - Item
     - Size in the model
   * - Requests
     - 2, each accepted once, at any time, to either page
   * - Pages
     - 2 page numbers in two sets, mapped either as two 4 KiB pages or as one
       large page with a copy in each set
   * - Walkers
     - 2 in ``messages`` and ``messages_full_walker_starts``, 1 in the other
       runs
   * - Requests a walker holds
     - 1 (``WALKER_REQUESTS``)
   * - Replay slots
     - 1 (2 in ``messages_two_slots``, ``messages_abort_ctx_two_slots`` and
       ``messages_full_walker_starts``)
   * - Page table changes
     - each page can be made resident once and remapped once in all
   * - Contexts
     - 2 in the teardown runs, each owning the page of its own number, with one
       teardown and one reuse of the number (1 in the other runs)
   * - Commands
     - INV_PAGE, RESUME and ABORT, and INV_CTX and ABORT_CTX in the teardown
       runs, one at a time through the command crossing
   * - Resets
     - one core reset and one fabric reset, each in its own run

Software writes INV_PAGE only after remapping a page, and RESUME or ABORT only
for a page named by a fault record that it has taken, once for each record.
Each command is carried by the request, acknowledge and active levels, each of
which crosses on its own rule, so every order of synchronizer delays is
explored.

A miss that meets a walk of its page before the walk has read its last
descriptor joins it if the walker has room. If the walker is full, the miss
reserves its replay slot, waits in the state JOINING and joins once a request
has left the walker, even if the walk has read its last descriptor by then. A
walker neither ends nor sends its fault record while a request waits to join
it. A resumed request joins a walk of its page in the same way. A miss or
resumed request that meets no such walk starts one.

The model checks these properties:

* Ownership. A request is in exactly one place (port, bank, walk unit, a walk,
  a replay slot, the return path), no slot holds a request twice, and every
  walk result, park, scan and join finds its request or its walk where it
  expects it. At most one walk of a page is reading descriptors.
* Data. After the acknowledge of an invalidation that follows a remap, no
  micro-TLB entry, bank entry, walk result or return that may still fill holds
  the old version, and every hit checks the version it returns. The micro-TLB
  never holds two translations of one page.
* Reservation. The requests that hold a replay slot or may still need one
  (in a walk, waiting to join one, parked, or resumed and waiting for a
  walker) never outnumber the slots.
* Commands. A new command is never written while the core still has the old one
  (sampled request, active or acknowledge). Every command written is either
  executed once or reported by CMD_LOST.
* Progress. From every reachable state a state can be reached in which every
  request is answered (or lost to a core reset) and no command is pending. This
  is Rumur's ``liveness`` property, and it is how deadlock is checked.

Because a core reset can always end the progress property by losing every
request, the progress property is also checked in a run without resets.

Context teardown
~~~~~~~~~~~~~~~~

The teardown runs add the context commands of release 1.1. ABORT_CTX reads the
replay slots as ABORT does and removes every parked request of its context,
whatever the page. INV_CTX runs the invalidation sequence of INV_PAGE on the
page of its context. A fault record names its context through its page. Large
pages are left out, because a large page would span both contexts.

Software tears one context down in this order:

1. It stops the traffic of the context. No request of the context is accepted
   and its page is neither made resident nor remapped. A RESUME or ABORT still
   owed for the context is dropped.
2. It writes ABORT_CTX. A fault record of the context taken before this write
   needs nothing, because the scan will find the request parked. Every record
   of the context taken after the write costs one more ABORT_CTX.
3. Once the traversal unit has taken a response for every request of the
   context and no ABORT_CTX is owed, it writes INV_CTX.
4. When INV_CTX has finished, the number is reused. The next owner maps the
   page to the other version, writes no invalidation of its own and may send
   requests at once.

The first order of the teardown, with INV_CTX before ABORT_CTX, is kept as the
earlier rule ``INV_CTX_BEFORE_ABORT_CTX``. Its counterexample moved INV_CTX to
the end in the interface specification, section Context teardown.

The other context is served as before, and its RESUME and ABORT commands
interleave with the teardown. The properties above are checked unchanged. The
reuse counts as a remap whose invalidation has already been acknowledged, so the
data property finds any micro-TLB entry, bank entry, walk result or fill that
still holds the old owner's translation. A request of the context that stays
parked fails the progress property.

With one slot the runs reach the case of a full replay queue given in the
interface specification, section Replay queue. The slot holds a parked request
of the context and a miss of the context waits for a slot. ABORT_CTX frees the
slot. The miss walks, faults and parks after the scan has passed, so it stays
parked until its own record has been taken and the next ABORT_CTX answers it.
The run ``messages_late_park`` (``FIND_LATE_PARK``) stops at that answer, and
its trace gives the sequence for a directed test.

Pipeline model
--------------

``model/pipeline.m`` is cycle-accurate. One rule is a rising edge of ``clk``,
and its parameters are the inputs of that cycle (``tpN_rsp_ready``, read data
from L2 and ``flt_ready``). Requests offered by the traversal unit, page-table
changes and command writes happen between edges. The model holds one port (the
registered ``req_ready``, the two-entry buffer, the micro-TLB lookup at E1, the
miss queue, the return register at E5 and the output register at E6), one bank
(E2 input register, SRAM read at E3, a hit queue and a walk path after E3), the
walk unit (one walker, a one-entry miss buffer and the register of a resumed
request), one replay slot with its scan register (two in a second run), the
fault-record register and the command sequencer (inv_start, hold, drain, sweep,
scan).

The only stalls and bypasses are those of the specification and the RTL. The
lookup stage never waits for the miss queue. A micro-TLB hit loads the output
register when it is free and otherwise stays in the lookup stage, and a miss
always moves to the miss queue. ``req_ready`` falls after an edge that leaves
as many requests in the lookup stage, the buffer and the miss queue together as
the miss queue has entries, and a miss that finds the miss queue full stops the
run with an error. While the output register is held, ``req_ready`` also falls
when a second request arrives behind the lookup stage. A return that fails to
load drops ``req_ready`` on the next edge, and ready stays low until the return
has loaded. At inv_start the fill flag of every lookup and return in
flight is cleared, and the micro-TLB entry is cleared one edge later. A return
fills the micro-TLB one edge after it lands in the port, and the fill removes
every other entry of the page. Hold stops lookups entering E2 and walks
starting, and the SRAM is not read during the sweep or on a fill edge. A bank
issues a lookup only when both its hit queue and its walk path have room. The
drain waits for ``bank_busy`` and ``walk_busy``, and the sweep takes one set a
cycle. A miss enters a walk only while a replay slot is reserved for it, and a
resumed request starts a walk of its own ahead of the misses. Returns enter the
port with bank hits first, then walk results, then aborted requests.

Three request IDs are reused after their responses, so the traversal unit can
offer a request every cycle. The model checks ownership (each ID outstanding is
in exactly one register, and a response for an ID that is not outstanding is an
error), data as in the message model, progress (every request answered and the
command finished, from every state) and starvation. Response order on a port is
free, so order is checked only as "answered once". Starvation is measured by
counting the micro-TLB hits that take the output register while a return waits.
The plan's latency budget allows two, one on the edge of the collision and one
for the request accepted on that edge before the registered ready falls, so the
count must stay below three.

Rules settled by the models
---------------------------

.. list-table::
   :header-rows: 1

   * - Rule
     - Reason
   * - ``walk_busy`` counts only walks that are reading descriptors or returning
       results. Faulted walks, whether waiting for ``flt_ready`` or for a slot,
       and misses waiting for a walker are not waited for.
     - With a full replay queue the faulted walk waits for a RESUME, which
       cannot be written while the invalidation keeps BUSY at 1.
   * - ``bank_busy`` counts the lookup at E3, unless it is a miss held for
       the walk path, and the hit queue. The input register (E2) and a refused
       miss are not counted.
     - Walk starts are held, so a refused miss cannot leave, and the lookups
       behind it never drain. A lookup in E2 has lost its fill flag at
       inv_start and fills nothing, so it need not be waited for.
   * - A miss starts or joins a walk only while the requests in walks, waiting
       to join one, parked or resumed are fewer than the replay slots. A resumed
       request keeps its reservation, waits in a register of its own and starts
       or joins a walk ahead of the misses.
     - Every faulted request then finds a free slot, so no walk waits for one
       and no invalidation can wait behind such a walk.
   * - A faulted walk parks all its requests before it sends one record.
     - A record sent before parking lets a resume pass before the request is
       parked, and the request is never announced again.
   * - A miss or resumed request joins only a walk that has not yet read
       the descriptor that ends it, or one whose walker it found full before
       then. A resume scan frees the slot when it reads it and then hands
       the request to the walk unit.
     - Without the reservation, a walker waiting for a slot must be able to
       use the slot the scan has just read.
   * - A miss or resumed request that meets a walk of its page whose walker is
       full reserves its replay slot, waits and joins the walk when the walker
       has room. The walker neither ends nor sends its fault record while such
       a request waits.
     - A miss that meets a walk joins it (interface specification, section
       Main TLB and micro-TLBs), so a second walk of the page must not start.
       A walker that ended or sent its record first would leave the waiting
       request without its walk or park it after the record.
   * - The lookup stage never waits for the miss queue, and a miss always
       moves to it. ``req_ready`` falls after an edge that leaves six requests
       in the lookup stage, the buffer and the miss queue together, and while
       the output register is held it also falls when a second request arrives
       behind the lookup stage.
     - A hit then never waits behind a miss, and every miss finds a free entry
       in the miss queue.
   * - A micro-TLB fill removes every entry of the same page.
     - Two misses of one page with a remap between their walks would leave two
       translations of the page in the micro-TLB.
   * - The fill flag is carried from the bank input register (E2) on, and
       inv_start clears it there too, including a lookup that enters E2 on the
       same edge.
     - That lookup reads the SRAM after inv_start and would otherwise fill the
       micro-TLB with an entry written just before the sweep.
   * - When inv_start and a micro-TLB fill meet on one edge, the clear wins.
     - The fill carries a translation from before the invalidation.
   * - Invalidation by page removes a large-page entry in every set whose page
       contains the VPN.
     - Copies of one large page stand in several sets.
   * - The core raises ``cmd_active`` on the edge it samples ``cmd_req`` and
       latches the command data then. The fabric's held command data are not
       reset by ``hresetn``. The fabric leaves reset only when the core's view of
       ``cmd_req`` and the fabric's views of ``cmd_ack`` and ``cmd_active``
       agree with their sources, which the minimum reset length guarantees.
     - A shorter fabric reset lets a new command start while the old one is
       still active in the core.
   * - A fabric reset that withdraws ``cmd_req`` before the core has sampled it
       loses the command without CMD_LOST, so software repeats every RESUME or
       ABORT whose completion it did not see.
     - Otherwise the parked requests of that page are never answered.
   * - A core reset while BUSY is 1 sets CMD_LOST, also for a command that had
       finished but whose acknowledge had not yet crossed.
     - The reset has removed the command's effects in any case.
   * - Software writes ABORT_CTX again for every fault record of the context
       that it takes after its first ABORT_CTX was written.
     - A request of the context that parks after the scan has passed its slot,
       such as a miss that waited for the slot the scan freed, is otherwise
       never answered.
   * - INV_CTX is written after the last ABORT_CTX, once the traversal unit has
       taken a response for every request of the context, and the number is
       reused only after INV_CTX has finished.
     - A miss of the context that waits for a walker or a slot during an
       earlier INV_CTX walks after it and fills the micro-TLB and the main TLB
       with the old owner's translation, which the next owner then hits.

Counterexamples
---------------

Each earlier rule is kept in the models behind a constant, and ``make model``
runs it and requires the failure below, so the counterexample stays
reproducible. Each one is also a directed test of the testbench. Those of
ABORT_CTX are phases of the release 1.1 testbench: the full replay queue with a
waiting miss of the context, which parks late and needs a second ABORT_CTX
(``+test=faults``, with ``SINGLE_ABORT_CTX`` and ``messages_late_park``), and
the teardown in the specification's order while misses of the context wait for
a walker, followed by reuse of the number (``+test=invalidate``, with
``INV_CTX_BEFORE_ABORT_CTX``; a copy of that phase with the earlier order
failed with old addresses after the reuse). The wait for a full walker is the
phase of ``+test=collide`` in which eight or sixteen misses from four ports
meet one walk (``FULL_WALKER_STARTS_WALK``).

.. list-table::
   :header-rows: 1

   * - Earlier rule (constant)
     - Failure found
   * - Invalidation waits for faulted walks (``WAIT_FOR_FAULTED_WALKS``)
     - Deadlock. One request of a non-resident page is parked and fills the
       replay queue, a second faults and waits for a slot, and an INV_PAGE of a
       remapped page then waits for that walker forever.
   * - Record sent before parking (``RECORD_BEFORE_PARKING``)
     - Lost request. The replay queue is full when a walk of page B faults,
       its record goes out first, and RESUME(B) passes while the request still
       waits for a slot. The request is parked later and never announced again.
   * - Invalidation by page probes its own set (``SINGLE_SET_PROBE``)
     - Old translation after the acknowledge, from the copy of a large page in
       the other set.
   * - Fabric reset shorter than its minimum (``SHORT_FABRIC_RESET``)
     - A new command is written while the core is still running the old one.
   * - ``req_ready`` dropped for one cycle while a return waits
       (``ONE_CYCLE_READY_DROP``)
     - Starvation. With a hit offered whenever ``req_ready`` is 1 and
       ``tpN_rsp_ready`` alternating 0 and 1, a walk result waits in the return
       register while every free output-register cycle goes to a hit. The
       pattern repeats with a period of two cycles.
   * - Lookups behind a refused miss counted in ``bank_busy``
       (``WAIT_BEHIND_BLOCKED_MISS``)
     - Deadlock. Three misses to one page are in E2, E3 and E4 when INV_PAGE
       starts. The first fills the miss buffer, the second waits at E4 because
       walks are held, and the drain waits for the third in E3 forever.
   * - Lookups in the bank input register counted in ``bank_busy``
       (``WAIT_FOR_INPUT_REGISTER``)
     - Deadlock. Three misses of one page are in the miss buffer, held at E3
       and in E2 when INV_PAGE starts, and the drain waits for the lookup in E2,
       which cannot move.
   * - A fill keeps the other entries of its page (``FILL_KEEPS_SAME_PAGE``)
     - Two misses of one page with a remap between their walks leave two
       translations of the page in the micro-TLB.
   * - ABORT_CTX written once, later records of the context ignored
       (``SINGLE_ABORT_CTX``)
     - Lost request. A request of the context is still in the bank or in a walk
       when ABORT_CTX scans. It faults and parks after the scan, its record is
       taken, and nothing answers it.
   * - INV_CTX written before ABORT_CTX and not after the last response
       (``INV_CTX_BEFORE_ABORT_CTX``)
     - Old translation after reuse. A miss of the context waits for the held
       walk start during INV_CTX, walks when the sweep ends and fills the
       micro-TLB. The entry is still there when the number is reused.
   * - A miss that finds the walker of its page full starts another walk
       (``FULL_WALKER_STARTS_WALK``)
     - Two walks of one page. Two misses of one page reach the walkers
       together. The first starts a walk that fills its walker, and the second
       starts a second walk of the page on the other walker while the first
       still reads.

Without the fill-flag rule at E2, the ``WAIT_BEHIND_BLOCKED_MISS`` run also
found that a lookup in E2 at inv_start filled the micro-TLB with the old
translation after the acknowledge. With the current rules, a waiting return is
overtaken by at most two hits, and the limit of three is never reached.

The slot reservation alone prevents the deadlock of ``WAIT_FOR_FAULTED_WALKS``:
with that rule and the reservation, the run finds no error (289,330 states).
Its run therefore also turns the reservation off (``UNRESERVED_SLOTS``), so that
the counterexample stays reproducible.

Runs
----

The models run with two threads. The rows below come from run model_r4, one
run of ``make model`` on the release 1.2 models. Times are the checker's own,
without generation and compilation. A run that stops at a counterexample
reports the states it had explored by then, which varies with thread
scheduling.

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - States
     - Time (s)
     - Result
   * - ``messages``
     - 2 walkers, 1 slot, no reset
     - 1,375,090
     - 48
     - no error
   * - ``messages_two_slots``
     - 1 walker, 2 slots, no reset
     - 5,014,596
     - 123
     - no error
   * - ``messages_core_reset``
     - 1 walker, core reset
     - 946,122
     - 24
     - no error
   * - ``messages_fabric_reset``
     - 1 walker, fabric reset
     - 2,448,518
     - 69
     - no error
   * - ``messages_abort_ctx``
     - 1 walker, 1 slot, teardown and reuse, no reset
     - 2,365,589
     - 57
     - no error
   * - ``messages_abort_ctx_two_slots``
     - 1 walker, 2 slots, teardown and reuse, no remap, no reset
     - 4,585,643
     - 120
     - no error
   * - ``messages_late_park``
     - as ``messages_abort_ctx``, stops at the late park
     - 700,991
     - 9
     - late park answered by a repeated ABORT_CTX, as required
   * - ``messages_wait_faulted``
     - 1 walker, earlier drain rule, no reservation
     - 396,756
     - 10
     - progress violated, as required
   * - ``messages_record_first``
     - 1 walker, record before parking
     - 383,684
     - 14
     - progress violated, as required
   * - ``messages_single_probe``
     - 1 walker, one-set probe
     - 19,874
     - 0
     - data invariant failed, as required
   * - ``messages_fill_keeps``
     - 1 walker, fill keeps the page's other entries
     - 29,470
     - 0
     - micro-TLB invariant failed, as required
   * - ``messages_single_abort_ctx``
     - 1 walker, ABORT_CTX written once
     - 2,237,247
     - 62
     - progress violated, as required
   * - ``messages_inv_ctx_first``
     - 1 walker, INV_CTX before ABORT_CTX
     - 782,545
     - 10
     - data invariant failed after reuse, as required
   * - ``messages_full_walker_starts``
     - 2 walkers, 2 slots, full walker's page starts a walk, no remap, no reset
     - 68
     - 0
     - walk invariant failed, as required
   * - ``messages_short_reset``
     - 1 walker, short fabric reset
     - 1,144
     - 0
     - command overlap, as required
   * - ``pipeline``
     - current rules, 3 IDs, 1 slot
     - 901,350
     - 23
     - no error
   * - ``pipeline_two_slots``
     - current rules, 2 IDs, 2 slots
     - 3,370,224
     - 87
     - no error
   * - ``pipeline_ready_drop``
     - one-cycle ``req_ready`` drop
     - 26,253
     - 0
     - starvation bound failed, as required
   * - ``pipeline_blocked_miss``
     - refused miss counted as busy
     - 880,830
     - 26
     - progress violated, as required
   * - ``pipeline_input_register``
     - input register counted as busy
     - 893,646
     - 25
     - progress violated, as required

``make model`` takes about 14 minutes with generation and compilation. Each
run fails if one of its settings does not change the model file. Two walkers
with two slots did not finish, and the run passed 14 million states in 300 s.
Two teardown runs were left out for the same reason, each while another run
ran beside it. With two walkers and one slot the run found no error but took
371 s for 10,953,179 states, and with one walker, two slots and a remap it
passed 23 million states in 400 s and was stopped.

What the models leave out
-------------------------

Both models hold one traversal port. The pipeline model holds one context and
the INV_PAGE command only, and the message model adds a second context, INV_CTX
and ABORT_CTX in its teardown runs. INV_ALL removes a superset of the entries of
INV_PAGE through the same sequence and is not run separately. The walk cache is
left out, and table descriptors are fixed, so a remap changes only a leaf.
Misaligned requests, BUS_ERROR walks, TBASE writes, the status crossing
(FAULT_STATUS), replacement within a set and the reset sweep after a core reset
are not modelled.

The message model takes every miss that waits for a walker without limit, so
back-pressure from a full miss table is checked only in the pipeline model. It
does not model the reset lengths as times. A reset is released only when the
crossings it must clear have settled, which is what the minimum lengths in the
Clocks and resets section guarantee. The run with two walkers under the
current rules has no reset and one slot, so two walks overlap only at a
hand-over, and the reset runs have one walker. With one slot the reservation
admits no join, so joins are checked only in the runs with two slots. A walker
holds four requests in the RTL and one in the runs, so a walker holding two
requests at once and a join without a wait are not explored.

In the teardown runs each context owns one page, so ABORT_CTX removes exactly
the requests that an ABORT of that page would, and its match on the context
alone across several VPNs is not exercised. The runs have one walker, no resets
and no large pages, and the run with two slots has no remap. One context is torn
down and reused once in a run. Software never reuses the number before the last
response, so a request of the old owner resumed by the next owner cannot occur
in the model. Other ways of meeting the INV_CTX rule, such as an INV_CTX written
by the next owner after its TBASE write, are not modelled. The stall of a scan
on a full response path and the FAULT_STATUS count are left out, and the
pipeline model has no context commands, so the order within a cycle of a park
and the scan's read of the same slot is not checked.

The pipeline model has no resets and no command crossing (a command written is
seen on the next edge), one walker, one bank with a set for each page, no large
pages and three request IDs (two with two slots). The RTL's six-entry miss
queue is three entries deep, its other two-entry queues are one entry deep, and
the bank's walk queue, the walk unit's eight-entry miss queue and its dispatch
register are one miss buffer. The walker takes every miss of its page while it
reads, and a resumed request waits for the walker to be free, so the wait to
join a full walker is checked only in the message model. The sequencer's
settling cycles, the sweep's cycles beyond one a set, the registered
``walk_busy`` and the second fault-record register are left out. Returns enter
the port in a fixed priority rather than round-robin, which is safe here
because one port has at most three requests outstanding. The starvation check
is bounded by the model's size. A return that waits while the output register
is taken by three hits fails the run.
