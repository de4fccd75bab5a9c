Run r03: top synthesis with the lane boxed
==========================================

The top was synthesized with the flow's settings and each lane kept as a box with its ports
(``make -f flow/flow.mk top-netlist``), after the egress merge and recirculation were reworked. An
earlier synthesis of the first merge, with the same settings, gave about 122,000 cells, of which
98,000 were in the merge (not kept as a record, since its netlist was overwritten).

.. code-block:: text

    91848 1.12E+04 hse_top
    55693 6.59E+03 hse_egress_merge
    20435 2.49E+03 hse_recirc
     5832  765.844 hse_ingress
     3151  399.098 hse_ring_node
     2648  371.586 hse_dispatch
     1899  254.363 hse_broadcast
      308   26.754 hse_bist_ctrl

The netlist has 15,490 flip-flops. The merge holds four-beat side queues and a root with a spare
beat, each beat with its keep, last and user fields, and the recirculation FIFO eight segments
with their metadata. The sign-off size check allows 1.5 times the limit file's 36,000 cells, so
the top misses it by 70%, and the plan's 18,000 by a factor of five.

Not run: floorplan, placement and timing of the top, which need the lane's abstract and timing
views; the top's strip must first be redrawn for the larger lane (r02).
