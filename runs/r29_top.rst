Run r29: the lane row's channels, repair after global routing, the edge rows' rails
===================================================================================

Run r28's sign-off (``runs/r28_top.rst``) pointed at four faults of the flow rather than the
RTL, and r29 takes the top from synthesis to global routing with fixes for them:

* The recirculation bus crossed the lane row from the south band to its FIFO in the north band
  down a channel on M3 (346 um of 515, 1.40 ns after its last buffer). The global route stage now
  keeps a tenth of M3's tracks in the channels (``flow/top/grt_layers.tcl``), so that such
  crossings go to M5 or to M7 over the lanes.
* The repair after global routing is off at the top, since the stock one repairs hold too, so
  nets kept their placed buffering after routing (15,149 pins over the slew limit in sign-off).
  ``flow/top/grt_repair.tcl`` now repairs slew, capacitance and setup on the global routes.
* The first row above the lanes had no via from its VSS rail to the M5 straps (159 mV of drop).
  The core grid's straps now reach to half the lanes' halo north and south (``flow/top/pdn.tcl``).
* ``constraints/hse_top/flow.sdc`` timed hold from ``tck`` into ``ring_clk`` (the TAP mode into
  ``ring_rst_q``, -529 ps at FF on r28's global route), unlike ``tck`` into ``clk``. It now has the
  same bound and no hold check.

We ran it with 4 threads (``make -f flow/flow.mk top-grt``) from commit c64a765 with the grid
change of 9fb01b7. The global route trials below ran with the settings that each names, committed
in 6c25295 (M3 alone) and e5cbb2e (overflow allowed in the hook's incremental routes).

Placement and tree
------------------

Synthesis, placement and the tree's setup repair gave r28's figures to the picosecond, since
neither the grid nor the flow constraints' new exception changes what placement and repair see:

.. code-block:: text

   wns max -388.36      tns max -63462.66      (3_detailed_place.rpt)
   final | ... | -317.196 | -30615.1 | -46026.8 | 1185 | u_lane\[5\].u_lane/in_sel[1]   (4_1_cts.log)

On the floorplan both edge rails have their via stacks now: the VSS M5 straps begin at
374.737 um (r28: 375.129), with M3 stubs on the rail at 374.76 um and on the rail at 66.96 um
below the lanes.

Global route, first trial
-------------------------

The first trial also kept half of M5's tracks in the channels. The router's resource table then
read M5 at 13 times its tracks, after more than 1,000 warnings of the kind

.. code-block:: text

   [WARNING GRT-0114] Underflow in reduce: cap, reducedCap: 0, 65533
   M5         Vertical     14156067      184581071          -1203.90%

A region adjustment that takes more than what the grid's straps have left in a gcell wraps the
16-bit capacity. The M5 setting was dropped and the stage run again; M3 read 28.17% reduced, as
expected, with no warning.

Global route, second trial
--------------------------

.. code-block:: text

   [INFO GRT-0096] Final congestion report: ... Total 66800375  5421043  8.12%  0 / 0 / 0
   [INFO GRT-0018] Total wirelength: 3408961 um
   [INFO GRT-0303] Global routing runtime = 00:20:27
   HSE GRT before repair
   worst slack max -570.93
   u_recirc/wire3196/A    320.00 1848.50 -1528.50 (VIOLATED)

The route converged in 13 extra rounds without overflow (r28 needed 18), and before the repair
setup stood at -570.93 ps (r28's stage report: -566.96 ps). ``repair_design`` then ran for about
35 minutes over 121,000 nets, and the incremental route after it stopped the stage:

.. code-block:: text

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   violation type: Horizontal congestion
           srcs: net:u_recirc/net3654
           comment: capacity:0 usage:1 overflow:1
           bbox = (616.1700, 204.0600) - (616.7400, 204.6300) on Layer -

Four gcells over by one, on one repaired net at lane 2's west edge (x = 616.46 um) in the band of
the control fences, where no horizontal layer is free. The incremental routes of
``grt_repair.tcl`` were then given ``-allow_congestion``.

Global route, third trial
-------------------------

The constraint files had changed since the tree stage (the sign-off modes' scan-data
exceptions, which synthesis hashes among its inputs), so the stage runner would have started
again from synthesis. The third trial therefore ran the flow's own target on r29's tree database
(``make -C $FLOW_HOME ... do-5_1_grt`` with the same settings as ``top-grt``). The route itself
repeated the second trial's figures exactly, and the stage stopped at the same place:

.. code-block:: text

   repair_design -verbose
       74000 |     +0.2% |     361 |    1534 |           945 |     46680
   [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   Elapsed time: 1:24:15[h:]min:sec. ... Peak memory: 11963868KB.

No message of ``flow/top/evict.tcl`` and no report of the hook came before the error, so the
incremental route that fails is the one that ``repair_design`` runs itself with global-route
parasitics, which the hook's ``-allow_congestion`` does not reach. The overflow is again four
gcells of ``u_recirc/net3654`` at (616.17 to 618.45, 204.06 to 204.63) um.

Global route, fourth trial
--------------------------

The router's allow-congestion setting is the router's own, which ``global_route`` sets from its
flag on every call, and the incremental routes that ``repair_design`` runs itself read it from
there. ``flow/top/grt_repair.tcl`` now turns it on (``grt::set_allow_congestion 1``) before
``repair_design``. The fourth trial ran the flow's target on r29's tree database as the third did
(4 threads, ``make -C $FLOW_HOME ... do-5_1_grt``). The route repeated the earlier figures exactly
(0 overflow after 13 extra rounds, 3,408,961 um, -570.93 ps before repair), and ``repair_design``
went past the point where the third trial stopped:

.. code-block:: text

   repair_design -verbose
   Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
       74000 |     +0.2% |     361 |    1534 |           945 |     46680
       75000 |     +0.2% |     366 |    1736 |          1114 |     45680
       ...
       80000 |     +0.2% |     396 |    1955 |          1273 |     40680
   Command terminated by signal 15
   Elapsed time: 2:17:06[h:]min:sec. ... Peak memory: 11917928KB.

Up to 74,000 nets it had repaired about 1,500 nets a minute; from there on, about 100 a minute,
so the 40,680 nets left would have taken several hours more. It was stopped, to leave the memory to
a sign-off run of r28, before its setup repair and without writing a database. The slowdown was
not traced; the nets left are those that the first trials never reached, and after 74,000 the
resizer's own incremental routes now run with overflow allowed instead of stopping.

What r29 shows and what it leaves
---------------------------------

* Thinning M3 in the channels costs nothing at global routing: 0 overflow after 13 extra rounds
  (r28: 18 with the same reserve), 3,408,961 um of wire (r28: 3,406,035), setup -570.93 ps before
  any repair (r28's stage report: -566.96 ps). Whether the crossings now run on M5 and M7 was not
  read from the guides.
* The repair after global routing does not finish at the top as written. With the router's
  allow-congestion setting on (fourth trial) it no longer stops, but after 74,000 of about 121,000
  nets it slowed to about 100 nets a minute and was stopped. Why a repaired net of ``u_recirc``
  must run horizontally over lane 2's edge in the fence band, where no horizontal layer is free,
  was not read from its pins.
* r29 was not routed in detail, and its global-route database was not written.

Shift drop on the tree database
-------------------------------

r29 has no routed database, but its grid is complete from the floorplan on, so the top's
shift-drop analysis (``scripts/shift_drop.py --feed bumps``, the same settings as ``make signoff``
uses on r28) was run on r29's tree database ``4_cts.odb``, with placement parasitics for the
cells' loads (the routed r28 used extracted ones):

.. code-block:: text

   hse_top from .../top29/results/asap7/hse_top/base/4_cts.odb
     corner TT at 0.700 V, shift clocks clk 10 ns, ring_clk 10 ns, tck 20 ns, parasitics from placement
     shift power 234.200 mW (27.200 mW from Liberty, 207.000 mW added)
     note: 3904 supply pins of cells added after the floorplan were on no net, and global_connect joined them in the session
   PASS: VDD worst drop 12.079 mV, 1.726% of 0.700 V (limit 1.8%, 12.60 mV)
   PASS: VSS worst drop 12.075 mV, 1.725% of 0.700 V (limit 1.8%, 12.60 mV)

With the edge rows' rails joined to the straps (``flow/top/pdn.tcl``), VSS falls from r28's
4.050% to 1.725% and both rails pass, by 0.07 points. This is a reading before routing: the
routed database and sign-off's own ``ir`` check (func, which read 22.758% on VSS for r28) have
not been run on this grid.

Hold repair trial
-----------------

Hold has not been repaired at the top since r27, where the repair after the tree put in 14,294
buffers. To see what a repair would cost now, ``make -f flow/flow.mk top-hold-trial``
(``flow/scripts/hold_trial.tcl``, 4 threads) read r28's global-route database with the current
flow constraints and global-route parasitics at both corners:

.. code-block:: text

   HSE TRIAL before
   worst slack max -598.98
   worst slack min -455.34
   HSE TRIAL before hold violators: 3446
   [INFO RSZ-0046] Found 8644 endpoints with hold violations.
        1100 |       0 |    2956 |   0 |  +0.1% | -386.714 | -99561.062 | u_ring_node/stat_copy[242]$_SDFFE_PP0P_/D

After 1,100 iterations and 2,956 buffers in about 20 minutes the worst hold miss had not moved from
-386.7 ps, on the top ring node's ``clk`` to ``ring_clk`` copies (``stat_hold`` to
``stat_copy``), and the trial was stopped to free its cores. Those copies cross between two
trees that are balanced separately and clock together only in shift; sign-off reads them at
-0.318 ns in shift. A repair by buffers alone would need several hundred picoseconds of delay on
each of about 270 copies, so the trees' offset at the ring node is the better place to start.
