Sandpiper-TLB design review
===========================

The plan was reviewed twice against the requirements by working concrete cases
through it, and every finding below (R from the first review, S from the second)
was fixed in *Sandpiper-TLB plan*. A third review (T) covered the power grid,
the stagger, the shift port constraints and the freeze statement after the
layout changes, by arithmetic on the plan and the constraints.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A ready input is registered like data. With ``axi_arready`` at 0, 1, 1
       the block sees the first 1 an edge late and sends the read address
       twice, so walker 3 gets two beats and takes the second as its next
       descriptor. The same happens on ``tpN_rsp_ready``, ``flt_ready`` and
       zero-wait AHB reads.
     - serious
     - Ready inputs drive the load enable of the output register they release
       in the same cycle, and ``ahb_hsel``, ``ahb_htrans`` and ``ahb_hready``
       drive the next ``ahb_hreadyout``. The ready paths have 522, 382 and
       1,175 ps. A two-entry buffer sits behind the registered
       ``tpN_req_ready``.
     - ``+test=random`` with random ready patterns on every channel and a
       scoreboard that fails on a lost or repeated transfer. Port budgets in
       the timing sign-off.
   * - R2
     - A port hits every cycle after one earlier miss. The main-TLB return
       never gets the output register, or a hit takes two cycles, and a walk
       result can starve behind bank returns.
     - serious
     - Hits have priority. Each port has a response queue that back-pressures
       the return path, and ``tpN_req_ready`` is held low while a response
       waits. One collision costs two edges (E8).
     - ``+test=random``, ``+test=utlb_hit_latency``,
       ``+test=mtlb_hit_latency``
   * - R3
     - Page P is invalidated while a lookup of P is past its SRAM read. The
       lookup refills the micro-TLB of port 0 with the old PPN two cycles
       later, and later requests hit the stale entry.
     - serious
     - Every invalidation reaches the micro-TLBs, the banks and the walk cache.
       Lookups and walks in flight answer their requests but fill nothing, and
       the acknowledge waits until they have drained.
     - Pipeline model (``make model``). ``+test=invalidate`` remaps a page
       under traffic and fails on the old PA after the acknowledge.
   * - R4
     - A 2 MiB page touched at 0x4000_0000 and 0x4000_5000 stands in bank 0
       set 0 and bank 1 set 1. An invalidation by page that probes one index
       leaves the other.
     - serious
     - Invalidation by page sweeps every set of every bank and of the walk
       cache under each entry's own size, with lookups held.
     - ``+test=invalidate`` with 2 MiB and 1 GiB pages touched at several
       offsets from several ports
   * - R5
     - A delay cell is about twice as fast at FF as at SS, so groups staggered
       250 ps at SS arrive about 0, 125, 250 and 375 ps apart at FF.
     - serious
     - Each step is a tapped chain selected by the static ``scan_trim[1:0]``
       (3 cells at SS, 6 at FF), held per corner in the shift SDC. Every step
       is 250 ps within 10% at SS and FF.
     - Stagger measurement on the routed layout at SS and FF, failing outside
       225 to 275 ps a step
   * - R6
     - Functional paths between groups are timed for hold in shift. A
       pass-through bit with stages in groups 0 and 3 needs most of its
       functional period as hold delay and cannot close at FF.
     - serious
     - Hold is not checked between group clocks in shift, with a comment on
       each exception, and setup stays timed. No chain crosses groups, and
       every such path ends on a D pin that ``scan_en`` deselects or on a
       disabled SRAM input.
     - Shift-mode timing sign-off at SS and FF. Scan shift simulation through
       every chain.
   * - R7
     - ``tp0_req_ready`` is still 1 on the edge where the synchronous reset
       clears the pipeline, so a request is accepted and lost. After
       ``hresetn`` an AHB write completes OKAY before the registers leave
       reset. The fabric cannot see a core reset.
     - serious
     - Ready and valid registers are cleared one stage early. An early AHB
       address phase is captured and its data phase extended until the logic
       is out of reset. ``rst_n`` is synchronized into ``hclk``, and commands
       written during a core reset get ERROR.
     - ``+test=resets``
   * - R8
     - With six chains a group, a group at 26% gives 477 flops a chain and one
       at 24% gives 440, a ratio of 1.084 against the 5% chain rule.
     - serious
     - Whole clusters move until the largest group is at most 1.04 times the
       smallest, with fabric flops counted in group 0.
     - Floorplan and scan check in CI on the placed design. Group populations
       and chain lengths reported from the final netlist.
   * - R9
     - The outline was sized before ``UTLB_ENTRIES``. 216 x 108 um gives about
       50% rather than 52%, and 16 entries would reach about 56%.
     - moderate
     - ``UTLB_ENTRIES`` is set from the trial synthesis and the outline from a
       synthesis at that value, first estimate 212 x 106 um.
     - Utilization check at the floorplan. Sizing synthesis in the run table.
   * - R10
     - Walk-cache macros at the west and east corners block M4 for about 220
       pass-through bits, and the stage columns cannot stand at the edge there.
     - moderate
     - Macros stay 15 um from the west and east edges. The walk cache and the
       replay queue stand near the middle of the south edge. Bits at a macro's
       height run on M6.
     - Floorplan check in CI (pin sides and layers, keep-outs). Global-route
       congestion map of the bus.
   * - R11
     - A leaf that is not readable, or a table descriptor at level 3, has no
       outcome, and a parked request would fault again forever.
     - moderate
     - Both are faults with their own cause code, parked, and resumed or
       aborted by software.
     - ``+test=faults``
   * - R12
     - Setup was signed off at SS only, while hold and setup are required in
       both modes at both corners.
     - moderate
     - Setup and hold in ``func`` and ``shift`` at SS and FF.
     - Full sign-off of the func and shift variants
   * - S1
     - The main-TLB and walk-cache SRAMs keep their valid entries through a
       core reset. A page remapped while ``rst_n`` is low still returns its
       old PA afterwards.
     - serious
     - After every core reset the banks and the walk cache write every set
       invalid (256 cycles), with ``tpN_req_ready`` held low and no walk
       started.
     - ``+test=resets`` remaps pages across a core reset and accesses them in
       the first cycle that ``tpN_req_ready`` is 1.
   * - S2
     - The replay queue is full. A 65th faulting walk waits for a slot, an
       invalidation waits for that walker, and the resume or abort that would
       free a slot cannot be sent, so the block deadlocks.
     - serious
     - Invalidation does not wait for faulted walks or for misses that wait
       for a walker, because they hold no translation.
     - Message model (``make model``) with a full queue. ``+test=faults`` fills
       the queue and invalidates before resuming.
   * - S3
     - The handshake registers are cleared from the first synchronizer stage.
       When it is metastable they can resolve it differently, so on release
       ``axi_rready`` can rise a cycle before the walkers leave reset.
     - serious
     - Three-flop synchronizers. Handshake registers are cleared from the
       second stage and the rest of the domain from the third.
     - ``+test=resets`` with releases in every cycle of a crossing and from a
       random start state. Clock-domain crossing check at sign-off.
   * - S4
     - ``tpN_rsp_ready`` is 1 on alternate cycles while the port offers hits
       every cycle. With a one-cycle drop of ``tpN_req_ready`` the buffered
       hits refill the buffer and take every free cycle of the output
       register, so a waiting main-TLB response never loads.
     - serious
     - ``tpN_req_ready`` is held low until the buffered requests have drained
       and the waiting response has loaded.
     - ``+test=random`` with ``tpN_rsp_ready`` on alternate cycles and
       continuous hits. ``+test=utlb_hit_rate``.
   * - T1
     - The shift SDC counts each port's window from the mean clock arrival of
       its group, 250 ps a group plus the tree after scan_clk at the pin. A
       group 3 output with 400 ps of tree is then required 1,150 ps later
       than the tester's strobe, and input hold is eased by as much.
     - medium
     - No change at the block. The sign-off counts every port budget from the
       mean clock arrival at the port's registers, and the locked budgets can't
       be moved to the pin. The chip's shift timing uses the block's shift
       Liberty models, which carry the stagger, against the tester's edge.
       Setup slack in shift is over 600 ps at SS.
     - Timing sign-off in shift (sdc, slack). Integration notes, Scan.
   * - T2
     - The plan gave a slow-corner step of three HB4xp67 cells, 264 ps, with
       11 ps left for the tap select, and the freeze fixed the RTL on it.
     - medium
     - The plan described an earlier line. The built line is HB3xp67,
       HB3xp67, HB1xp67 at SS, measured on the routed layout at 240.8 to
       258.3 ps before the freeze; the plan now gives the built cells.
     - ``make clock-checks`` (run route_eco).
   * - T3
     - The bus track budget charged the grid 4% of M4 and 6% of M6, but the
       built grid has no M4 straps outside the macros and takes 19% of M6,
       so M6 in the macro bands is 52% used, and 28% of M5 over each sram.
     - low
     - The plan carries the built grid's costs. The router found room with no
       overflow.
     - Global-route congestion report, router violations (run route_eco).
   * - T4
     - The freeze statement's cells and macros (13,458 um2) give 51.83% of the
       25,964 um2 core, not 52.25%.
     - low
     - The statement names the 108 um2 that the floorplan adds with its tap
       cells and scan flops.
     - Floorplan check, utilization (``make floorplan-check``).

Release 1.1
-----------

The context abort of release 1.1 (ABORT_CTX, operation 6) was reviewed against
the requirements, the plan's release 1.1 section and the 1.0 specification and
RTL, with the same method (E). E5 was found later by the message model.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - ABORT_CTX frees slots that the context's own waiting misses then take.
       The queue is full with 40 requests of context 3 and a miss M of
       context 3 waits for a slot. The scan frees slot 0, M walks, faults and
       parks in a slot the scan has passed, so it stays parked. If the context
       number is reused, a RESUME under the new owner walks M with the new
       owner's tables and answers the old ray with OK.
     - serious
     - The specification states that a request parked after the scan has
       passed its slot stays parked and is announced by its own fault record,
       that on a full queue at least one is expected, and gives the teardown
       sequence with ABORT_CTX repeated for every later record of the context.
     - Bench case of a full queue with a waiting miss of the context, its late
       record and a repeated ABORT_CTX. Message model runs
       ``messages_late_park`` and ``messages_single_abort_ctx``.
   * - E2
     - The ECO's goals, if fixed from the synthesized cones, cannot pass: the
       router also reroutes neighbours, untouched nets can lose pin access and
       need rerouting, and antenna repair adds diodes, so nets rerouted and
       cells added exceed a cone count, and a goal may not be raised after the
       sign-off run.
     - serious
     - The goals are set from a trial round of the ECO on a scratch copy, with
       their reasons written in the configuration, before the sign-off run.
     - Frozen and goals items of the ECO's sign-off. Run record of the trial
       round.
   * - E3
     - Copying the changed registers' whole fan-in cones (``check_match``,
       ``check_new``, ``check_abort``, the command state) duplicates gates
       shared with registers that do not change (``advance``,
       ``abort_ready``, ``resume_ready``, ``bank_busy``), adding cells in gaps
       for no function.
     - moderate
     - The patch adds only the gates above the first nets whose function the
       1.0 database already has (operation 6 decode, final match term, abort
       and scan selects), reconnects them at the existing registers, and
       removes the gates left without loads. Equivalence with the synthesis of
       the patched RTL proves the edit.
     - Equivalence of the ECO's netlist (``make eco-equivalence``), the equiv
       and rtl items of its sign-off, and the count of cells added.
   * - E4
     - The plan skipped the order of work that the requirements set: replay
       rules model-checked before the RTL, specification and reference model
       before the RTL, a testbench written by someone other than the RTL's
       author, and the reset tests of the new command.
     - moderate
     - The order is kept: specification, message model, reference model and
       testbench changes, then the RTL patch. The reset cases are bench
       phases: core reset during the scan with aborts blocked on the return
       path, fabric reset in each ``hclk`` cycle of the command crossing,
       ABORT_CTX in the first cycle after each reset, both resets together.
     - ``make model`` with ABORT_CTX. ``+test=resets`` on the patched RTL.
   * - E5
     - The teardown order of the first specification, INV_CTX before
       ABORT_CTX, leaves the old owner's translation cached. A miss of the
       context waits for a walker or a slot during INV_CTX, which does not
       wait for it, walks once the sweep ends and fills the micro-TLB and main
       TLB. After the number is reused the next owner hits that entry.
     - serious
     - INV_CTX is written after every request of the context has its
       response, and the number is reused only once INV_CTX has finished.
     - Message model run ``messages_inv_ctx_first`` (the earlier order) must
       fail, ``messages_abort_ctx`` passes.

After release 1.1
-----------------

The work after release 1.1 (a regression of every bench run over many seeds,
the invalidation phase and a measurement of the main-TLB replacement, with no
layout change) was reviewed with the same method (G). It first proposed shift
constraints in a clock-level form to shorten the timing audit.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Finding and failing case
     - Severity
     - Fix
     - Test or run
   * - G1
     - The proposed port form (shift ports against ``scan_clk`` at the pin)
       was tried during 1.0 (run signoff_func_final) and failed the sign-off's
       shift port budgets, which count a port's delay from the mean clock
       arrival at its registers: an input into group 0 read about 1.21 to
       2.71 ns against 1.5 to 3.0 ns. The audit's two hours go to walking every
       shift port twice (run signoff_shift_whole), not to the exceptions' pin
       lists.
     - serious
     - The change is dropped, and the shift constraints keep their
       signed-off form.
     - none needed
   * - G2
     - The proposed comparison of the two forms could not run as written:
       ``scan_trim`` is set once a timer session from the corner's role, so a
       session holding SS and FF times FF at the slow trim.
     - serious
     - Moot with G1.
     - none
   * - G3
     - Placing one page a set in the phase "an invalidation leaves the entries
       it does not match" would remove the only check that a main-TLB
       invalidation spares an unmatched entry. An INV_PAGE that ignores the
       context, or a sweep write that clears both ways of a set, shows only as
       an extra walk, and no other phase forbids descriptor reads after an
       invalidation. The phase as it stood already missed both, since it never
       requested the invalidated page's twin.
     - serious
     - The phase keeps the context-2 twin in the set of the page that
       INV_PAGE removes, confirms both resident before the invalidation, and
       requests the twin with descriptor reads forbidden from a port that has
       never held it.
     - The phase over 30 seeds in CI (``make seeds``). RTL mutants of both
       faults caught by it (``make invalidate-mutants``).
   * - G4
     - Editing the locked 1.0 bench in place fails the lock, runs a bench
       under the 1.0 configuration that its record never ran, and can break
       the context of the 1.1 bench patch's hunk in ``test_invalidate``, which
       stops the patched copy and the ECO.
     - serious
     - The bench change is a patch in ``eco/abort_ctx/`` applied after the
       release 1.1 bench patch. The 1.0 bench stays, with its failing seeds
       listed.
     - Lock check. A clean rebuild of the patched copy and the ECO database
       byte for byte.

Release 1.2
-----------

Release 1.2 (the port rules, walkers of eight requests, the walk-cache write
after the last read and the drop from the chip's bump array) was reviewed with
the same method (H) by a reviewer who read only the requirements,
*Sandpiper-TLB plan* and *Sandpiper-TLB interface*, and each finding was checked
against the release 1.2 RTL. The statements that the reviewer found a testbench
could not read unambiguously are answered in *Sandpiper-TLB interface*.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - Misses to one page arrive faster than its full walker answers. The
       specification let the miss that waits for room, and every miss queued
       behind it, join the walk even after its last descriptor read, so a
       steady stream would keep the walk from ending and its walker from
       coming free. The RTL is bounded, and the wording was at fault.
     - serious
     - The interface states the rule of the RTL. When a walk reads its last
       descriptor, the misses then in the walkers' queue (at most nine) are
       the only ones it can still take, while it answers or parks its
       requests. A later miss walks again, and a miss with no replay slot left
       to reserve joins nothing until it has one.
     - Interface wording (Main TLB and micro-TLBs, Replay queue). Join phase
       of ``+test=collide``.
   * - H2
     - A miss of page P waits for room in a full walker when INV_PAGE(P)
       starts, and misses that wait for a walker are not waited for. By the
       old sentence, a miss to P looked up after the acknowledge queues behind
       it and joins the walk that read P's old descriptors, so it is answered
       with the old address.
     - serious
     - The same rule. A miss whose lookup follows an invalidation's
       acknowledge never joins a walk that read its last descriptor before it
       and walks again. The interface also says that a walker a miss waits to
       join is waited for by the invalidation unless its walk has faulted.
     - Interface wording (Main TLB and micro-TLBs, Invalidation). Join phase
       of ``+test=collide``.
   * - H3
     - The plan sized release 1.2's die to 241.38 x 120.69 um to keep 52% at
       the floorplan. The outline has been a limit of the sign-off
       configuration since RTL freeze (26,708 um2), and no target may be
       relaxed, so that layout fails the sign-off.
     - serious
     - Release 1.2 keeps the outline frozen at RTL freeze, 231.12 x 115.56
       um, which its netlist fills to 56.96% at the floorplan. The 52% target
       was judged at RTL freeze (52.25%). The plan and the integration notes
       say so.
     - The sign-off's goals check (die area). The floorplan check's outline
       item (``make floorplan-check``).
   * - H4
     - "A miss never joins a walk that has already faulted" is false for a
       miss that was in the walkers' queue when the walk read its faulting
       descriptor. That miss joins while the walk parks its requests, and a
       bench that checks the sentence would fail a correct design.
     - moderate
     - The sentence becomes "A miss never joins a walk that had faulted when
       it met the walk."
     - Interface wording (Fault record).
   * - H5
     - "Two requests can be held behind it once it is high" does not say when
       ``tpN_req_ready`` is 1, so a testbench cannot predict it. Nothing
       forbids a traversal unit from holding ``tpN_rsp_ready`` until
       ``tpN_req_ready`` rises, which stops the port for good when a response
       or a second request waits behind a full output register.
     - moderate
     - The interface gives the exact rule (the count of six, the return hold,
       the second entry while the output register is held) and requires that
       ``tpN_rsp_ready`` never wait for ``tpN_req_ready``.
     - Interface wording (Latency and rate). The latency monitor of
       ``+test=utlb_hit_latency``.
   * - H6
     - Drops of the levels of a hierarchy add, and the block takes the whole
       3% of each rail, leaving the chip nothing for the drop above M9.
     - moderate
     - No change. The block takes the whole 3% of each rail as the
       specification's limit sets it (2.4% at its own power in the functional
       workload), and the chip's share of the drop above M9 is the chip's, as
       the integration notes say.
     - none needed (no change)
   * - H7
     - The replay section gave about 70 cycles for a RESUME. A RESUME waits
       for the walkers to take each resumed request, and one that meets a full
       walker of its page waits for room, which comes only as that walk
       answers. With ``tpN_rsp_ready`` held at 0, BUSY stays 1 far longer.
     - moderate
     - The replay section says that a response that waits for
       ``tpN_rsp_ready`` can delay the completion of a RESUME or ABORT, as it
       delays every walk.
     - Interface wording (Replay queue).
   * - H8
     - With hits every cycle and ``tpN_rsp_ready`` at 1, a walk result for the
       port waits, because hits take the output register first, and
       ``tpN_req_ready`` falls until it has loaded. The port does not take one
       request a cycle although the rate rule's conditions hold.
     - minor
     - The rate rule adds that no result of the port's misses waits for the
       output register.
     - Interface wording (Latency and rate).
   * - H9
     - A main-TLB hit behind an earlier miss of its port whose bank is busy
       passes to the main TLB only after that miss, so its latency exceeds 6
       although its own bank and return path are free.
     - minor
     - The latency 6 rule adds that no earlier miss of its port waits in its
       miss queue.
     - Interface wording (Latency and rate).
   * - H10
     - The plan said that the current runs about 35 um from the nearest bump
       row to the south edge, but that row is at y 49.9 um. Neither document
       said whether a site whose bump overlaps the die with its centre off it
       feeds the block.
     - minor
     - A site feeds the block only when its centre lies on the die, the more
       pessimistic model. The replay queue's register file, the largest load
       near the south edge (near y 15 um), lies about 35 um south of the
       nearest bump row.
     - Plan (Power grid and IR drop). Integration notes (Power).

Status on the final layout
--------------------------

Release 1.1's findings were run on the patched RTL and the ECO database:

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Case
     - Result
     - Run
   * - E1
     - the full-queue phase of ``+test=faults`` passes on the patched RTL (41
       requests of context 3 aborted, the late one after its own record and a
       second ABORT_CTX) and fails on the 1.0 RTL; ``messages_late_park``
       reaches the case and ``messages_single_abort_ctx`` fails as required
     - signoff_release_1_1 (bench, gatesim), model_abort_ctx
   * - E2
     - goals from the trial round (cells added 24 of at most 28, removed 12 of
       12, moved 0, resized 0, nets rerouted 98 of at most 108); frozen and
       goals pass
     - eco_trial_abort_ctx, signoff_release_1_1
   * - E3
     - 24 cells added at the existing registers, 12 removed; the ECO's netlist
       proved equal to the patched RTL's synthesis; equiv and rtl pass
     - eco_abort_ctx, signoff_release_1_1
   * - E4
     - the message model ran before the RTL patch; the reset phases of
       ``+test=resets`` pass on the patched RTL and fail on the 1.0 RTL where
       the behaviour differs
     - model_abort_ctx, signoff_release_1_1
   * - E5
     - ``messages_inv_ctx_first`` fails as required; the teardown phase of
       ``+test=invalidate`` passes, and a copy with the earlier order failed
     - model_abort_ctx, signoff_release_1_1
   * - G3
     - the fixed phase passes over seeds 1 to 30 in CI and over 1 to 200; the
       context-blind INV_PAGE and the sweep that clears both ways fail it at
       every seed (20 of 20), and the old phase missed both (0 of 10)
     - seeds_30, seeds_200, invalidate_mutants, invalidate_mutants_old
   * - G4
     - the lock passes with the 1.0 bench unchanged; the patched copy and the
       ECO database were rebuilt from an empty build folder byte for byte
       (DEF, netlist, SPEF and the eight text views)
     - signoff_regression_1_1, signoff_record_1_0

Release 1.0's findings were run on its final RTL and layout
(runs signoff_release, mutant_status, model_r3 and route_eco). Their bench runs
and sign-off checks passed again on release 1.1 in run signoff_release_1_1.
The bench runs are those
of the sign-off's bench and gate-simulation checks, which passed 17 of 17 and
24 of 24 in both workloads.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Case
     - Result
     - Run
   * - R1, R2, R4, R7, R11, S1, S4
     - the named bench runs pass on the RTL and on the final netlist
     - signoff_release
   * - R1, R6, T1
     - port budgets and timing in both modes pass (sdc 22 of 22, slack 36 of
       36)
     - signoff_release
   * - R3
     - ``+test=invalidate`` passes. The pipeline model follows the RTL as built
       (the drain rule at E2 and E3, the slot reservation, the late micro-TLB
       fill and clear) and finds no error with one slot and with two.
     - signoff_release, model_r3 (``make model``)
   * - R5, T2
     - stagger steps 240.8, 258.3, 251.8 ps at SS and 255.1, 267.6, 257.1 ps
       at FF, within 225 to 275
     - signoff_release (``make clock-checks``)
   * - R6
     - scan shift through every chain in gate simulation passes
     - signoff_release
   * - R8
     - 24 chains of 584 to 608 flops, groups of 24.71 to 25.68%
     - signoff_release (``make final-check``)
   * - R9, T4
     - 52.25% at the floorplan; the check in CI passes
     - route_eco (``make floorplan-check``)
   * - R10, T3
     - pins on their sides and layers; no overflow and no router violation
     - signoff_release, route_eco
   * - R12
     - SIGNOFF PASS in both workloads
     - signoff_release
   * - S2
     - ``+test=faults`` fills the queue and passes. The message model with the
       slot reservation finds no error with one slot and with two, and the
       earlier drain rule still deadlocks once the reservation is off.
     - signoff_release, model_r3 (``make model``)
   * - S3
     - ``+test=resets`` and the crossing check pass
     - signoff_release
