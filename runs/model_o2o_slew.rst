Raised model tables at other input slews
========================================

Run model_o2o_slew: a one-off timing session of the routed netlist with its
FF parasitics under ``constraints/func.sdc``, set up as the netlist side of the
model check (``scripts/check_model.tcl`` with ``MODEL_CHECK_SIDE=netlist``,
``func``, ``ff``), followed by these lines:

.. code-block:: tcl

   foreach slew {0 5 10 20 40 80 160} {
       set_input_transition $slew [get_ports axi_arready]
       puts "$slew [get_property [get_ports axi_arready] slack_max_rise] [get_property [get_ports axi_arready] slack_max_fall]"
   }

The model check's boundary gives a setup slack of 881.70 ps less the setup
figure (909 ps less the 27.3 ps uncertainty), so each slack converts to the
setup time that the netlist implies. The model column is the first row of the
committed ``func`` FF model's ``setup_rising`` tables (clock slew 0), after
the raise for the output-to-output arcs.

.. list-table:: ``axi_arready`` setup at FF, in ps
   :header-rows: 1

   * - Input slew
     - Rising, netlist
     - Rising, model
     - Falling, netlist
     - Falling, model
   * - 0
     - -30.22
     - -30.22
     - -30.20
     - -30.20
   * - 10
     - -26.96
     - -26.98
     - -26.73
     - -26.75
   * - 40
     - -20.07
     - -20.10
     - -18.25
     - -18.28
   * - 160
     - -8.37
     - -8.39
     - -1.11
     - -1.13

The slews of 5, 20 and 80 ps agree to the same 0.03 ps. The raise found at
zero slew therefore holds along the input-slew axis for this pin. The clock-slew
axis and the SS tables were not compared.
