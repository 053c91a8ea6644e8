Main-TLB replacement
====================

Run mtlb_replacement compares the main TLB's victim choice as built with an
invalid-first choice under one LRU bit a set, by the walks that each leaves. It
was made at commit 3f08482, with the files that it adds not yet committed
(3f08482-dirty), by

.. code-block:: text

   make -f Makefile -f tools/replacement.mk replacement replacement-test replacement-cost REPLACEMENT_DIR=/var/cache/replwork/run

``make replacement`` runs the bench's random test under the simulator for
seeds 1 to 4, with a monitor (``tests/cases/replacement/replacement_trace.sv``)
on top of the bench that writes one line for every accepted request, micro-TLB
outcome and fill, main-TLB lookup, outcome and fill (with the way written),
invalidation, walk start, join, walk return, fault record and descriptor read.
``scripts/replacement_model.py`` replays those traces against the RTL and runs
both policies on them and on the BVH-like streams defined below. The three
targets took 2 minutes 28 seconds together. Every bench run ended with BENCH PASS.

Replacement as built
--------------------

Each of the four banks holds two ways of 128 sets in two 128x64 SRAMs, 1,024
entries in all. A micro-TLB miss goes to bank ``VPN[1:0]`` and set ``VPN[8:2]``
(Sandpiper-TLB interface, section Main TLB and micro-TLBs). An entry holds the
valid bit, the context, ``VPN[35:9]`` as its tag, the PPN, the page size and the
two permission bits, which fill the 64-bit word. A lookup reads both ways and
compares the context and the tag, leaving out ``VPN[17:9]`` for a 1 GiB entry.
Because the bank and set already fix ``VPN[8:0]``, a 2 MiB entry answers only
the 4 KiB page at whose index it was filled, and a 1 GiB entry the 512 pages of
its page that share that index. Way 0 wins if both ways match.

The victim is one register a bank (``victim`` in ``tlb_bank``), cleared by the
core reset and inverted by every fill into the bank, whatever the set. It does
not see the valid bits, a hit does not move it, and neither the reset sweep nor
an invalidation sweep touches it. A fill can therefore overwrite a live entry
while the other way of its set is empty, and consecutive fills to one set land
in the same way whenever an odd number of fills to other sets of the bank came
between them. A fill takes the SRAM port for one cycle, ahead of the lookup and
the sweep.

A walk fills at the index of the VPN that started it, with the page's size
(``tlb_walker``, ``tlb_walk_unit``), so copies of one large page stand in every
set that its 4 KiB pages have missed in. A walk that faults, ends with a bus
error, or was in flight when an invalidation started fills nothing. A miss to a
page whose walk has not yet read its leaf joins that walk. After a core reset
the bank writes both ways of every set invalid before the ports open. An
invalidation reads every set and writes the matching ways invalid, and those
holes are not preferred by the next fills.

Each port's micro-TLB holds 14 entries and is fully associative. A fill replaces
every held entry that shares a page with it. Otherwise it takes the lowest free
entry, and only when none is free the entry at a rotating pointer, which then
moves on (``tlb_port``). A main-TLB hit fills it with the entry's size, and a
walk fills the micro-TLB of every port whose request it answers.

Model
-----

The model holds the four micro-TLBs and the main TLB entry for entry, as above.
The main TLB is measured behind the micro-TLBs, on the stream of micro-TLB
misses that it sees in the block. The model is untimed. A micro-TLB miss looks
up the main TLB at once, and a main-TLB miss walks and fills both at once, so
every main-TLB miss is one walk and no miss joins another's walk.

.. list-table::
   :header-rows: 1

   * - Policy
     - Victim
     - State
   * - (a) as built
     - the bank's alternating bit
     - 1 bit a bank
   * - (b) invalid first, LRU
     - an empty way of the set, else the way that the set's LRU bit names; a
       hit or a fill points the bit at the other way
     - 1 bit a set

Traces
------

The BVH-like streams model rays that traverse one bounding volume hierarchy a
context. Every page is 4 KiB and every walk succeeds. The stream is generated
with Python's ``random.Random(1)``.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
   * - Scenes
     - 4, in contexts 1 to 4
   * - Hierarchy
     - complete binary tree of depth 18, 2^19 - 1 nodes of 64 bytes (8,192
       pages), laid out breadth first, so the top six levels share the first
       page and node i is at the scene's base plus 64 i
   * - Bases
     - 1 GiB apart from VA 0x100_0000_0000, each moved by 37 pages times its
       context. The aligned rows leave out the 37 pages, so node i of every
       scene falls in the same bank and set
   * - Ray
     - the nodes from the root to a target leaf (19), and the sibling of each of
       them with probability 30%, about 24 fetches
   * - Coherence
     - rays come in packets of 32 from one scene, drawn uniformly. A packet's
       targets are uniform over a window of W leaves of its scene, and the
       window moves W/16 leaves after each packet of that scene
   * - Ports
     - each port takes whole packets, keeps 8 rays in flight and fetches for
       them in turn; the four ports issue one request each in turn
   * - Scene swap (swap50k rows)
     - every 50,000 requests the next scene is torn down: its rays are dropped,
       INV_CTX of its context is applied and a new hierarchy at a new base takes
       its place
   * - Length
     - 400,000 requests a trace

W is the knob. The working set below is the pages on the paths to W
consecutive leaves, in all four scenes. The reuse distance of a request is the
number of other pages (context and VPN) requested since the last request to
its page, over the requests of all ports.

.. list-table::
   :header-rows: 1

   * - W (leaves)
     - Working set (pages)
     - Share of the main TLB
     - Pages touched
     - Reuse distance, median / 90% / 99%
   * - 1,024
     - 196
     - 0.19
     - 1,198
     - 18 / 65 / 156
   * - 2,048
     - 324
     - 0.32
     - 2,327
     - 19 / 91 / 276
   * - 4,096
     - 580
     - 0.57
     - 4,567
     - 20 / 140 / 512
   * - 8,192
     - 1,088
     - 1.06
     - 8,858
     - 21 / 231 / 959
   * - 16,384
     - 2,108
     - 2.06
     - 16,220
     - 22 / 381 / 1,685
   * - 32,768
     - 4,152
     - 4.05
     - 25,526
     - 22 / 620 / 2,935

The swap rows touch 5,363 pages (W 4,096) and 10,114 (W 8,192). Pages touched
is also the number of misses that no policy can avoid.

The bench's random test gives the second kind of trace. It maps 36 pages in
each of contexts 1 to 4 (4 KiB, 2 MiB and 1 GiB pages, four of them broken
from the start),
asks for random nodes of random pages on every port, and runs software
commands, among them invalidations, every 300 to 700 cycles. A node of a large
page lies anywhere in that page, so nearly every request to a large page is a
new 4 KiB index for the main TLB. Each run gives about 1,000 requests.

Check against the RTL
---------------------

Each bench trace was replayed through the model of policy (a) event by event.
Every main-TLB lookup is predicted from the model's state at the cycle of its
SRAM read and compared with the RTL's compare. Every fill is checked against the
way that the RTL wrote, and then written there. The micro-TLBs are replayed the
same way, a lookup seeing the entries as they were before its edge.

.. list-table::
   :header-rows: 1

   * - Seed
     - Main-TLB lookups
     - Disagree
     - Fills
     - In another way
     - Micro-TLB lookups
     - Disagree
   * - 1
     - 905
     - 0
     - 605
     - 0
     - 977
     - 0
   * - 2
     - 1,075
     - 0
     - 653
     - 0
     - 1,191
     - 0
   * - 3
     - 923
     - 0
     - 578
     - 0
     - 1,007
     - 0
   * - 4
     - 976
     - 0
     - 562
     - 0
     - 1,082
     - 0

The four traces hold 13 invalidation sweeps (1 INV_ALL, 5 INV_CTX, 7
INV_PAGE) and fills of 2,011 pages of 4 KiB, 289 of 2 MiB and 98 of 1 GiB. Of
the RTL's 2,398 fills, 192 (8.0%) overwrote a live entry while the other way of
the set was empty. ``make replacement-test`` moves the tenth fill of bank 0 in
the seed 1 trace to the other way, and the replay rejects it with exit 1:

.. code-block:: text

   main-TLB replay: 905 lookups, 1 disagree; 605 fills, 1 in another way
   first difference: cycle 934: bank 0 fill of VPN f968ab4fc: RTL way 0, model way 1
   the model of policy (a) does not follow the RTL

The untimed model was also run on each trace's requests and invalidations
alone, against the RTL's own counts. The outcome of each model walk is taken
from the RTL's fill or fault record of that page at the nearest later cycle.

.. list-table::
   :header-rows: 1

   * - Seed
     - Requests
     - Lookups, RTL / model
     - Misses, RTL / model
     - Walks, RTL started / model
     - RTL joined, resumed
   * - 1
     - 1,000
     - 905 / 884
     - 687 / 643
     - 656 / 643
     - 31, 45
   * - 2
     - 1,228
     - 1,075 / 1,067
     - 748 / 705
     - 704 / 705
     - 44, 37
   * - 3
     - 1,038
     - 923 / 906
     - 660 / 623
     - 621 / 623
     - 39, 34
   * - 4
     - 1,122
     - 976 / 960
     - 654 / 643
     - 609 / 643
     - 45, 41
   * - Sum
     - 4,388
     - 3,879 / 3,817
     - 2,749 / 2,614
     - 2,590 / 2,614
     - 159, 157

Summed over the seeds the model gives 1.6% fewer lookups, 4.9% fewer misses
and 0.9% more walks than the RTL started, and 5.6% more in seed 4. The
RTL fills a micro-TLB at E6 of a main-TLB hit, or when the walk returns, and a
request to the page in between looks up the main TLB again or joins the walk.
Its micro-TLB hit ratio is 0.074 to 0.098, the model's 0.095 to 0.113. The RTL's
walks of resumed requests (157) have no counterpart in the model. In every seed
the RTL's misses equal its walks started plus joined.

Results
-------

Lookups are the same for both policies, because the micro-TLBs do not depend
on the main TLB's choice. Walks are counted per 1,000 requests at the ports.

.. list-table::
   :header-rows: 1

   * - Trace
     - Lookups
     - Misses (a) / (b)
     - Miss ratio (a) / (b)
     - Walks per 1,000 requests (a) / (b)
     - Misses, (b) against (a)
   * - bvh W 1,024
     - 115,409
     - 3,948 / 3,420
     - 0.034 / 0.030
     - 9.9 / 8.6
     - -13.4%
   * - bvh W 2,048
     - 131,662
     - 6,576 / 5,492
     - 0.050 / 0.042
     - 16.4 / 13.7
     - -16.5%
   * - bvh W 4,096
     - 145,868
     - 13,655 / 11,455
     - 0.094 / 0.079
     - 34.1 / 28.6
     - -16.1%
   * - bvh W 8,192
     - 159,036
     - 25,958 / 22,579
     - 0.163 / 0.142
     - 64.9 / 56.4
     - -13.0%
   * - bvh W 16,384
     - 170,934
     - 42,405 / 37,643
     - 0.248 / 0.220
     - 106.0 / 94.1
     - -11.2%
   * - bvh W 32,768
     - 181,560
     - 62,370 / 57,195
     - 0.344 / 0.315
     - 155.9 / 143.0
     - -8.3%
   * - bvh W 4,096 swap50k
     - 145,955
     - 12,799 / 10,389
     - 0.088 / 0.071
     - 32.0 / 26.0
     - -18.8%
   * - bvh W 8,192 swap50k
     - 159,039
     - 24,764 / 20,909
     - 0.156 / 0.131
     - 61.9 / 52.3
     - -15.6%
   * - bvh W 1,024 aligned
     - 115,409
     - 10,063 / 9,921
     - 0.087 / 0.086
     - 25.2 / 24.8
     - -1.4%
   * - bvh W 8,192 aligned
     - 159,036
     - 33,892 / 30,895
     - 0.213 / 0.194
     - 84.7 / 77.2
     - -8.8%
   * - random, seed 1
     - 884
     - 643 / 621
     - 0.727 / 0.702
     - 643.0 / 621.0
     - -3.4%
   * - random, seed 2
     - 1,067
     - 705 / 715
     - 0.661 / 0.670
     - 574.1 / 582.2
     - +1.4%
   * - random, seed 3
     - 906
     - 623 / 615
     - 0.688 / 0.679
     - 600.2 / 592.5
     - -1.3%
   * - random, seed 4
     - 960
     - 643 / 647
     - 0.670 / 0.674
     - 573.1 / 576.6
     - +0.6%

The micro-TLBs hit 0.71 of the BVH requests at W 1,024 and 0.55 at W 32,768.
On the staggered BVH streams policy (b) saves 8% to 17% of the walks, most
where the working set is a third to a half of the main TLB, and 16% to 19%
with scene swaps. There every INV_CTX leaves empty ways that policy (a) does
not prefer, and 1,492 and 1,924 of its fills overwrote a live entry beside an
empty way, against 489 and 539 without swaps. With aligned bases the first pages of the
four scenes share a set, and neither policy keeps four hot pages in two ways.
The random test is dominated by new 4 KiB indexes of large pages. Its four
seeds sum to 2,614 misses under (a) and 2,598 under (b), a difference of 0.6%
that is within the spread between seeds.

Cost of policy (b) in the RTL
-----------------------------

**State.** The bank's single ``victim`` register becomes 128 bits, one a set,
512 in the four banks. They must be flip-flops. The 64-bit entry has no spare
bit, and a bit kept in the SRAM would be written on every hit. Each way is one
single-port macro, so that write would take the cycle of the next lookup, and
the bank could no longer take a lookup every cycle as the specification's rate
for main-TLB hits on four banks requires (Sandpiper-TLB interface, section
Latency and rate).

**Valid bits at the fill.** A miss reads both ways at E3 and has their valid
bits at E4, but the fill comes from the walk unit many cycles later and carries
only the translation, and other fills or a sweep may have changed the set in
between. No read is needed if the sweep points the set's bit at a way that it
clears (the sweep's write stage already has the cleared ways in ``sweep_hit``)
and the reset clears every bit. Fills and hits point the bit at the other way,
so the bit always names an empty way when the set has one. The model ran this
form beside (b) and gave the same misses on all 14 traces. Carrying the valid
bits with the miss (two bits more through the bank's walk queue, the walk
unit's queue and the walkers, and stale by the time of the fill) or reading the
set again before the fill (one more SRAM cycle a fill, and a path from the
macro's output to its enables, which the sweep avoids by registering its
match) is then not needed.

**Hit path.** A hit writes its set's bit with the other way. The new value
depends only on the hit way, so there is no read-modify-write and no SRAM
port. The write can be taken from ``way_hit`` and the set registered one edge
after the compare (E5), which leaves the compare path to the hit queue as it
is. Nothing on the response path waits for the bit, so the main-TLB hit
latency stays 6 edges without contention and 8 with one collision, inside the
bound of 9 (Sandpiper-TLB plan, section Pipeline). A hit and a fill can write
bits of one bank in the same cycle. The fill must win if they name the same
set. The sweep never writes together with either, because it yields to
fills and starts only when no lookup is in the bank.

**Fill path.** The victim becomes a 128-to-1 selection by ``fill.vpn[8:2]``
between the walk unit's fill register and the ways' chip and write enables,
where a register drives them now. A fill still takes one SRAM cycle, so lookups
are blocked as they are now. If the selection does not fit in the cycle, it can
be made one edge earlier from the walker's translation, which the walk unit
selects an edge before ``fill_valid``.

**Size.** ``make replacement-cost`` synthesizes one bank's bits alone
(``tests/cases/replacement/lru_bits.sv``: 128 bits written by the fill, the hit
and the sweep, read by the fill) with the flow's libraries and barred cells,
against 909 ps with 300 ps taken at each port. Synthesis gave 1,000 cells, 128
of them registers, and 132.2 um2, and met the clock by 7 ps on its estimate of
the layout. The latest path is the read of the victim by the fill's set index.

Four banks would add about 4,000 cells, 512 of them registers, and 529 um2.
Against the 50,333 cells, 14,200 registers and 12,241 um2 (macros included)
that synthesis gave the 14-entry RTL (run trial_utlb_entries), that is 7.9% more
cells, 3.6% more registers and 4.3% more area, about as much as four
micro-TLB entries on every port.

Not measured
------------

* Policy (b) was not written into the RTL, simulated or synthesized in the
  block. The cost figures come from the bits synthesized alone, and the timing
  of the victim selection between the walk unit and the macros is not known.
* The model is untimed. It fills at once, joins no misses, leaves out resumed
  walks and bus errors, and takes walk outcomes of the bench traces from the
  RTL. Its walk counts came within 0.9% of the RTL's over four seeds, within
  5.6% in each.
* The BVH streams are one seed each, with 4 KiB pages only, a binary hierarchy
  and one fixed ray model. No spread between seeds was measured for them. The
  bench traces are about 1,000 requests each.
* A set index that mixes in the context, which the aligned rows point to, and a
  fill-order bit a set that no hit updates, were not modelled.
* The bench's random test under the simulator that the sign-off uses draws
  other random numbers, so its streams differ from the ones above. Seeds 1 to 3
  were run there with the same monitor (``make sim-build`` with a copy of
  design.json whose bench has the monitor as its top) and replayed with no
  disagreement, but are not in the tables.
