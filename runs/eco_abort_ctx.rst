ECO of release 1.1 on the 1.0 database
======================================

Run eco_abort_ctx: ``make eco-final eco-equivalence`` in the working build at
commits 6981eb4 to b3cee3d, on the 1.0 routed database of run route_eco. This
record covers the patch, the placement of the added cells and the repair of
their timing; run eco_trial_abort_ctx repeated the final version from a clean
clone with the same result byte for byte.

Patch
-----

The proof of the 1.0 synthesis against the synthesis of the patched RTL
differs at eight registers: ``u_cmd.state[2:0]``, ``u_cmd.scan_start``,
``u_cmd.base_we``, ``u_replay.check_match``, ``u_replay.check_new`` and
``u_replay.check_abort``. Their new cones (336 gates in the synthesized
netlist) reach back to 192 register outputs and inputs. ``scripts/eco_patch.py``
found 36 of the cones' nets already present in the 1.0 database and added the
24 gates above them:

.. list-table::
   :header-rows: 1

   * - Function
     - Cells added
   * - context compare of the replay scan (the match without the VPN term)
     - 3 ``XOR2x2``, ``AO33x2``, ``AND5x1``, 2 ``INVx1``
   * - final match term and its use in ``check_match``, ``check_new``
     - 2 ``AO32x1``, ``AND3x1``
   * - abort select (``check_abort``)
     - ``XOR2x2``, ``AO32x1``
   * - operation 6 decode and the scan branch of the command state,
       ``scan_start`` and ``base_we``
     - 3 ``OA21x2``, ``OR2x2``, ``INVx1``, ``AND4x1``, ``AO21x1``, 3
       ``AO32x1``, ``AND3x1``, ``AND4x1``

Twelve gates of the 1.0 next-state logic were left without loads and removed.
An earlier version of the script took matches on the simulation patterns alone;
the stage's proof then failed at ``u_cmd.state[1]`` and ``u_cmd.state[2]``,
where a 41-input function of the command state was matched to a net that
differs from it on a few input combinations. The script now proves each
register's patched next state with the Z3 solver and rebuilds the cones that
fail with every match proved; the same two registers failed the first pass and
passed the second, with the same 24 gates. ``make eco-equivalence`` proves the
ECO's final netlist equal to the synthesis of the patched RTL, registers paired
by name: ``Verdict: EQUIVALENT (exit 0)``.

Placement and timing
--------------------

The added cells are placed in gaps with every start cell locked, and only the
edited nets (80) are routed again. Their timing was judged on extracted routes.

.. list-table::
   :header-rows: 1

   * - Attempt
     - First place of an added cell
     - Setup at SS, routed
     - After sizing the added cells
   * - 1
     - centre of every pin on its nets
     - -134.8 ps (TNS -186.6 ps), ``check_new``
     - +4.3 ps
   * - 2
     - halfway between the drivers of its inputs and the loads of its output
     - -73.4 ps (TNS -126.8 ps)
     - +21.6 ps, the 1.0 worst path

In attempt 1 the reused 1.0 nets, some with 13 loads across the replay unit,
pulled the added cells away from their registers: the final match gate
``eco_abort_ctx_21`` (``AND3x1``) drove 55 um to ``u_replay.check_new`` in 123
ps, after ``eco_abort_ctx_7`` (``AO32x1``) took 125 ps. Attempt 2 weighs only
each input's driver and the output's loads. The repair (``repair_timing`` with
every start cell and every net that no added gate touches held) then sized
three added gates to faster flavours and added no buffer; 11 nets were routed
again.

Worst paths through the added gates after the repair, on extracted routes:

.. code-block:: text

   setup at SS  u_bank_1.hit_slot[253] ... _085753_ (NOR2x1, 1.0) -> eco_abort_ctx_7 (AO32x2 SL)
                -> eco_abort_ctx_8 (AO32x1 SL) -> u_replay.check_match/D   slack 31.7 ps
   hold at FF   u_cmd.op[0] -> eco_abort_ctx_7 -> eco_abort_ctx_8 -> u_replay.check_match/D   slack 58.9 ps

The whole block's worst setup slack at SS (21.6 ps) and hold slack at FF (8.2
ps) on the flow's extraction are those of 1.0, on 1.0 paths. The router ended
with no violation, and check_antennas found none.

Not covered by this record: the sign-off's own timing, power and drop, which
are in the run records of the ECO's sign-off.
