Run r20: fence buffers kept to their own channel
================================================

Run r20 repeated r19 (eight threads, lane views of the tree stage, a new work
folder) with the eviction step of commit 3ca5d28: a cell inside a lane's control
fence joins it only when every pin on its nets lies in that channel.

Placement gave -956.1 ps (TNS -314 ns), the tree and its bounded setup repair
-456.1 ps (TNS -243.8 ns, 4,400 endpoints, ``count_recirc`` at the top of the list),
within a few ps of r19 on the worst path.

Global route
------------

.. list-table::
   :header-rows: 1

   * - after round
     - horizontal gcells
     - vertical gcells
   * - 5
     - 2,128
     - 10,000 or more (the report lists 10,000)
   * - 10
     - 655
     - 534

After round 10 four nets make up all but 16 of the 1,189 gcells:

.. code-block:: text

   527  vertical    u_recirc/net4236   wire4244 (north band) -> wire4245 (south band), over lane 2
   215  horizontal  net9470    wire9479 (879.2, 66.4)     -> u_lane[4].port_bist_start, u_lane[5].port_bist_start
   215  horizontal  net3155    wire3164 (860.7, 66.7)     -> u_lane[4].port_bist_mode, u_lane[5].port_bist_mode
   215  horizontal  net12755   rebuffer12764 (879.7, 373.4) -> u_lane[4].port_rst, u_lane[5].port_rst

The buffers now stand in the bands, but each still drives the control registers
of two lanes. Two registers half way up neighbouring channels and a driver in a
band below the first one are joined most shortly by a wire up the first channel
and across lane 4 (about 270 um), and the detour along the band and up the
second channel is about 140 um longer, so the router keeps the crossing. The
resizer built these buffer trees for the shared reset and BIST control nets, and
whichever lanes a buffer serves is its choice.

The fix that follows from this is structural: each lane's control registers
must take their inputs from a net that reaches only their own channel, either a
buffer per channel in a band or a register stage of their own, so that no net
has pins in two channels at the height of the lane row. The vertical net over
lane 2 lies on a column of gcells without vertical capacity; why M7 has none there
was not found.

The run was stopped after round 10. Detailed routing of the top was therefore not
started in this state.
