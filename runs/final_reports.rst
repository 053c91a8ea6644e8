Scan and clock reports of the final layout
==========================================

Run route_eco: the layout that ``make final THREADS=8`` builds from commit
df88ea8 (RTL of fce63c2). The reports are the project's own checks, read from
the routed database with extracted parasitics, one corner a session.

Floorplan, scan groups and chains (``make final-check``)
--------------------------------------------------------

.. code-block:: text

   PASS die_aspect             231.120 x 115.560 um, aspect 2.0000, target 2.0
   NA   utilization            96.71% of the core, target 52% within 1 points; judged on the floorplan, before placement adds cells
   PASS macro_count            11 macros, 11 expected
   PASS bank_pairs             banks found: 0 1 2 3
   PASS walk_cache_orientation pins of the west macro face east, of the east macro west
   PASS pins_placed            1908 of 1908 ports have one pin shape
   PASS pin_sides              0 ports off their side or layer
   PASS bus_heights            544 bits, 0 with ends at different heights or layers
   PASS bus_over_macros        0 bits at a macro's height off M6; bits by layer: M6 434 M4 110
   PASS routing_layers         signal M2-M7, clock M4-M7, signal limit M7
   PASS flow_settings          utilization 0.52 within 0.01, aspect 2.0, keep-out 15.0 um, pins M5 M7 M5 M7 M4 M6
   PASS power_only_layers      0 signal nets on M8 or M9
   PASS stage_columns          0 bus registers outside their column (stage 1 west of x 15.2 um, stage 2 east of x 215.9 um)
   PASS scan_chains            24 chains of 584 to 608 flops, ratio 1.041 (limit 1.05), 14200 of 14200 scan flops on a chain
   PASS scan_groups            groups 0 to 3 hold 25.68% 24.81% 24.71% 24.80% of the flops (24.0 to 26.0% each)

The group and chain of every scan register are in ``build/views/sandpiper_tlb.scan_map.txt``
(``make views``). The utilization line is judged on the floorplan only; on the
routed layout it counts the filler cells.

Clock skew and stagger (``make clock-checks``)
----------------------------------------------

.. code-block:: text

   6_final.odb at ss, extracted
   group registers insertion_mean_ps min_ps max_ps
   0 3015 360.3 349.4 376.7
   1 3523 361.2 349.4 374.6
   2 3509 358.9 349.6 371.7
   3 3522 362.2 354.1 373.9
   PASS clock_groups           13569 clk registers on 4 group trees, 0 not traced to a root
   PASS insertion_balance      group mean insertion delays 360.3/361.2/358.9/362.2 ps, spread 3.3 ps (limit 10.0)
   PASS clock_skew             27.4 ps across all clk registers (limit 45.5)

   6_final.odb at ff, extracted
   group registers insertion_mean_ps min_ps max_ps
   0 3015 221.1 214.1 230.4
   1 3523 219.6 212.7 234.2
   2 3509 221.4 215.7 230.0
   3 3522 222.2 215.9 232.9
   PASS clock_groups           13569 clk registers on 4 group trees, 0 not traced to a root
   PASS insertion_balance      group mean insertion delays 221.1/219.6/221.4/222.2 ps, spread 2.6 ps (limit 10.0)
   PASS clock_skew             21.4 ps across all clk registers (limit 45.5)

   6_final.odb at ss, extracted
   group registers mean_arrival_ps
   0 3657 289.1
   1 3523 529.9
   2 3509 788.3
   3 3522 1040.1
   PASS stagger_step_1         group 1 after group 0 by 240.8 ps (225 to 275)
   PASS stagger_step_2         group 2 after group 1 by 258.3 ps (225 to 275)
   PASS stagger_step_3         group 3 after group 2 by 251.8 ps (225 to 275)

   6_final.odb at ff, extracted
   group registers mean_arrival_ps
   0 3657 169.3
   1 3523 424.4
   2 3509 692.0
   3 3522 949.0
   PASS stagger_step_1         group 1 after group 0 by 255.1 ps (225 to 275)
   PASS stagger_step_2         group 2 after group 1 by 267.6 ps (225 to 275)
   PASS stagger_step_3         group 3 after group 2 by 257.1 ps (225 to 275)


Cell growth
-----------

The synthesized netlist has 50,457 instances and the final layout 65,238,
fillers, taps and end caps left out. ``scripts/cell_growth.py`` counts each
stage's database of run route_eco by instance name against the synthesized
netlist, and traces every chain of hold buffers in the final database from the
cell that drives it to the pins it feeds. Placement's ``repair_design`` builds
the buffer trees of the high-fanout register enables that synthesis leaves to
layout, and setup repair after the tree removes 1,676 buffers and inserts 840
under the same name, so the two share a row.

.. list-table::
   :header-rows: 1

   * - Cells
     - placement
     - clock tree
     - shift hold
     - route
     - final
   * - synthesized netlist
     - 50,457
     - 50,457
     - 50,457
     - 50,457
     - 50,457
   * - kept from synthesis
     - 49,937
     - 49,814
     - 49,814
     - 49,809
     - 49,809
   * - port buffers
     - 1,863
     - 1,863
     - 1,863
     - 1,863
     - 1,863
   * - buffers and inverters of fanout, slew and setup repair
     - 6,682
     - 6,089
     - 6,089
     - 6,171
     - 6,171
   * - slew and capacitance repair buffers
     - 302
     - 179
     - 179
     - 226
     - 226
   * - clock tree buffers
     - 0
     - 1,075
     - 1,075
     - 1,075
     - 1,075
   * - hold buffers
     - 0
     - 4,308
     - 4,447
     - 5,776
     - 5,776
   * - clock gates copied for the shift groups
     - 238
     - 238
     - 238
     - 238
     - 238
   * - tie cells at macro pins
     - 71
     - 71
     - 71
     - 71
     - 71
   * - scan clock delay buffers
     - 0
     - 7
     - 7
     - 7
     - 7
   * - logic remapped by repair
     - 0
     - 2
     - 2
     - 2
     - 2
   * - total
     - 59,093
     - 63,646
     - 63,785
     - 65,238
     - 65,238

.. list-table:: Hold buffers of stage final by the path they delay
   :header-rows: 1

   * - From
     - To
     - Buffers
   * - input port
     - register data
     - 2,788
   * - register
     - scan input
     - 1,035
   * - logic
     - register data
     - 847
   * - register
     - logic
     - 470
   * - input port
     - logic
     - 354
   * - logic
     - macro input
     - 118
   * - logic
     - logic
     - 101
   * - logic
     - output port
     - 50
   * - logic
     - logic and register data
     - 5
   * - logic
     - scan input
     - 5
   * - logic
     - logic and macro input
     - 3

Hold buffers are the largest addition, 5,776 cells or 39% of the growth of
14,781. Those behind the input ports, whose minimum input delay is 0, are 54%
of them (3,142), and those on the scan shift paths from one register to the
next one's scan input 18% (1,040). The 238 clock gates copied at placement give
each shift group its own gated clock.
