# Kecapi-HSE

Kecapi-HSE is a NAT64 header-swap engine for ASAP7 at 1.06 GHz. It takes packets from the
parser as two 256-bit AXI4-Stream segments a cycle with 64-bit metadata holding the binding,
dispatches each packet to one of `LANES` identical hardened lanes (6, set by the sizing rule of the
specification), translates IPv4 to IPv6 or back (RFC 7915, addresses per RFC 6052, incremental
checksums), sends ICMP errors round a recirculation bus for a second pass, and returns the packets
to the traffic manager in order. Each lane buffers beats in four 64x256 SRAMs. A 16-bit register
ring carries configuration and counters, and an IEEE 1149.1 TAP selects the test modes and runs
March C- BIST on all macros (24 at six lanes). The levels are `hse_lane` (hardened partition) and
`hse_top`.

<img src="runs/r18_lane_route.png" width="120" alt="hse_lane routed, run r18">

*`hse_lane` routed (run r18): logic on the west, the four SRAMs stacked on the east edge.*

**Status: not signed off.** RTL, testbench, model, constraints, scan stitching and the flow stages
to GDS are in place at both levels. The lane of the current flow has been routed with no violation,
finished to GDS with its views and run through `signoff` whole (r18): DRC, LVS, IR drop,
equivalence, gate simulation and the bench pass, and `slack`, `electrical`, `clocks`, `rtl`, `size`
and `mutants` fail with the figures below (`SIGNOFF FAIL`). With the mutants brought to the bar by a
bench change, the same lane's whole run ends `SIGNOFF OPEN hse_lane (not signed off): 23 passed; open:
size, rtl, slack, clocks, electrical`, every miss on the pending list. The four-state reset, chain and
shift-drop checks pass on that lane. The top has been placed on a taller strip with its west block in
the south band and clock feeds over the channels, and taken through its clock tree: its global
route, which overflowed in 12,794 or more gcells in r15, ends without overflow since the router may
use M7 over the lanes (r22 to r24), and its detailed routing has started (r25). The top has no
finished route, GDS or whole sign-off run yet, and its timing is far from closed (-797.6 ps with the
global route's parasitics, r24). The RTL is frozen (`doc/plan.rst`, RTL freeze). The design is four to five times the planned size. The
open items are listed below and in `signoff/pending`.

## Targets against measured results

Figures come from the commit that adds them. Run names refer to `runs/`; "bench" is
`signoff run signoff/hse_top.toml --only design,bench,mutants,coverage` on that commit.

| target | required | measured | from |
|---|---|---|---|
| core clock at SS with OCV | 0.943 ns | lane sign-off: setup WNS -126.0 ps in func and bist (1,674 endpoints, shift bank select fanout), hold -28.4 ps in shift at FF (one endpoint, `ring_rst` synchronizer); top: -955.05 ps placed (TNS -308.2 ns) and -442.8 ps after the clock tree and its repair (TNS -206.9 ns, 4,179 endpoints), far outside 5% | r18, r22, r23 |
| ring clock, TCK | 4 ns, 20 ns | lane: met in sign-off; top not read separately | r18 |
| modes | func, shift, capture, bist | one SDC set per mode and level; `signoff --early` in CI at both levels; the lane's whole sign-off times all four | CI, r18 |
| grow mix throughput | at most 1,500 cycles per 1,000 passes | 1,359 | bench, `test=workload` |
| shrink mix throughput | at most 8,000/`LANES` = 1,333 | 1,357 (missed by 2%) | bench, `test=shrink` |
| first-beat latency | at most 16 cycles | 16 | bench, `test=latency` |
| mutants | 26 of 30, 14 of 20 in control | top: 26 of 30, 19 of 20 in control; lane: 29 of 30, 20 of 20 in control (25 of 30 in r18, before the bench runs added since) | bench, r18 |
| coverage | 90% of lines and branches | 99.32% lines, 98.67% branches | bench |
| lane utilization | 54% | 54.0% | r02 |
| top channels | at most 12 um | 11.34 um, with rows only in the control-fence band | r05, r19 |
| SLVT share | at most 28% of cells | lane 17.1% (r04), top 21.4% placed (r10, `scripts/check_slvt.py`) | r04, r10 |
| routing layers | lane M1-M6, top M1-M7, M8-M9 power | lane routed on M1-M6 (sign-off `routing` passes); top grid M7-M9 | r18, r05 |
| static IR drop | lane 0.6%, top 1.8% per rail, func and shift | lane func: passes in sign-off at 69.3 mW; lane shift: VDD 0.356%, VSS 0.315% on the routed lane (`scripts/shift_drop.py`); top not analysed | r18 |
| scan chains | 12 a lane, 8 at the top, within 2% | lane 12 chains, chain file agrees with the routed database; top 8 chains of 12,198 to 12,199 with 81 lockups at placement | r18, r17, r19, r22 |
| placed cells | about 210,000 | lane 117,953 routed (r07); top 138,354 instances after its clock tree (r15); about 850,000 at six lanes | r07, r15 |
| size check (synthesized, 1.5x limit) | lane 72,000, top 54,000 | lane 104,260 synthesized and 93,967 routed (buffers and ties aside), top 86,290 (missed) | r05, r18 |
| chain and BIST simulation on the final netlist | pass | chain flush and pattern pass through all 12 chains of the lane's final netlist (r18); top not routed. March C- reports a planted fault at its macro and address through the TAP and the ring on the synthesized six-lane top, and in the bench, which plants it in all four macros of one lane (`test=bist_fault`) | `scripts/chain_sim.py`, `bist_sim.py`, bench |
| four-state reset simulation | no control output unknown after reset | passes on the lane's final netlist (r18); top not routed | `scripts/reset_sim.py` |
| DRC, LVS, antennas | clean | lane: no routing violation, sign-off `drc`, `lvs` and `routing` pass (antenna N/A for the kit) | r18 |

## What is closed and what is open

Closed in this state of the repository:

* Specification (`doc/plan.rst`, `doc/interface.rst`), integration notes (`doc/integration.rst`) and
  the design review table (`doc/design_review.rst`).
* Reference model (`model/`) and the case files it generates (`tests/cases/`).
* Full RTL of both levels at `LANES` = 6, general for 6 to 8 lanes, and a testbench of twelve runs.
  Mutants of both levels' draws and coverage meet their bars; the top's run in CI.
* Constraints for every mode at both levels, with a written reason above each exception.
* Lane floorplan, pins, macro stack, power grid, scan stitching with lockups, placement, clock tree,
  routing, GDS and views (LEF, slow, fast and typical Liberty, chain file) (r02 to r07, r16, r18).
  Top strip, bands, lane row, pins and grid for six lanes (r05, r08, r17).
* Sign-off configurations for a whole run at both levels: inserted scan ports, lockup latches,
  crossings with their schemes, power workload and the top's bump feed points
  (`signoff/hse_top.bumps.toml`, generated by `scripts/bump_sources.py`).

Open (figures in `signoff/pending` and `runs/`):

* The lane's sign-off misses (r18): setup -126.0 ps on the shift bank's stage select fanout (1,674
  endpoints), hold -28.4 ps on `ring_rst` into its `clk` synchronizer in shift mode, 391 data pins and
  one clock pin over their slew limits, the `rtl` check, which finds 282 registers differing through
  16 that synthesis removed or merged (equivalence with the synthesized netlist passes). The lane's
  mutants were at 25 of 30 in r18. Three bench changes since then catch four more
  (`signoff run signoff/hse_lane.toml --only lock,design,bench,mutants`, 29 of 30): `test=errors`
  sends its cases a second time under egress backpressure (`hse_lane_out.sv:96`, a lane that still
  owes the skip token of a recirculated pass sending its next pass on the recirculation bus); eight
  ICMPv6 errors leave first-pass outer IPv4 headers whose sums make the 20-byte checksum fold carry
  from chosen bits or not at all (`hse_builder.sv:137` and `:143`); and `test=bist_fault` plants its
  stuck cell in all four macros of lane 5 (`hse_mbist.sv:151`, one macro's fail flag never set).
  The survivor `hse_shift_bank.sv:180` sets the byte count of a beat that does not end its packet
  to 0 instead of 64; by reading the RTL, that count reaches `out_bytes` and `rc_bytes` only on
  segments that do not end a packet, where the interface leaves them undefined, so no test at the
  ports can catch it (not proved by a tool).
* The top has no detailed route, GDS or whole sign-off run yet. r17 raised the north band to
  52.92 um, moved the west block into the south band and put every clock pin of the lane row on a
  feed cell over its channel; r19 to r21 kept the rows across the lane row to the control-fence band
  and gave each channel's loads of a shared control net a buffer of their own, so no net crosses a
  lane horizontally. Global routing still stopped with hundreds of overflowing gcells over the lanes
  (554 after 10 rounds in r21). The cause (r22): the global router gave no M7 track over any lane
  while M7 was the highest layer that it routes, and every M7 track there once M8 was added, so
  every wire between the bands had to use a channel. With M8 given to the router at no capacity
  (`flow/top/fastroute.tcl`) the top's global route ends without overflow (r22, r23). Both runs then
  stopped in the flow's legality check on clock trunk cells that lay on each other, because
  `flow/top/clock.tcl` set each cell's orientation after its location, which moved the cells of
  mirrored rows one row down (r23). With the order fixed, r24's tree and global route of r22's
  placement pass the check (no overflow after 18 rounds). Its detailed routing ended its first pass
  at 81,957 violations after 31 minutes (32.5 GB at 14 threads), with 1,385 um of signal wire on M8:
  the detailed router takes its layers from the database, where the global-routing setting had made
  M8 the highest signal layer. The route stage now sets M2 to M7 first
  (`flow/top/route_layers.tcl`), and r25 routes r24's global route again: its first pass ended at
  80,116 violations with nothing on M8 (34.7 minutes), mostly on M2 to M4, its second at 18,379,
  and the route had not ended when this state was committed.
* Top timing after the tree and its bounded setup repair: -442.8 ps, TNS -206.9 ns, 4,179
  endpoints (r23; -955.05 ps and TNS -308.2 ns placed, r22), led by the recirculation grant logic,
  whose path from `recirc_dp_rst` to `u_recirc/rc_grant[1]` crosses the strip three times (wires of
  about 650 um at 216 to 221 ps each at placement). That needs a register stage in the grant, an
  RTL change whose reason is this report. Hold at the top is not repaired yet
  (`HSE_HOLD_REPAIR = 0`). Since r22 the top is built on the routed lane's own views (r18).
* The lane's detailed route needs about 40 GB (r18: 39.6 GB), most of the machine, so it runs alone.
* The post-route ECO stage (`HSE_ECO=1`, `flow/scripts/eco.tcl` and `eco_route.tcl`) repaired the
  routed lane's timing but its detailed route needs more than the machine's 47 GB, so it is off.
* Flat timing, the top's shift-mode drop and the top's chain, BIST and four-state simulations wait
  for the routed top.
* Size. The lane synthesizes to 104,260 cells against 24,000 planned, the top to 86,290 against
  18,000. The front carries the beat and its look-ahead segment through five register stages, and
  the egress merge and recirculation FIFO hold full beats with their metadata.
* Shrink mix throughput, 1,357 cycles per 1,000 passes against 1,333 at six lanes. A second pass's
  second beat holds the broadcast in the cycle a lane frees, and the aging rule leaves no way round.
* `hse_shift_bank` loses the first beat of a pass that arrives in the cycle after it flushes a
  growing pass. The dispatcher leaves a lane idle for that cycle, and the specification makes the gap
  a lane rule; the shift bank itself is not corrected yet. This is the likely cause of the 1,166-byte
  ICMPv6 error that an earlier probe saw leave after its first pass only.
* About 4,900 hold buffers in the stitched lane (r06), 7,841 after the tree in the rebuild (r16), on
  scan paths and on paths between `clk` and `ring_clk`, whose trees differ by about 180 ps (r04).
* Forward progress is guaranteed only with every lane enabled in `LANE_ENABLE` (see
  `doc/interface.rst`).
* An IPv4-to-IPv6 ICMP error whose embedded IPv4 header with options ends past byte 96 is dropped.
  RFC 7915 would translate it.
* The lanes are named `u_lane[0].u_lane` .. by the generate loop, not `u_lane_0` ..
* Mutant survivors of the current draw (`signoff run signoff/hse_top.toml --only mutants`):
  `hse_egress_merge.sv:409` (the write enable of `used[4]` stuck on; it shows only after a core
  reset of one cycle, below the specified minimum, since `out_ready` is cleared in the first reset
  cycle), `hse_lane_out.sv:246` (`in_rc_room` of lane 4 high during `dp_rst`; only a waiting
  recirculated head reads it, and none can exist then), `hse_shift_bank.sv:232` (`pass_recirc`
  stuck at 1; it reaches the record only when the record is written after the first beat, which was
  not analysed), `hse_ring_node.sv:235` (the counter snapshot taken every cycle; by reading the bench, every
  counter read follows a drain, so a later snapshot reads the same values) and `hse_parser.sv:588`
  (bit 1 of the next beat index stuck at 1; indices of 4 and up are only compared against 3 and 4,
  so it shows only when a beat without a start reaches the parser first after a reset). None has a
  test yet; the analyses are by reading the RTL and the bench, not by a run.

## Using the repository

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS counts as signed
off), OpenROAD-flow-scripts in `$FLOW_HOME` with the asap7 platform, Yosys with `read_slang`,
OpenROAD, Verilator, Python 3 and KLayout's Python module in `$PYTHON_EXE` (layout pictures).

The test command, which CI runs through `.ci/run`, is:

    make -j2 ci

It checks the model and the committed case files, runs `signoff` on the design and the testbench
with mutants and coverage, takes the lane through synthesis, scan stitching and placement and the top
through synthesis, runs `signoff --early` on both, and holds the placed lane to the floorplan and
scan targets (`scripts/check_floorplan.py`, `scripts/check_chains.py`). With `-j2` the testbench
runs beside the lane's synthesis and placement, which are the two long parts. A clean clone with
an empty HOME took 34 minutes on a machine shared with a top placement (commit 15920f6), 32
minutes on an otherwise idle one (commit 60b5d6f), 31.5 minutes on seven cores beside a top
run (commit 48f4a7f), and 35.6 minutes on four cores beside the top's detailed routing (commit
2d12f15).

Other targets: `make cases` regenerates the case files; `make -f flow/flow.mk` with `lane-place`,
`lane-cts`, `lane-grt`, `lane-route`, `lane-final`, `lane-views`, `lane-chains`, `top-netlist`,
`top-place` to `top-final` and `top-chains` runs the flow by stage, each redone only when the
content of its inputs changes. `make signoff` rebuilds both levels to GDS and runs `signoff` whole
at each level and the project's own checks, and `make handoff` collects GDS, LEF, Liberty, netlists,
SPEF, SDC and chain files into `build/handoff`. `make signoff` has not been run to its end yet.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | testbench and the SRAM model |
| `model/`, `tests/cases/` | reference model, its generator and the cases it writes |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/` | ORFS settings, hook scripts, stage runner, floorplan check, layout picture |
| `signoff/`, `designs/` | sign-off configuration and locked limits, design descriptions |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and records |
