Run r19: rows only in the control-fence band, repair buffers out of the channels
================================================================================

Run r19 repeated r17 from a new synthesis with the rows across the lane row cut
everywhere except the band of the lanes' control fences in the channels and in a
strip west of lane 0, and with the setup repair's buffers moved out of the channel
rows after the tree (``HSE_POST_REPAIR_TCL``, ``flow/top/evict.tcl``). Eight
threads for every stage, lane views of the tree stage (run r16) as in r17. Two
tries failed on the way and were fixed before the run went on:

* The detailed placer's improvement step stopped with ``DPL-0400 Detailed
  improvement internal error: Unable to assign single height cell to segment``.
  Fixing cells in parts of the die showed that only cells above the lane row
  failed: the step counts row heights from the core's bottom to find a cell's row,
  and the cut had left whole row levels empty. Each empty level now keeps a stub of
  four sites at the east core edge, which the tap cell step fills.
* The tree step's legalization failed (``DPL-0036``) on 17 clock buffers beside
  lane 0's clock pins, where the strip west of lane 0 had lost its rows:
  ``clock.tcl`` restores rows there as in the channels.

.. image:: r19_top_cts.png
   :width: 600

Timing
------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ns)
     - endpoints
   * - placement
     - -956.2
     - -307
     -
   * - after the tree and its bounded setup repair
     - -439.6 (``u_recirc/rc_grant[1]``)
     - -174.9
     - 3,668

Clock arrival at SS after the tree (propagated, placement parasitics): the top's
registers at 959.5 to 1,154.2 ps, 97% of them on the four inner taps at 1,009.2
to 1,090.6 ps, and the lane clock pins at 586.5 to 686.6 ps, so with the lanes'
own 303 to 405 ps their registers fall at about 890 to 1,090 ps. ``ring_clk``
reaches its registers at 1,221 to 1,570 ps.

Against r15 (-815.0 ps, -384 ns, 5,539 endpoints after the tree) the worst path
and the total both improved; the recirculation grant is again at the top of the
list. The post-repair eviction moved 304 cells from the channel rows to the bands.

Global route
------------

.. list-table::
   :header-rows: 1

   * - after round
     - horizontal gcells
     - vertical gcells
   * - 5
     - 2,748
     - 10,000 or more (the report lists 10,000)
   * - 10
     - 1,092
     - 533

After round 10 the south band was down to 11 gcells, and the rest was six nets:

.. code-block:: text

   net9470   wire9479 (877.7, 206.6) -> u_lane[4].port_bist_start, u_lane[5].port_bist_start
   net3155   wire3164 (860.7, 66.7)  -> u_lane[4].port_bist_mode, u_lane[5].port_bist_mode
   net12045  wire12054 (851.0, 66.7) -> fanout_150_branch14 (1009.5, 215.2), fanout_150_branch15 (880.1, 214.7)
   net9482   load_slew9491 (880.7, 205.2) -> u_lane[5].port_dp_rst
   net9491   load_slew9500 (880.8, 221.4) -> u_lane[5].port_rst
   u_recirc/net4236  wire4244 (676.6, 378.3) -> wire4245 (676.0, 66.2), vertical over lane 2

Five of them join lanes 4 and 5: the resizer buffered the control nets that all
lanes' copies share, and the eviction step then took buffers in lane 4's channel
into lane 4's fence, so their nets crossed lane 4 to reach lane 5's registers
(215 gcells each). The sixth crosses lane 2 vertically on M7 and sits on a column
of gcells without capacity. The run was stopped after round 10, since r17 showed
such nets staying for 30 rounds.

Fix
---

The eviction step now lets a cell join a fence only when every pin on its nets
lies in that channel; the others go to a band like every other cell over the
row (run r20). The vertical net over lane 2 was not analysed further.
