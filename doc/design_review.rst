Design review
=============

The architecture plan was reviewed by working concrete cases through it. Rows 1
to 10 are the findings of that review. Rows 11 to 15 come from a second reading
of the plan, in which nothing was run, and each of them holds for the plan as it
stood. Every fix is carried into plan.rst and interface.rst.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - With lane reuse driven by the lane-free flag, a lane is reused every 11 to 12
       cycles, so sustained 64-byte IPv6-to-IPv4 traffic on eight lanes takes
       1,375 to 1,500 cycles per 1,000 passes against 1,000.
     - high
     - The dispatcher times reuse itself (8 cycles after the previous dispatch and
       after its last beat). ``in_room`` reports skid space only, and its 4-cycle
       round trip fits inside the 8-cycle reuse time.
     - ``+test=shrink`` figure at most 8,000 / ``LANES``. A bench assertion that
       no lane is dispatched twice within 8 cycles or while its flag is low
   * - 2
     - Mapping block chain j to the top segment plus lane j leaves two block
       chains without a lane at six lanes (2.7 times shorter) and one 34% short
       at seven.
     - high
     - The 12 x ``LANES`` lane chains are dealt over the 8 block chains in runs
       of neighbours, and the top segments even out the remainder.
     - chain script, lengths within 2% at each level at the chosen ``LANES``
   * - 3
     - All lanes hold ICMP errors waiting for recirculation credit while the FIFO
       head waits for a lane that fresh packets took, and a 1,294-byte Packet Too
       Big never gets a packet-sized credit from a small FIFO.
     - high
     - Credit per segment, a cut-through FIFO, no third pass, and a stated
       largest recirculated pass (1,274 bytes after the first pass). The lane
       for the head is now settled by row 11.
     - ``+test=errors``, a burst of ICMP errors on every lane with a 1,294-byte
       Packet Too Big, finishing under the watchdog with every packet out once
   * - 4
     - Recirculated passes sharing the one-beat broadcast with three-segment
       packets give about 1,190 cycles per 1,000 passes in the shrink mix, and
       realigning every packet to segment 0 makes a 70-byte frame take two beats.
     - high
     - Recirculated passes get their own 256-bit path and select. The broadcast
       has a select per segment, and lanes realign a packet that starts in
       segment 1. The mix names its ICMP error size.
     - ``+test=workload`` and ``+test=shrink`` figures, ``+test=small`` with 65-
       to 96-byte frames back to back
   * - 5
     - A grown 84-byte packet is three segments, so a merge that packs only at
       the root gives 1.75 cycles per packet, and a root that alternates groups
       of lanes reorders packets of one flow.
     - high
     - Egress follows the dispatcher's order list. Every merge stage packs with
       a one-segment carry, so a packet may start in segment 1.
     - ``+test=workload`` figure at most 1,500, and the order check of every
       bench run
   * - 6
     - ``trst_n`` synchronized on ``tck`` does nothing while ``tck`` is parked,
       so the mode register can come up in scan or bist, and a TRST, IDLE, SIR
       sequence loses the instruction. A ring word sent just after ring reset is
       dropped.
     - high
     - TAP controller, instruction and mode registers are non-scan flops cleared
       asynchronously, and the mode resets to func. The first ring word is taken
       on the 8th ``ring_clk`` edge after release.
     - ``+test=tap`` with ``trst_n`` low and ``tck`` parked under traffic and the
       TRST, IDLE, SIR sequence. The four-state reset simulation. ``+test=ring``
       access on the first allowed edge
   * - 7
     - Switching to bist while the skid holds 20 beats lets March C- overwrite
       them, and back in func the lane sends the pattern with old metadata.
     - medium
     - The mode reaches ``clk`` through a synchronizer, and every change holds
       the datapath in reset for 16 cycles with ``ing_tready`` and
       ``egr_tvalid`` low. BIST results stay out of that reset. The drain, then
       switch procedure is stated.
     - ``+test=mode``, a switch to bist and back after draining and one under
       traffic. Nothing transfers during the hold, traffic restarts clean and
       the BIST results are readable
   * - 8
     - With a bus per lane and a pairs, quads and root merge in one row, the
       worst north cut carries about 1,730 wires and the south about 1,350,
       against bands planned for 1,100 and 750.
     - medium
     - Every merge is a chain toward the centre. The recount from the port
       widths gives 1,267 and 885 wires, so the bands are 48 um and 34 um. The
       trial placement has since changed the lane outline, so the bands are
       recounted with the top's first floorplan.
     - global route congestion run of the top, no overflow in the bands. On
       the first floorplan (north band 35.64 um) the north band overflowed in
       2,696 gcells (run r15); at 52.92 um it is clear (run r17), and the
       whole global route ends without overflow once M7 over the lanes is
       free to the router (run r22)
   * - 9
     - A 128-byte IPv6-to-IPv4 packet needs input beat 1 for output beat 0 and
       leaves at 17 cycles. An ICMP error takes two passes. A zero-checksum IPv4
       UDP packet would need the whole packet summed first.
     - medium
     - A cycle is freed for the wait. The 16-cycle bound holds for one-pass
       packets, an ICMP error is bounded per pass plus the recirculation path,
       and zero-checksum IPv4 UDP is dropped and counted.
     - ``+test=latency`` figure at most 16, ``+test=errors`` for the ICMP bound
       and the zero-checksum count
   * - 10
     - The SRAMs' 50 ps hold on 1,056 inputs a lane would take about 5,000 delay
       cells and scan shift hold about 1,800 more, so a lane counted at synthesis
       misleads the choice of ``LANES``.
     - medium
     - The macros' clock pins are taken early from the tree. ``LANES`` comes
       from the projected placed count and the outline from the trial
       placement's cell area.
     - trial placement report, hold cells and placed count a lane, and the
       ``LANES`` table
   * - 11
     - Every lane holds ordinary packets behind a small ICMP error. The first
       passes cannot leave while the FIFO is full, the order list waits for
       them, no skid drains, and the lane kept for the head has no room, so the
       engine deadlocks.
     - high
     - Every lane keeps 21 beats and one pass record that fresh passes never use,
       and a second pass may go to any enabled lane that still has them
       (``in_rc_room``). A pass that may be an ICMP error holds one of ``LANES``
       tokens until its answer, or its second pass's answer, leaves the lane, so
       a lane without ``in_rc_room`` holds a second pass and, with every lane
       enabled, a waiting head always finds a lane. While the head waits, one
       such lane takes no fresh pass.
     - ``+test=errors``, lanes filled with small ICMP errors behind ordinary
       packets under throttled ``egr_tready``, finishing under the watchdog
   * - 12
     - The order entry is written at dispatch, before it is known whether the
       pass produces output. The ICMP type may lie beyond the first beat behind
       two tags and IPv4 options, and a zero-checksum UDP packet is dropped after
       dispatch, so an empty entry cannot be marked in time.
     - high
     - Every pass gets an ordinary entry, and the lane answers each pass in its
       own order with a packet or one ``out_skip`` token. A second pass gets a
       new entry.
     - ``+test=errors`` with the ICMP type outside the first beat and
       zero-checksum UDP packets among others, with the order check
   * - 13
     - Capturing on ``clk`` and ``ring_clk`` in the same cycle from independent
       clock pins leaves only the 8 ps hold uncertainty across the crossings.
     - medium
     - The test program pulses one of the two clocks in each capture cycle, and
       the capture SDC keeps them asynchronous with ``set_max_delay`` on the
       crossings.
     - sign-off setup and hold in capture mode
   * - 14
     - Two ring writes to one node in consecutive frames arrive while the first
       is still crossing into ``clk``, and the second is lost without a trace.
     - medium
     - A write to a busy node is refused with bit 9 set and the pending value
       kept. The minimum write spacing (10 ring cycles, header to header) is
       stated.
     - ``+test=ring``, back-to-back writes to one node (refused and kept) and
       writes at the stated spacing (never refused)
   * - 15
     - A shrinking packet that starts in segment 1 waits for realignment and
       then for its third segment, and leaves at 17 cycles.
     - medium
     - The lane carries the third segment alongside the first realigned beat,
       so the realignment cycle replaces the wait.
     - ``+test=latency`` over every size and both start segments
