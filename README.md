# Kecapi-HSE

Kecapi-HSE is an eight-lane NAT64 header-swap engine for ASAP7 at 1.06 GHz. It takes packets from
the parser as two 256-bit AXI4-Stream segments a cycle with 64-bit metadata holding the binding,
dispatches each packet to one of eight identical hardened lanes, translates IPv4 to IPv6 or back
(RFC 7915, addresses per RFC 6052, incremental checksums), sends ICMP errors round a recirculation
bus for a second pass, and returns the packets to the traffic manager in order. Each lane buffers
beats in four 64x256 SRAMs. A 16-bit register ring carries configuration and counters, and an
IEEE 1149.1 TAP selects the test modes and runs March C- BIST on all 32 macros. The levels are
`hse_lane` (hardened partition) and `hse_top`.

<img src="runs/r02_lane_place.png" width="120" alt="hse_lane after placement, run r02">

*`hse_lane` after placement (run r02): logic on the west, the four SRAMs stacked on the east edge.*

**Status: not signed off.** The RTL, testbench, model, constraints and the lane's flow through
placement are in place. The design is three to four times the planned size, and no level has been
through clock tree, routing or a whole `signoff` run yet. The open items are listed below and in
`signoff/pending`.

## Targets against measured results

Figures come from the commit that adds this README. Run names refer to `runs/`; "bench" is
`signoff run signoff/hse_top.toml --only design,bench` on that commit.

| target | required | measured | from |
|---|---|---|---|
| core clock at SS with OCV | 0.943 ns | lane: WNS -42.5 ps after placement, all on the `out_ready` port; top: not placed | r02 |
| ring clock, TCK | 4 ns, 20 ns | constrained; lane ring paths met at placement; top not timed | r02 |
| modes | func, shift, capture, bist | one SDC set per mode and level; `signoff --early` gives PARTIAL with every judged item passing at both levels (lane placed database, top netlist) | `signoff --early` |
| grow mix throughput | at most 1,500 cycles per 1,000 passes | 1,388 | bench, `test=workload` |
| shrink mix throughput | at most 8,000/`LANES` = 1,000 | 1,121 (missed) | bench, `test=shrink` |
| first-beat latency | at most 16 cycles | 16 | bench, `test=latency` |
| lane utilization | 54% | 54.0% | r02 |
| top channels | at most 12 um | not placed | |
| SLVT share | at most 28% of cells | lane 17.4%; top not placed | r02 |
| routing layers | lane M1-M6, top M1-M7, M8-M9 power | lane flow stops at M6 (checked); top configured, not run | r02 |
| static IR drop | 3% per rail at 1.25x worst draw, func and shift | not run | |
| scan chains | 12 a lane, 8 at the top, within 2% | scan flops swapped in; chains not stitched | r02 |
| placed cells | about 210,000 | lane 102,226 placed; top 91,848 synthesized | r02, r03 |
| size check (synthesized, 1.5x limit) | lane 72,000, top 54,000 | lane 104,260, top 91,848 (missed) | r02, r03 |
| chain and BIST simulation on the final netlist | pass | not run | |

`LANES` stays at 8. The plan's rule (the count nearest 210,000 placed cells) selects 6 at these
sizes, but the egress merge and recirculation sides are written for 8 lanes so far.

## What is closed and what is open

Closed in this state of the repository:

* Specification (`doc/plan.rst`, `doc/interface.rst`), integration notes (`doc/integration.rst`) and
  the design review table (`doc/design_review.rst`, fifteen findings with their tests or runs).
* Reference model (`model/`) and the case files it generates (`tests/cases/`).
* Full RTL of both levels, and a testbench of nine runs that all pass on it.
* Constraints for every mode at both levels, with a written reason above each exception.
* Lane floorplan, pins, macro stack, power grid, scan flop swap and placement (r01, r02).

Open (figures in `signoff/pending` and `runs/`):

* Size. The lane synthesizes to 104,260 cells against 24,000 planned, the top to 91,848 against
  18,000. The front carries the beat and its look-ahead segment through five register stages, and
  the egress merge and recirculation FIFO hold full beats with their metadata.
* Shrink mix throughput, 1,121 cycles per 1,000 passes against 1,000. ICMP tokens and the choice
  between fresh and recirculated passes trade this figure against the grow mix.
* The lane's `out_ready` port path (-42.5 ps at placement).
* Forward progress is guaranteed only with every lane enabled in `LANE_ENABLE` (see
  `doc/interface.rst`).
* An IPv4-to-IPv6 ICMP error whose embedded IPv4 header with options ends past byte 96 is dropped.
  RFC 7915 would translate it.
* The lanes are named `u_lane[0].u_lane` .. by the generate loop, not `u_lane_0` ..
* A bench probe once saw an ICMPv6 error of 1,166 bytes leave after its first pass only (1,146 bytes,
  without the second-pass bit), and the engine stop with two ICMP errors outstanding. The sequence
  was the errors cases three times with every lane enabled, a drain, `LANE_ENABLE` written to 0x81,
  then more traffic. It did not recur when the same phase was run after one pass of the errors
  cases, and its cause has not been found.
* The lane's own bench run (`signoff run signoff/hse_lane.toml --only bench`, the top bench with
  the lane as its instance) is not in CI yet; CI runs the lane's design check only.
* Top floorplan and placement, clock trees, routing, GDS, hand-off views, scan stitching and
  lockups, the chain and BIST simulations on the final netlist, the four-state reset simulation,
  flat timing, IR drop in functional and shift modes, coverage, and a whole `signoff` run at
  either level.

## Using the repository

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS counts as signed
off), OpenROAD-flow-scripts in `$FLOW_HOME` with the asap7 platform, Yosys with `read_slang`,
OpenROAD, Verilator, Python 3 and KLayout's Python module in `$PYTHON_EXE` (layout pictures).

The test command, which CI runs through `.ci/run`, is:

    make ci

It checks the model and the committed case files, runs `signoff` on the design and the testbench
with mutants, takes the lane through synthesis and placement and the top through synthesis, runs
`signoff --early` on both, and holds the placed lane to the floorplan and scan targets
(`scripts/check_floorplan.py`). A clean clone with an empty HOME took 52 minutes, mostly the lane's
synthesis and placement.

Other targets: `make cases` regenerates the case files; `make -f flow/flow.mk lane-place`,
`lane-cts`, `lane-views`, `top-netlist` and `top-place` run the flow by stage, each redone only
when the content of its inputs changes. `make signoff` (the full rebuild to GDS) is not written
yet.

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
