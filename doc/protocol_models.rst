Protocol models
===============

The fault, replay and invalidation ordering of Sandpiper-TLB is checked by two
Murphi models in ``model/``. They are explicit-state models at the smallest size
where requests collide, and ``make model`` generates, compiles and runs them
with Rumur. Each model holds the rules of the interface specification (sections
Fault record, Replay queue, Invalidation, and Clocks and resets) and the unit
sequence that implements them. The rules that the models made necessary are
listed under Rules settled by the models below, and the specification and the
RTL must hold them.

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
     - 2 (1 in the runs with resets)
   * - Replay slots
     - 1
   * - Page table changes
     - each page can be made resident once and remapped once in all
   * - Commands
     - INV_PAGE, RESUME and ABORT, one at a time through the command crossing
   * - Resets
     - one core reset and one fabric reset, each in its own run

Software writes INV_PAGE only after remapping a page, and RESUME or ABORT only
for a page named by a fault record that it has taken, once for each record.
Each command is carried by the request, acknowledge and active levels, each of
which crosses on its own rule, so every order of synchronizer delays is
explored.

The model checks these properties:

* Ownership. A request is in exactly one place (port, bank, walk unit, a walk,
  a replay slot, the return path), no slot holds a request twice, and every
  walk result, park and scan finds its request where it expects it.
* Data. After the acknowledge of an invalidation that follows a remap, no
  micro-TLB entry, bank entry, walk result or return that may still fill holds
  the old version, and every hit checks the version it returns.
* Commands. A new command is never written while the core still has the old one
  (sampled request, active or acknowledge). Every command written is either
  executed once or reported by CMD_LOST.
* Progress. From every reachable state a state can be reached in which every
  request is answered (or lost to a core reset) and no command is pending. This
  is Rumur's ``liveness`` property, and it is how deadlock is checked.

Because a core reset can always end the progress property by losing every
request, the progress property is also checked in a run without resets.

Pipeline model
--------------

``model/pipeline.m`` is cycle-accurate. One rule is a rising edge of ``clk``,
and its parameters are the inputs of that cycle (``tpN_rsp_ready``, read data
from L2 and ``flt_ready``). Requests offered by the traversal unit, page-table
changes and command writes happen between edges. The model holds one port (the
registered ``req_ready``, the two-entry buffer, the micro-TLB lookup at E1, the
miss queue, the return register at E5 and the output register at E6), one bank
(E2 input register, SRAM read at E3, result at E4), the walk unit (one walker and
a one-entry miss buffer), one replay slot with its scan register, the
fault-record register and the command sequencer (inv_start, hold, drain, sweep,
scan).

The only stalls and bypasses are those of the specification and the unit
sequence. A micro-TLB hit wins the output register. A waiting return holds
``req_ready`` low until the accepted requests have left the lookup stage and the
return has loaded. At inv_start the micro-TLB entry is cleared and the fill flag
of every lookup and return in flight is cleared. Hold stops lookups entering E2
and walks starting. The drain waits for ``bank_busy`` and ``walk_busy``, and the
sweep takes one set a cycle. Returns enter the port with bank hits first, then
walk results, then aborted requests.

Three request IDs are reused after their responses, so the traversal unit can
offer a request every cycle. The model checks ownership (each ID outstanding is
in exactly one register, and a response for an ID that is not outstanding is an
error), data as in the message model, progress (every request answered and the
command finished, from every state) and starvation. Response order on a port is
free, so order is checked only as "answered once". Starvation is measured by
counting the micro-TLB hits that take the output register while a return waits,
and the count must stay below two.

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
   * - ``bank_busy`` is 0 while the bank output holds a miss that the walk
       unit refuses, even with lookups behind it.
     - Walk starts are held, so the miss cannot leave and the lookups behind it
       never drain. Their fill flags are already cleared.
   * - A faulted walk parks its requests before it sends a record, and sends a
       record after each run of parks, once it has no request left or finds no
       free slot.
     - A record sent before parking lets a resume pass before the request is
       parked, and the request is never announced again. A record sent only
       after the last park never comes when the walk's requests do not fit.
   * - A miss joins only a walk that has not yet read its leaf. A resume scan
       frees the slot when it reads it and then hands the request to the walk
       unit.
     - A walker waiting for a slot must be able to use the slot the scan has
       just read.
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

Counterexamples
---------------

Each earlier rule is kept in the models behind a constant, and ``make model``
runs it and requires the failure below, so the counterexample stays
reproducible. Each one is also a directed test of the testbench.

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

Without the second rule of the table, the same run also found that a lookup in
E2 at inv_start filled the micro-TLB with the old translation after the
acknowledge. With the current rules, a waiting return is overtaken by at most
one hit, and the limit of two is never reached.

Runs
----

The models run with two threads. Times are the checker's own, without
generation and compilation. A run that stops at a counterexample reports the
states it had explored by then, which varies with thread scheduling.

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - States
     - Time (s)
     - Result
   * - ``messages``
     - 2 walkers, no reset
     - 1,410,681
     - 45
     - no error
   * - ``messages_core_reset``
     - 1 walker, core reset
     - 806,941
     - 19
     - no error
   * - ``messages_fabric_reset``
     - 1 walker, fabric reset
     - 2,128,521
     - 57
     - no error
   * - ``messages_wait_faulted``
     - 1 walker, earlier drain rule
     - 243,183
     - 5
     - progress violated, as required
   * - ``messages_record_first``
     - 1 walker, record before parking
     - 370,015
     - 15
     - progress violated, as required
   * - ``messages_single_probe``
     - 1 walker, one-set probe
     - 17,847
     - 0
     - data invariant failed, as required
   * - ``messages_short_reset``
     - 1 walker, short fabric reset
     - 484
     - 0
     - command overlap, as required
   * - ``pipeline``
     - current rules
     - 2,126,321
     - 58
     - no error
   * - ``pipeline_ready_drop``
     - one-cycle ``req_ready`` drop
     - 30,036
     - 0
     - starvation bound failed, as required
   * - ``pipeline_blocked_miss``
     - refused miss counted as busy
     - 2,121,413
     - 64
     - progress violated, as required

Together the message runs take about 2.5 minutes and the pipeline runs about
2 minutes, and ``make model`` takes about 6 minutes with generation and
compilation. The configuration with two walkers and both resets was cut down,
because it passed 26 million states without finishing in ten minutes.

What the models leave out
-------------------------

Both models hold one context, one traversal port and the INV_PAGE command only.
INV_ALL and INV_CTX remove a superset of the entries of INV_PAGE through the
same sequence and are not run separately. The walk cache is left out, and table
descriptors are fixed, so a remap changes only a leaf. Misaligned requests,
BUS_ERROR walks, TBASE writes, the status crossing (FAULT_STATUS), replacement
within a set and the reset sweep after a core reset are not modelled.

The message model takes every miss that waits for a walker without limit, so
back-pressure from a full miss table is checked only in the pipeline model. It
does not model the reset lengths as times. A reset is released only when the
crossings it must clear have settled, which is what the minimum lengths in the
Clocks and resets section guarantee. The run with two walkers has no reset, and
the reset runs have one walker.

The pipeline model has no resets and no command crossing (a command written is
seen on the next edge), one walker, one replay slot, one bank with a set for each
page, no large pages and three request IDs. Returns enter the port in a fixed
priority rather than round-robin, which is safe here because one port has at
most three requests outstanding. The starvation check is bounded by the model's
size: a return that waits while the output register is taken by two hits fails
the run.
