Trial synthesis over the micro-TLB size
=======================================

The micro-TLB size ``UTLB_ENTRIES`` moves the area more than any other
parameter, and the specification accepts 4 to 16 entries once a trial
synthesis reports. The full RTL, all eleven macros included, was synthesized
at 4, 8 and 16 entries (``make trial``) with the production settings: the
slow-corner LVT, RVT and SLVT libraries, flops from LVT alone, the functional
constraints at 909 ps. The size was set by a parameter override on the top for
these runs only.

.. code-block:: text

   [FLOW-040] 39307 cells, 11643 of them registers, area 10562.0; the clock of 909 ps is missed by 2 ps
   [FLOW-040] 43140 cells, 12783 of them registers, area 11172.0; the clock of 909 ps is missed by 4 ps
   [FLOW-040] 51328 cells, 15059 of them registers, area 12420.0; the clock of 909 ps is missed by 8 ps

Scan insertion swaps each flop for its scan twin one for one, so it adds no
cell there. The clock gates already carry their test enable. What it adds is
the buffer tree of ``scan_en``: the placement of the 8-entry netlist built 742
buffers for 12,916 scan-enable pins (flops and clock gates), 0.0575 a pin,
which is the rate used below. No lockup latch is needed, since no chain leaves
its shift-clock group.

.. list-table::
   :header-rows: 1

   * - ``UTLB_ENTRIES``
     - 4
     - 8
     - 16
   * - Cells after synthesis
     - 39,307
     - 43,140
     - 51,328
   * - Registers
     - 11,643
     - 12,783
     - 15,059
   * - Clock gates
     - 131
     - 163
     - 227
   * - Cells after scan insertion (estimate)
     - 39,984
     - 43,884
     - 52,207
   * - Standard-cell area (um2, before the scan swap)
     - 6,205
     - 6,815
     - 8,063
   * - Slack by synthesis's layout estimate (ps)
     - -2
     - -4
     - -8
   * - SLVT share of cells
     - 2.5%
     - 3.0%
     - 3.4%

Sixteen entries come nearest the planned 50,000 instances, 4.4% over it; eight
entries are 12.2% under. Each step from 8 to 16 entries adds 2,276 registers
and about 1,250 um2 of cells, and the core grows with it, because the outline
is sized from the netlist at 52% utilization.

At 16 entries the latest internal path is the micro-TLB lookup itself
(``u_port_0.head`` to ``u_port_0.rsp_pa``, 1.7 ps short by the estimate), which
the one-cycle hit rule keeps in one stage. At 8 entries that path has 4.4 ps to
spare. In all three runs the worst path is the fault-record output
``flt_valid``, whose register drives the port through an inverter because the
kit's flops have only an inverted output. Synthesis spends spare time on area,
so these slacks say only that each size is within reach; placement decides.

The RTL now defaults to 14 entries. Synthesized with the same settings it gives
50,333 cells and 14,200 registers (area 12,241 um2 with the macros, 3.0% SLVT,
4 ps short by the estimate, the micro-TLB lookup 0.4 ps short), about 51,160
cells after scan insertion by the rate above, 2.3% over the plan.

.. code-block:: text

   [FLOW-040] 50333 cells, 14200 of them registers, area 12241.4; the clock of 909 ps is missed by 4 ps

Not checked here: the layout of the 4- and 16-entry netlists, and the hold and
routing figures, which only a placement at the chosen size gives.
