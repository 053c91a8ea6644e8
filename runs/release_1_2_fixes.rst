Release 1.2: four faults of release 1.1
=======================================

Release 1.1 broke the specification in four ways. Each was mended in the RTL
patch ``eco/release_1_2/rtl.patch`` and tested by phases that the bench patch
``eco/release_1_2/bench.patch`` adds to the patched copy's bench, written from
the interface by an engineer who did not write the RTL change. The 1.0 RTL and
bench are unchanged.

Faults and tests
----------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Test
   * - Micro-TLB hits and misaligned requests waited behind misses of their
       port, up to 2,295 cycles with three misses waiting for busy walkers
     - the lookup stage moved only when both the output register and the
       two-entry miss queue could take its request, and a miss that could not
       enter the miss queue held the stage
     - ``+test=utlb_hit_latency``: a per-port monitor of the latency-1 rule in
       every phase, and phases with three and four misses of port 0 waiting for
       walkers busy with 300-cycle reads, the same during an INV_CTX of another
       context, and with 64 requests parked
   * - A hit behind a miss took latency 2 when the output register was
       emptied
     - a miss in the lookup stage waited for the output register
     - ``+test=utlb_hit_latency``: port 0 alone, random ``tp0_rsp_ready``, one
       request in ten missing
   * - A walk that ended with BUS_ERROR had already filled the walk cache
     - each level-1 and level-2 table descriptor went to the walk cache before
       the next read
     - ``+test=faults``: twelve rounds with SLVERR or DECERR below a level-1
       or level-2 table descriptor, the descriptor then mended without an
       invalidation
   * - Misses to a page being walked started more walks once the walker held
       four requests
     - the walk unit left full walkers out of the merge
     - ``+test=collide``: twelve rounds of 8 or 16 misses from four ports that
       meet a walk at level 0, 1 or 2, six of them on a non-resident page

The RTL now loads a hit or misaligned request into the output register when
the register is free or being emptied, moves a miss to a six-entry miss queue
on the next edge whatever the output register does, and lowers
``tpN_req_ready`` after an edge that leaves six requests in the port. The
walker keeps its table descriptors and writes them into the walk cache after
its last read, unless the walk ends with BUS_ERROR. A miss that meets a full
walker of its page waits for room and joins, even after the walk's last read,
and so do the misses queued behind it; walkers hold eight requests.

Runs of the twelve-run list (Verilator, as the sign-off builds the bench):

.. list-table:: Bench runs (run bench_1_2)
   :header-rows: 1

   * - RTL
     - Bench
     - Result
   * - release 1.1
     - release 1.2
     - ``utlb_hit_latency`` fails with 14 errors, ``faults`` with 24 (the run
       stops at the bench's limit of 20 and the rounds after it are not
       reached), ``collide`` with 9; the other nine runs pass
   * - release 1.2
     - release 1.2
     - all twelve pass

First errors on release 1.1:

.. code-block:: text

   cycle 9893: port 0 ray 027a accepted at edge 9892: no hit or misaligned request of its port was waiting and the output register was free or being emptied at edge 9893, but the request was not loaded (a miss was accepted before it)
   cycle 16819: hits behind 4 misses of port 0, walkers busy: port 0 accepted 0 of 24 micro-TLB hits in the 24 cycles after its last miss, with no response of its own waiting for the output register
   cycle 125407: araddr 078820b008 is on the walk of no outstanding request
   cycle 11210: round 0, 8 misses offered 8 cycles after the level 0 read of a page began: descriptor reads of the page's walk 3 at level 0, 3 at level 1, 3 at level 2, 3 at level 3, expected one of each for all the misses

The collide phase counts a miss as met when it was accepted at least ten edges
before the address handshake of the walk's last read, and of those only the
first eight, since a miss that finds the walkers' queue full meets a walk only
when it enters. With sixteen misses, release 1.2 walks the page twice: the
misses still held in the banks when the walk ends walk again, which the
specification allows.

The pipeline and message models follow the change (run model_r4,
``doc/protocol_models.rst``).

Cost
----

The port gains 255 flops (a six-entry miss queue in place of two entries), the
walkers 58 each for the table descriptors and the walk unit 58 for the join
wait. With four requests a walker, a miss that waits for a full walker holds
up the walkers' queue, and the bench's workload run (all four ports busy, the
walkers busy) slowed. The walker size was chosen from the workload's own
figure (``workload_end_ns`` less ``workload_start_ns``), with the release 1.1
bench:

.. list-table:: Workload window (run walker_slots)
   :header-rows: 1

   * - RTL
     - Window (ns)
     - Against release 1.1
   * - release 1.1
     - 4,471
     -
   * - port change alone
     - 4,191
     - −6.3%
   * - walker changes alone, four requests a walker
     - 4,471
     - 0
   * - both, four requests a walker
     - 5,102
     - +14.1%
   * - both, eight requests a walker (release 1.2)
     - 4,700
     - +5.1%
   * - both, sixteen requests a walker
     - 4,420
     - −1.1%

Eight requests a walker add 800 flops; sixteen would add 2,400 more. The
release 1.2 RTL adds 2,342 registers to release 1.0's synthesis in all (16,542
against 14,200). The remaining 5% comes from misses that wait for a full walker
and from the walk cache, which now takes a walk's table descriptors only when
the walk ends: concurrent walks in one region read their upper levels
themselves (1,324 reads in the workload against 1,192).

Mutants
-------

The sign-off's mutation check on release 1.2 at commit 732651c (in ``make
ci``, run ci_1_2) passed with three control survivors. Survivors 97 and 107
are release 1.0's 96 and 106, which are equivalent at the ports
(``runs/mutant_tests.rst``). Survivor 99 was new: the walk unit's count of
misses that may still join a closed walk decremented on the inverted
condition, so a closed walk took later misses of its page once another miss
had passed. No phase sent a miss that reaches the walkers just after a walk
has read its last descriptor.

``+test=collide`` now has 64 more rounds: one late miss at each edge from 9
before to 6 after the data handshake of the walk's last descriptor, on a
resident and a non-resident page, each with and without a companion miss of
another page one edge earlier, and each judged by the interface's timing (a
miss enters the walkers' queue at the fifth edge after acceptance, and a walk
has read its last descriptor at the edge after that handshake). Release 1.2
passes all twelve runs; with the mutant the collide run fails at the companion
rounds of offsets −3 to 0 (8 errors, first at cycle 27506: "the miss accepted
-3 edges from the data handshake of the last descriptor walks again, but 1
leaf reads and 0 fault records, expected 2 and 0"). A lone late miss does not
catch the mutant, because its count leaves zero only after a miss has passed.
The mutation check of the whole sign-off is in ``runs/signoff_release_1_2.rst``.
