ECO trial round, release 1.1
============================

Run eco_trial_abort_ctx: a clean clone of commit 3f0d58a in a scratch folder
with an empty build folder, ``make eco-final eco-equivalence``, then
``signoff run signoff/sandpiper_tlb_abort_ctx.toml --only frozen``. It set the
goals of the ECO's sign-off configuration before any sign-off run of the ECO.

The target rebuilt synthesis and the 1.0 layout from nothing (stage stamps equal
to run route_eco's, final netlist SHA-256 a1e82cd9…8758 as in run
signoff_release_1_0), synthesized the patched copy, and ran the ECO stages, in
508 s on 8 threads. The ECO's DEF and netlist came out byte for byte equal to
those of the working build (SHA-256 8a25042d…e272 and 12f40ad3…4a96).

.. code-block:: text

   eco: 8 registers change
   eco patch: pass 1, 24 cells added, 2 registers differ: u_cmd.state\[1\]$_DFFE_PP_ u_cmd.state\[2\]$_DFFE_PP_
   eco patch: pass 2, 24 cells added, 0 registers differ
   eco patch: 8 registers, 24 cells added, 12 removed
   eco edit: 24 cells added, 12 removed
   eco route: 80 nets routed again
   eco route: 3 cells added or resized by the repair
   eco route: 11 nets routed again after the repair
   Verdict: EQUIVALENT (exit 0)

   PASS  frozen       7 of 7 items passed, 204 s
   figures: cells_added=24 cells_removed=12 cells_resized=0 cells_moved=0 nets_rerouted=98

The eight registers are ``u_cmd.state[2:0]``, ``u_cmd.scan_start``,
``u_cmd.base_we``, ``u_replay.check_match``, ``u_replay.check_new`` and
``u_replay.check_abort``. ``base_we`` differs because operation 6 no longer
takes the branch that loads ``cmd_set_base`` (0 for every CMD write).

In the first pass two matches of the command state's logic were accepted on the
simulation patterns alone and the solver found the patched next state of
``state[1]`` and ``state[2]`` different. The second pass proved every match of
those cones and kept the count at 24.

Goals set from this round, each with its reason in the configuration:

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial
     - Goal
   * - cells moved
     - 0
     - at most 0
   * - cells added
     - 24 (the patch's gates; no repair buffer, no antenna diode)
     - at most 28
   * - cells removed
     - 12
     - at most 12
   * - cells resized (1.0 cells)
     - 0
     - at most 0
   * - nets rerouted
     - 98 (80 edited, 11 after the repair, neighbours)
     - at most 108

Not covered by this round: timing beyond the route stage's own report, and every
check of the sign-off other than frozen.
