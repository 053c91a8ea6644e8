Bench runs over many seeds
==========================

The locked run list gives every bench test one seed. ``make seeds`` builds the
bench of release 1.0 and that of the patched copy of release 1.1 once each,
runs each of the twelve runs over seeds 1 to 30 on 8 jobs, and compares the
outcome with ``tests/cases/seed_sweep/known_failures.csv``. It fails on a
failing run that is not listed and on a listed run that passes. The bad-input
case (``make seeds-test``) gives it a result table with one unlisted failure
and a list with one run that passed, and requires both to be reported.

Failures and their causes
-------------------------

Before the bench patch ``bench_regression.patch``, the sweep failed the same
runs on both benches: ``+test=invalidate`` at seeds 6, 7 and 9 and
``+test=collide`` at seed 17 (a collide-only sweep over 200 seeds added 119 and
124). Each was traced with prints on the bank fills and descriptor reads in a
scratch copy. Every one is a bench fault. A phase that forbids descriptor reads
expected two pages of one main-TLB set to stay resident, but each bank has one
victim bit that every fill into the bank inverts, so a fill can replace the
other page of its set while the other way is empty. *Sandpiper-TLB interface*,
section Main TLB and micro-TLBs, leaves that choice free.

.. list-table::
   :header-rows: 1

   * - Run
     - Fill that evicted the page
     - First error
   * - invalidate, seed 6
     - context 2, VPN 0x804000c, bank 0 set 3, cycle 29,361, over context 1's
       copy
     - descriptor read 93e68be060 (leaf of VPN index 0x0c) at cycle 31,219
   * - invalidate, seed 7
     - context 2, VPN 0x804001b and 0x8040027, bank 3 sets 6 and 9, cycles
       29,442 and 29,461
     - descriptor reads of their leaves
   * - invalidate, seed 9
     - context 2, VPN 0x8040018 and 0x8040024, bank 0 sets 6 and 9, cycles
       29,343 and 29,362
     - descriptor reads of their leaves
   * - collide, seed 17
     - set-up page VPN 0x10000003 over the hot page VPN 0x8000003, bank 3 set
       0, cycle 438
     - descriptor read b3c5b27008 at cycle 1,200, then 84 errors
   * - collide, seeds 119 and 124
     - set-up page VPN 0x10000001 over VPN 0x8000001, bank 1 set 0, cycles
       428 and 433
     - the same walk of the hot page

The 1.0 bench is locked, so these six runs are listed for release 1.0 with
their causes. The 1.1 bench is fixed by the new patch, and no 1.1 run is listed.

Bench patch
-----------

``eco/abort_ctx/bench_regression.patch`` is applied after the release 1.1
bench patch. It changes the bench as follows.

- The phase "an invalidation leaves the entries it does not match" picks one
  pair of pages (context 1 and its context-2 twin, one main-TLB set), places
  the other 15 pages one to a set, fills the page and then the twin, and
  confirms both resident by lookups from port 1 or 2 that cause no descriptor
  read. It repeats the fills after INV_ALL up to four times and fails if the
  pair never settles. After INV_PAGE of the page and INV_CTX of an unused
  context it requests the twin from port 3, which never held it, with
  descriptor reads forbidden, expects latency 1 on the ports that hold it, and
  requires the other 15 pages to hit. Over seeds 1 to 100 every pair settled in
  the first round, in all four banks (24, 27, 23 and 26 times).
- The hot pages of ``+test=collide`` move to set 64, away from the set-up pages.
- The stall cases of ``+test=faults`` and ``+test=resets`` no longer assume
  that a port's response path holds fewer than 16 or 24 responses. The faults
  case reports whether ABORT_CTX stalled and still requires every abort. The
  resets case reads BUSY just before the reset and requires CMD_LOST only if
  the command was still running.
- "A second record after resume" holds the broken descriptor's read until
  RESUME has been acknowledged, rather than resting on the scan's length.
- A phase of ``+test=faults`` sends one new miss 0 to 100 cycles after a RESUME
  write, to the resumed page or to another page, and requires one answer a
  request and nothing left parked. It reaches the case of a resumed request and
  a new miss at the walkers in one cycle, which no run reached before.
- A phase of ``+test=resets`` overlaps both resets with a command held by a
  walk whose descriptor read is never answered, in six orders, and requires
  CMD_LOST clear, or set where a core reset follows a fabric reset.

Two more checks rested on what the specification did not state, and the RTL
guarantees both: micro-TLB phases that fill 14 entries expect each fill to take
a free entry, and several phases expect eight walkers to work at once.
*Sandpiper-TLB interface* now states both (sections Main TLB and micro-TLBs,
and Reads to L2). Checks that still rest on what it leaves free, not changed:
one phase that expects eight level-2 walk-cache entries to stay resident
together, and fixed waits of 400 to 3,000 cycles before counts and answers are
checked. None failed in the sweeps below.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Result
   * - seeds_30
     - ``make seeds`` (both benches, seeds 1 to 30, 720 runs)
     - 108 s on 8 jobs after two bench builds; 4 failures, all listed (1.0
       collide 17, invalidate 6, 7, 9); every 1.1 run passes
   * - seeds_200
     - ``make seeds SEEDS=200 SEEDS_BENCHES=1.1`` (2,400 runs)
     - 440 s on 8 jobs, no failure; longest run 9.3 s
   * - invalidate_mutants
     - ``make invalidate-mutants INVALIDATE_SEEDS="1 2 3 4 5 6 7 8 9 10"``
     - the unmutated copy passes every seed; both mutants fail every seed (20
       of 20) with a descriptor read where every request should hit
   * - invalidate_mutants_old
     - the same target on a patched copy without ``bench_regression.patch``,
       seeds 1 to 5
     - 0 of 10 mutant runs fail: the old phase never requested the twin

The two mutants in ``tests/cases/invalidate_mutants/`` change ``tlb_bank``
alone: an INV_PAGE whose page term ignores the context, and a sweep write that
clears both ways of a set when one matches. The mutant target builds its
benches with the team's simulator, whose random streams follow the language
standard, one a process. The bench's ``+seed`` there reseeds only the process
that reads it, so the target passes the simulator's own seed as well. The seed
sweep builds with Verilator, as the sign-off does, so that a listed seed fails
in ``make sim-run`` as in the list.

Coverage of the patched copy
----------------------------

With the new patch the sign-off's coverage check (``make signoff-bench-eco``)
gives 99.16% of lines and 97.65% of branches, against 99.16% and 97.44% before.
Release 1.0 has 99.79% and 98.08%. What is left unhit:

.. list-table::
   :header-rows: 1

   * - Module and line
     - Item
     - Why it stays
   * - ``tlb_bank`` 307, 322, 330
     - no fill during a sweep
     - no walk starts before the reset sweep ends, and an invalidation holds
       walks and fills nothing from walks in flight
   * - ``tlb_bank`` 341, ``tlb_cmd`` 164, ``tlb_walk_unit`` 546,
       ``tlb_walker`` 282
     - ``default`` arms of state cases
     - reached only from an unused state code before reset has acted
   * - ``tlb_walk_unit`` 842, 848, 854
     - the replay queue refuses a park
     - a slot is reserved for every walking, parking or resumed request
   * - ``tlb_walker`` 263
     - a walker waits for the fill port
     - one descriptor beat arrives a cycle, and the port is granted in that cycle

The difference from release 1.0 is in the ``default`` arms. In 1.0 the two
runs that start from random register contents happened to start a state
register on an unused code; in the 1.1 build they did not. The random draw
differs between the two builds, and ABORT_CTX's own lines are all hit.
