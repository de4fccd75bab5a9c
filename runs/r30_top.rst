Run r30: repeaters every 100 um and a setup repair before legalization
=====================================================================

Run r28's placed top missed setup at SS by -388.36 ps, and no RTL change since r28 had moved that
figure. Read on r29's placement (the same cells to the picosecond), the worst paths were bound by
wire rather than by logic. Each long net had a repeater every 300 um or more, and each such
segment took 300 to 370 ps:

.. code-block:: text

   recirc_event[0] from rst_q, slack -388.363
     1   56.352   39.244   97.556  479.641 ^ wire3111/Y (BUFx16f_ASAP7_75t_R)
     2    6.062   41.598  353.839  833.480 ^ wire3110/Y (BUFx16f_ASAP7_75t_R)
     1   56.686   37.107   41.648  912.815 ^ wire2959/Y (BUFx16f_ASAP7_75t_R)
     1    1.737   39.128  354.236 1267.051 ^ wire2958/Y (BUFx16f_ASAP7_75t_R)

The slew at the far end stays near 40 ps, so the stock ``repair_design`` finds nothing to fix,
while the wire's own delay grows with the square of its length. The egress root's 811 endpoints
were the other kind: ``u_egress_merge/resolved[0]``, the select of the side queues' heads, reached
1,024 data registers through eight BUFx2 of fanout 10 in series (600 ps), a tree from synthesis.

Probes on r29's placement
-------------------------

Four probes on r29's ``3_place.odb`` with the flow constraints and placement parasitics (4 threads
each, about 3 minutes each) tried a length limit for ``repair_design`` and then the setup repair
of the tree stage (``-repair_tns 10 -skip_last_gasp -max_iterations 800``):

.. list-table::
   :header-rows: 1

   * - step
     - 100 um
     - 160 um
   * - placed (r29)
     - -388.36 ps, TNS -63.5 ns
     - -388.36 ps, TNS -63.5 ns
   * - ``repair_design -max_wire_length``
     - -242.32 ps, TNS -45.9 ns, 6,862 cells added
     - -235.89 ps, TNS -57.1 ns, 1,192 cells added
   * - ``repair_timing -setup`` after it
     - -54.43 ps, TNS -0.39 ns (107 s)
     - -71.24 ps, TNS -0.29 ns (186 s)

The resizer's own limit from slew (``rsz::find_max_wire_length``) is 151 um. The length is
derived in ``doc/plan.rst`` (Repeaters) and set to 100 um. The setup repair then also takes apart
the egress root's chains of buffers. The tool warns at that setting:

.. code-block:: text

   [WARNING RSZ-0065] max wire length less than 151u increases wire delays.

The warning compares with the slew-based limit and does not hold for these nets, as the probes
show.

Flow change
-----------

``flow/scripts/place_repair.tcl`` (``POST_RESIZE_TCL`` at both levels) runs both steps after the
stage's own ``repair_design`` and before legalization, and ``flow/top/grt_repair.tcl`` keeps the
same length in the repair after global routing. r30 ran from synthesis of commit 1459fbe's RTL
with these changes (12 threads on cores 0 to 11, ``make -f flow/flow.mk top-grt``).
