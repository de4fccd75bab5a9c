Run r26: the top's first detailed route, GDS and whole sign-off run
==================================================================

Run r26 took r24's global route (r22's synthesis and placement, r24's tree) through
detailed routing on M2 to M7, fill and GDS, 14 threads on cores 0 to 13
(``make -f flow/flow.mk top-final top-chains``). It repeats r25, which was stopped in
its third pass, and its passes gave the same counts.

Detailed routing
----------------

The router ended without a violation after 14 passes in 1 h 46 min (peak 33.7 GB):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 80116.   (pass 1)
   [INFO DRT-0199]   Number of violations = 18379.   (pass 2)
   [INFO DRT-0199]   Number of violations = 15567.   (pass 3)
   [INFO DRT-0199]   Number of violations = 923.     (pass 4)
   ...
   [INFO DRT-0199]   Number of violations = 0.       (pass 14)
   Total wire length = 3183012 um.
   Total wire length on LAYER M7 = 142006 um.
   Total wire length on LAYER M8 = 0 um.
   Total number of vias = 1813201.

Unpowered channel rows
----------------------

The flow's final report then stopped in its drop analysis:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance FILLER_1307_6246/VDD at location (340.038um, 355.050um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

The cells named lie in the channel west of lane 0. The channels lose their rows before
placement (``lanes.tcl``), and the tree stage gives them back for the clock feeds
(``clock.tcl``, 6,240 rows). The power grid had been built before that, so the
restored rows had no M1 and M2 rails: a query of the routed database found only the
M5, M7 and M9 straps in channel 0. Every cell placed in a channel (clock feeds,
channel buffers, fill) had no supply, and the rows had no tap cells either. The GDS
was written from the finished database by the flow's ``do-gds`` step by hand, so that
the rest of the sign-off could run.

Fix, in run r27: ``pdn.tcl`` adds the channel rows before pdngen and
``pdn_post.tcl`` (``POST_PDN_TCL``) removes them again, so every channel has its rails
(tried on r22's floorplan: 6,240 rows added, rails present, none left after), and
``clock.tcl`` puts a tap cell at the west end of each restored row.

Sign-off
--------

``signoff run signoff/hse_top.toml -j 10 --record`` on this database, from a checkout
of the run's commit (578eb6b), printed these lines (excerpts):

.. code-block:: text

   OPEN  size         1 of 2 items passed
         fail cells: 85435 cells (at most 54000), buffers and ties aside
   ERROR rtl          [[inserted]] ports: u_lane*/scan_in* matches no port of the final netlist
   ERROR equiv        the same
   PASS  design       14 of 14 items passed
   PASS  structure    7 of 7 items passed
   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  placement    3 of 4 items passed
         fail taps: 43610 cells lie on a well with no tap cell (LEF class CORE WELLTAP):
         wire10973 at (741.582, 372.33), clkbuf_regs_8_ring_clk at (344.844, 201.96), ...
   FAIL  grid         5 of 7 items passed
         fail connected/VDD: 2000 pins and shapes are cut off: FILLER_248_6246/VDD, ...
   PASS  macros       7 of 7 items passed
   FAIL  lvs          5 of 7 items passed
         fail wells: 93 n-wells reach no tap (fill every row): 342.954,126.09 um, ...
         fail opens: 2 of 114289 nets open: VDD (clkbuf_regs_13_ring_clk/VDD on M1 at
         1011.312 225.450 um does not reach port VDD), VSS (...)
   FAIL  crossings    17 of 18 items passed
         fail other/scan_lockup_*: scan_out: matches no crossing that an earlier entry
         has not taken
   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   1 of 25 items passed
         fail slew/func/SS: 13503 pins over; worst u_recirc/wire4251/A 3.157 ns (at most 0.32)
         fail capacitance/func/SS: 13 pins over; worst u_recirc/far_segment[0][18]/QN 58.8 fF
   FAIL  slack        59 of 84 items passed
         fail setup/func/SS: -1.2945 ns, recirc_dp_rst$_DFF_P_/QN to u_recirc/rc_grant[1]/D;
         11153 of 42745 endpoints miss, by 2917 ns in all
         fail output_setup/func/SS: -0.29094 ns, u_egress_merge/_97810_/QN to egr_tdata[326]
         fail hold/func/FF: -0.1784 ns, u_ring_node/stat_copy[146]/QN to stat_copy[143]/SI
         fail hold/shift/SS: -0.31278 ns, u_ring_node/stat_hold[55]/QN to stat_copy[55]/D
         fail output_setup/shift/SS: -1.142 ns, scan_lockup_80/Q to scan_out[7]
   PASS  corners      17 of 17 items passed

The run was then stopped by the machine's out-of-memory killer (``Killed process
10679 (python3) ... anon-rss:14866724kB``), beside a CI run and the tree stage of r27,
so it wrote no ``report.json``, no verdict line and no row of ``runs/signoff.csv``. The per-mode figures below come
from the timing tables that it had written (``timing/MODE/CORNER/sta.tsv``):

.. list-table::
   :header-rows: 1

   * - mode
     - setup at SS
     - hold at SS
     - hold at FF
   * - func, bist
     - -1.2945 ns, 11,153 endpoints
     - -0.2003 ns, 2,678 endpoints
     - -0.1784 ns, 3,653 endpoints
   * - capture
     - met
     - -0.2003 ns, 2,678 endpoints
     - -0.1784 ns, 3,653 endpoints
   * - shift
     - met (scan_out -1.142 ns)
     - -0.3128 ns, 2,943 endpoints
     - -0.3094 ns, 3,928 endpoints

The checks that had not reported were run again on the same database with the
configuration of this commit (``signoff run ... -j 4 --only drc,routing,placement,power,ir,clocks,sdc,constrained,exceptions,crossings,equiv,rtl``):

.. code-block:: text

   FAIL  equiv        5 of 6 items passed
         fail macros: 72 of 5748 macro inputs differ from the synthesised netlist:
         u_lane[5].u_lane/scan_in[0], ...
   FAIL  rtl          3 of 6 items passed
         fail outputs: 708 of 727 outputs differ from the RTL
         fail registers: 1436 of 18554 registers' next states differ from the RTL
         note: 39 registers of the RTL have no partner: u_dispatch.last_lane[1][1], ...
   PASS  crossings    18 of 18 items passed
   PASS  power        5 of 5 items passed
         note: each hse_lane counts with the 69.28 mW of its own run
   FAIL  placement    3 of 4 items passed
         fail taps: 43610 cells lie on a well with no tap cell (LEF class CORE WELLTAP)
   ERROR ir           0 of 2 items passed
         error drop/VDD: VDD is not in one piece; see the check grid
         error drop/VSS: VSS is not in one piece; see the check grid

``drc``, ``routing``, ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` had not
reported when this record was committed (the deck had reported on 406 of the top's
1,282 windows).

Two misses were in the configuration rather than the design. ``[[inserted]]`` takes
only the top's own ports, so ``u_lane*/scan_in*`` stopped ``rtl`` and ``equiv``; it is
removed (ecd0644), and the lanes' rewired ``scan_in`` pins now count among the compared
points, a pending row marked ``tool:``. The lockup crossing listed ``scan_out`` as a
destination that no ring-clock lockup reaches; it is removed as well.

Own checks on the same netlist and database, all from that commit except
``check_floorplan.py``, which ran with the fixes of ecd0644:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check_chains.py`` (``make -f flow/flow.mk top-chains``)
     - pass: 8 chains of 12,198 to 12,199 flops (0.01% spread), 81 lockups, one at every
       crossing, 72 lane chains visited, chain file agrees with the database
   * - ``chain_sim.py --level top``
     - pass: flush and pattern through all 8 chains (48,892 shift cycles, 609 s)
   * - ``bist_sim.py --level top``
     - pass: March C- on every macro reports all good, then a stuck cell planted at
       address 37 of lane 5's ``u_sram_s1_even`` is reported at that macro and address
       through the TAP and the ring (602 s)
   * - ``reset_sim.py --level top``
     - pass: no control output unknown after reset (318 s)
   * - ``check_slvt.py``
     - pass: 17,315 of 108,390 cells, 16.0%
   * - ``check_floorplan.py top``
     - pass: channels 11.34 um, strip 3.500:1, bands, pin sides, keep-outs, layers
       (nothing on M8 or M9 but supply), scan flops. It first stopped on
       ``$(HSE_LANE_HALO)`` in the config, and its chain trace, which stops at a macro,
       reported every top chain open; both fixed in ecd0644. On the routed lane it
       fails utilization, 57.6% against 54% +/- 3
   * - ``shift_drop.py`` (top, bump feeds)
     - fails: ``[ERROR PSM-0069] Check connectivity failed on VDD``, the channel cells
   * - ``flat_timing.py`` (func)
     - fails: slow corner setup -1,323.8 ps (``egr_tdata[326]``), hold -1,017.7 ps
       (``u_egress_merge/slot_valid[1][0]``); fast corner setup -1,000.3 ps, hold
       -695.3 ps. The hold figure is far below sign-off's (-0.178 ns at FF in func),
       and the difference was not analysed

.. image:: r26_top_route.png
   :width: 900

The routed top drawn by ``scripts/layout_picture.py`` from ``6_final.def``: the six
lanes in the middle, the north and south bands full of logic and fill, and the west
block in the south band beside lane 0. At this width the routing covers the whole die.

Not checked in this run: the top's setup and hold after routing were read only
through the sign-off run above; no ECO was tried.

Run r27: channel rails and taps, the grant register, hold repair
---------------------------------------------------------------

r27 (``make -f flow/flow.mk top-final top-chains``, 4 threads) builds the top from
synthesis with the fixes above, the grant register of ``hse_recirc`` and hold repair
after the tree. Its grid stage added and removed the 6,240 channel rows
(``FLW-0940``, ``FLW-0942``), and placement ended at -845.89 ps, TNS -158.6 ns
(``3_detailed_place.rpt``; r22: -955.05 ps). The tree stage was stopped once to add
the tap cells and started again from r27's placement. Timing read by hand on r27's
placement (``report_checks`` with the placement's parasitics) shows what leads now:

* -580.5 ps into ``u_recirc/granting`` from lane 0's request register
  ``u_lane[0].port_rc_req``: about 375 ps of repeated wire from lane 0 to the centre,
  the round-robin request logic, and 350 ps more on one repeater to the register in
  the north band (y = 402.6 um).
* -692.8 ps into ``u_recirc/rc_grant[1]`` from ``recirc_dp_rst`` (north band,
  y = 375.6 um), the synchronous reset of the grant registers, which lay in the south
  band in r24's placement.

Both cross the strip from band to band in one cycle, so the grant decision itself
needs a register stage for the lanes' requests (a change of the recirculation timing
that the specification must take first); neither is a sizing problem.

The tree stage (39.8 minutes at 4 threads) then gave:

.. code-block:: text

   repair_timing ... -setup -max_iterations 800      (1,660 s)
       final | ... | -514.773 | -36157.7 | -72577.1 | 1769 | u_recirc/granting$_SDFF_PP0_/D
   [INFO RSZ-0046] Found 10256 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 14294 hold buffers.
       final | 6 | 14294 | 0 | +0.4% | -350.139 | -117833.031 | u_ring_node/stat_copy[50]$_SDFFE_PP0P_/D
   cts final report_wns   wns max -1050.96
   cts final report_tns   tns max -1169206.88

Setup stood at -514.8 ps after its repair and at -1,051.0 ps in the stage's final
report, after the hold repair, the move of repair buffers out of the channels and
legalization, and which paths lost it was not analysed. Hold repair is off again
(``HSE_HOLD_REPAIR = 0``). The channel fix holds on this database: ``check_power_grid``
finds all shapes on VDD and VSS connected, with a tap cell in each of the 6,240
restored rows, where r26's final report had stopped on cut-off cells.

Global routing of that tree (4 threads) converged much more slowly than r24's: 1,370
overflowing gcells after round 5 (r24: 983), 100 after round 10 (38), 97 after round
15 (8), 73 after round 20 and 63 after round 25 (none after 18 in r24). At round 15,
52 lay horizontally in the south band (egress merge and recirculation nets) and 27
over the lanes at zero capacity, 19 of them over lane 2. The run was stopped there,
since its tree stage had already shown that the hold repair has to go; whether the
14,294 hold buffers or the channel rails on M1 and M2 slowed the router was not
separated.
