#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
import tomllib

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", os.path.abspath(__file__), *sys.argv[1:]])

# TARGETS
LANE = {
    "utilization_pct": 54.0,
    "chains": 12,
    "macro_gap_um": 2.0,
    "pins": [
        (["in_*"], "north", {"M3", "M5"}),
        (["out_*", "rc_*"], "south", {"M3", "M5"}),
        (["clk", "ring_clk", "rst", "dp_rst", "ring_rst", "ring_in_*", "test_mode", "scan_en", "scan_in*",
          "bist_*"], "west", {"M4", "M6"}),
        (["ring_out_*", "scan_out*"], "east", {"M4", "M6"}),
    ],
}
TOP = {
    "channel_um": 12.0,
    "aspect": 3.5,
    "aspect_tolerance": 0.01,
    "lane_grid_um": (0.432, 8.64),
    "chains": 8,
    "pins": [
        (["ing_*", "clk", "rst_n"], "north centre", {"M3", "M5", "M7"}),
        (["egr_*"], "south centre", {"M3", "M5", "M7"}),
        (["ring_*", "tck", "tms", "tdi", "tdo", "trst_n", "scan_*"], "west", {"M4", "M6"}),
    ],
    "west_units": ["u_tap", "u_ring_node", "u_bist_ctrl", "u_rst_sync", "u_ring_rst_sync"],
}
REPEATER = re.compile(r"(wire|max_cap|load_slew|split|rebuffer)\d+$")
CHAIN_SPREAD = 0.02
SLVT_MAX_PCT = 28.0
POWER_ONLY_LAYERS = {"M8", "M9"}


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, name, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1

    def note(self, name, detail):
        print(f"INFO {name}: {detail}")


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            value = re.sub(r"\$\((\w+)\)", lambda ref: settings.get(ref.group(1), ref.group(0)), match.group(2))
            settings[match.group(1)] = value
    return settings


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def is_supply(net):
    return net is not None and net.getSigType() in ("POWER", "GROUND")


# UTILIZATION
def check_utilization(report, block, target, tolerance):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER",) or master.getName().startswith(("FILLER", "DECAP")):
            continue
        used += microns(block, master.getWidth()) * microns(block, master.getHeight())
    utilization = 100.0 * used / core_area
    report.check(abs(utilization - target) <= tolerance, "utilization",
                 f"{utilization:.1f}% of {core_area:.0f} um2 (target {target:.0f}% +/- {tolerance:.0f})")


# THRESHOLD VOLTAGE
def check_slvt(report, block):
    cells = [inst.getMaster().getName() for inst in block.getInsts()
             if not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith(("TAPCELL", "FILLER", "DECAP"))]
    slvt = sum(1 for name in cells if name.endswith("_SL"))
    share = 100.0 * slvt / len(cells) if cells else 0.0
    report.check(share <= SLVT_MAX_PCT, "slvt share", f"{slvt} of {len(cells)} cells, {share:.1f}% (at most {SLVT_MAX_PCT:.0f}%)")


# MACROS AND KEEP-OUTS
def macros(block):
    return sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                  key=lambda inst: inst.getBBox().yMin())


def check_keepouts(report, block, halo_x, halo_y):
    halo_x = int(halo_x * block.getDbUnitsPerMicron())
    halo_y = int(halo_y * block.getDbUnitsPerMicron())
    blocked = []
    for macro in macros(block):
        box = macro.getBBox()
        keepout = odb.Rect(box.xMin() - halo_x, box.yMin() - halo_y, box.xMax() + halo_x, box.yMax() + halo_y)
        for inst in block.getInsts():
            if inst.getMaster().isBlock() or not inst.isPlaced():
                continue
            if overlaps(inst.getBBox(), keepout):
                blocked.append(f"{inst.getName()} near {macro.getName()}")
        for row in block.getRows():
            if overlaps(row.getBBox(), keepout):
                blocked.append(f"row {row.getName()} near {macro.getName()}")
    report.check(not blocked, "keep-outs", f"{len(blocked)} cells or rows inside a macro halo"
                 + (f", first {blocked[0]}" if blocked else ""))


def check_lane_macros(report, block, gap):
    core = block.getCoreArea()
    stack = macros(block)
    report.check(len(stack) == 4, "macro count", f"{len(stack)} SRAMs")
    wrong = [m.getName() for m in stack if m.getOrient() != "R0"]
    report.check(not wrong, "macro orientation", "all R0, pins facing west" if not wrong else f"not R0: {wrong}")
    edge = [m.getName() for m in stack if microns(block, core.xMax() - m.getBBox().xMax()) > 0.3]
    report.check(not edge, "macro east edge", "flush with the core's east edge" if not edge else f"away: {edge}")
    gaps = [microns(block, upper.getBBox().yMin() - lower.getBBox().yMax()) for lower, upper in zip(stack, stack[1:])]
    report.check(all(g >= gap for g in gaps), "macro stack", "gaps " + ", ".join(f"{g:.2f}" for g in gaps) + " um")


def lane_row(block):
    row = [inst for inst in macros(block) if inst.getMaster().getName() == "hse_lane"]
    return sorted(row, key=lambda inst: inst.getBBox().xMin())


def package_lanes(path):
    match = re.search(r"parameter\s+int\s+LANES\s*=\s*(\d+)\s*;", open(path).read())
    if not match:
        raise SystemExit(f"no LANES parameter in {path}")
    return int(match.group(1))


def check_top_lanes(report, block, settings, lanes):
    row = lane_row(block)
    report.check(len(row) == lanes, "lane count", f"{len(row)} lanes, LANES = {lanes}")
    if not row:
        return
    wrong = [m.getName() for m in row if m.getOrient() != "R0"]
    report.check(not wrong, "lane orientation", "all R0" if not wrong else f"not R0: {wrong}")
    bottoms = {m.getBBox().yMin() for m in row}
    report.check(len(bottoms) == 1, "lane row", "one row" if len(bottoms) == 1 else "lanes at several heights")
    widths = [microns(block, right.getBBox().xMin() - left.getBBox().xMax()) for left, right in zip(row, row[1:])]
    report.check(all(0 <= w <= TOP["channel_um"] for w in widths), "channels",
                 ", ".join(f"{w:.2f}" for w in widths) + f" um (at most {TOP['channel_um']})")

    step_x, step_y = (round(value * block.getDbUnitsPerMicron()) for value in TOP["lane_grid_um"])
    off = [m.getName() for m in row if m.getLocation()[0] % step_x or m.getLocation()[1] % step_y]
    report.check(not off, "lane grid", f"origins on {TOP['lane_grid_um'][0]} x {TOP['lane_grid_um'][1]} um"
                 if not off else f"off the grid: {off}")

    # The merge sides meet in the channel after lane LANES / 2 - 1, which holds the centre line.
    die = block.getDieArea()
    centre = (die.xMin() + die.xMax()) / 2
    west = len(row) // 2
    middle = (row[west - 1].getBBox().xMax(), row[west].getBBox().xMin()) if len(row) > 1 else (0, 0)
    report.check(middle[0] <= centre <= middle[1], "centre channel",
                 f"lanes {west - 1} and {west} at {microns(block, middle[0]):.2f} and {microns(block, middle[1]):.2f} um, "
                 f"centre line {microns(block, centre):.2f} um")

    width, height = microns(block, die.dx()), microns(block, die.dy())
    aspect = width / height
    report.check(abs(aspect / TOP["aspect"] - 1) <= TOP["aspect_tolerance"], "strip",
                 f"{width:.2f} x {height:.2f} um, {aspect:.3f}:1 (target {TOP['aspect']}:1)")

    south = microns(block, row[0].getBBox().yMin() - die.yMin())
    north = microns(block, die.yMax() - row[0].getBBox().yMax())
    south_band = float(settings.get("HSE_SOUTH_BAND", "nan"))
    north_band = float(settings.get("HSE_NORTH_BAND", "nan"))
    report.check(abs(south - south_band) < 0.001 and north >= north_band - 0.001, "bands",
                 f"south {south:.2f} um (config {south_band}), north {north:.2f} um (at least {north_band})")


def check_west_block(report, block):
    row = lane_row(block)
    if not row:
        report.check(False, "west block", "no lanes")
        return
    limit = row[0].getBBox().xMin()
    units = TOP["west_units"]
    # Repeaters that the resizer adds on the units' nets to the lanes stand along those nets, so they
    # are left out.
    cells = [inst for inst in block.getInsts()
             if inst.getName().split("/")[0] in units and not REPEATER.match(inst.getName().split("/")[-1])]
    east = [inst.getName() for inst in cells if not inst.isPlaced() or inst.getBBox().xMax() > limit]
    report.check(cells and not east, "west block",
                 f"{len(cells)} cells of {', '.join(units)}" + (f", {len(east)} unplaced or east of lane 0, first {east[:3]}"
                                                                if east else " west of lane 0"))


def check_lane_supplies(report, block):
    # Every lane must have its own net's vias from the top's M7 straps down to its M6 supply pins.
    missing = []
    for lane in lane_row(block):
        box = lane.getBBox()
        for pin in ("VDD", "VSS"):
            iterm = lane.findITerm(pin)
            net = iterm.getNet() if iterm else None
            if not is_supply(net):
                missing.append(f"{lane.getName()}/{pin} unconnected")
                continue
            vias = 0
            for swire in net.getSWires():
                for shape in swire.getWires():
                    if not shape.isVia() or not overlaps(odb.Rect(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()), box):
                        continue
                    layers = {layer.getName() for layer in via_layers(shape)}
                    if {"M6", "M7"} <= layers:
                        vias += 1
            if vias == 0:
                missing.append(f"{lane.getName()}/{pin} has no M6-M7 via")
    report.check(not missing, "lane supplies", "every lane's VDD and VSS reach the M7 straps" if not missing
                 else f"{len(missing)} faults, first {missing[:3]}")


def via_layers(shape):
    via = shape.getTechVia() or shape.getBlockVia()
    if via is None:
        return []
    return [layer for layer in (via.getBottomLayer(), via.getTopLayer()) if layer is not None]


# PINS
def pin_side(block, box):
    die = block.getDieArea()
    sides = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
             "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
    return min(sides, key=sides.get)


def centre_span(block):
    # Centred pins must lie over the two lanes beside the centre channel.
    row = lane_row(block)
    if len(row) < 2:
        return None
    west = len(row) // 2
    return row[west - 1].getBBox().xMin(), row[west].getBBox().xMax()


def check_pins(report, block, rules, centre=None):
    die = block.getDieArea()
    if centre is None:
        centre = (die.xMin() + die.dx() / 4, die.xMax() - die.dx() / 4)
    wrong = []
    count = 0
    for bterm in block.getBTerms():
        if is_supply(bterm.getNet()):
            continue
        name = bterm.getName()
        rule = next((r for r in rules if any(fnmatch.fnmatchcase(name, p) for p in r[0])), None)
        if rule is None:
            wrong.append(f"{name} has no side")
            continue
        side, layers = rule[1], rule[2]
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                count += 1
                found = pin_side(block, box)
                if side.endswith("centre") and not centre[0] <= box.xMin() <= box.xMax() <= centre[1]:
                    wrong.append(f"{name} off the centre")
                if found != side.split()[0]:
                    wrong.append(f"{name} on {found}")
                if box.getTechLayer().getName() not in layers:
                    wrong.append(f"{name} on {box.getTechLayer().getName()}")
        if not bterm.getBPins():
            wrong.append(f"{name} not placed")
    report.check(not wrong, "pin sides", f"{count} pins" + (f", {len(wrong)} wrong, first {wrong[:3]}" if wrong else ""))


# ROUTING LAYERS
def check_layers(report, block, settings, limits):
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]
    report.check(settings.get("MAX_ROUTING_LAYER") == top_layer, "routing layers",
                 f"flow stops at {settings.get('MAX_ROUTING_LAYER')}, limit {top_layer}")
    tech = block.getTech()
    limit = tech.findLayer(top_layer).getRoutingLevel()
    high = [b.getName() for b in block.getBTerms() if not is_supply(b.getNet())
            for p in b.getBPins() for box in p.getBoxes() if box.getTechLayer().getRoutingLevel() > limit]
    report.check(not high, "signal pins", f"none above {top_layer}" if not high else f"above {top_layer}: {high[:3]}")
    supply_layers = set()
    power_only = []
    for net in block.getNets():
        if not is_supply(net):
            if layers_of_wire(net) & POWER_ONLY_LAYERS:
                power_only.append(net.getName())
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.getTechLayer() is not None:
                    supply_layers.add(shape.getTechLayer().getName())
    report.check(not power_only, "power-only layers",
                 f"no signal wire on {sorted(POWER_ONLY_LAYERS)}" if not power_only else f"signals: {power_only[:3]}")
    top_supply = max((tech.findLayer(name).getRoutingLevel() for name in supply_layers), default=0)
    report.check(top_supply == tech.findLayer(supply_layer).getRoutingLevel(), "supply layers",
                 f"grid reaches {sorted(supply_layers, key=lambda n: tech.findLayer(n).getRoutingLevel())[-1:]}, "
                 f"limit {supply_layer}")


def layers_of_wire(net):
    wire = net.getWire()
    if wire is None:
        return set()
    found = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        layer = decoder.getLayer()
        if layer is not None:
            found.add(layer.getName())
    return found


# SCAN
def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDFH")


def clock_root(iterm, depth=0):
    net = iterm.getNet()
    if net is None or depth > 64:
        return None
    for bterm in net.getBTerms():
        return bterm.getName()
    for driver in net.getITerms():
        if driver.isOutputSignal():
            inst = driver.getInst()
            source = inst.findITerm("A") or inst.findITerm("CLK")
            return clock_root(source, depth + 1) if source else inst.getName()
    return None


def loads(net, depth=0):
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if inst.getMaster().getName().startswith("BUF") and depth < 32:
            found += loads(inst.findITerm("Y").getNet(), depth + 1)
        else:
            found.append(iterm)
    return found


def enable_nets(block):
    port = block.findBTerm("scan_en")
    if port is None or port.getNet() is None:
        return set()
    nets = [port.getNet()]
    for net in nets:
        for iterm in net.getITerms():
            inst = iterm.getInst()
            output = inst.findITerm("Y")
            if iterm.isInputSignal() and re.match(r"(BUF|HB)", inst.getMaster().getName()) \
                    and output is not None and output.getNet() is not None:
                nets.append(output.getNet())
    return {net.getName() for net in nets}


# Output ports that a net reaches through buffers and through the AND gates that hold scan_out low
# outside shift (the other input on the scan_en tree).
def output_ports(net, enables, depth=0):
    found = list(net.getBTerms())
    for iterm in net.getITerms():
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if not iterm.isInputSignal() or depth >= 32:
            continue
        if master.startswith("BUF"):
            found += output_ports(inst.findITerm("Y").getNet(), enables, depth + 1)
        elif master.startswith("AND2") and iterm.getMTerm().getName() in ("A", "B"):
            other = inst.findITerm("B" if iterm.getMTerm().getName() == "A" else "A")
            if other.getNet() is not None and other.getNet().getName() in enables:
                found += output_ports(inst.findITerm("Y").getNet(), enables, depth + 1)
    return found


def check_scan_flops(report, block):
    plain = [i.getName() for i in block.getInsts()
             if re.match(r"DFFHQN?x", i.getMaster().getName()) and not re.match(r"u_tap[./]", i.getName())]
    report.check(not plain, "scan flops", "every flop outside the TAP is a scan flop" if not plain
                 else f"{len(plain)} plain flops, first {plain[:3]}")


# The trace stops at a macro, so it serves the lane alone. The top's chains run through the lanes
# and are traced by check_chains.py with the lane's chain file.
def check_scan(report, block, chains):
    flops = [i for i in block.getInsts() if is_scan_flop(i)]
    inputs = [block.findBTerm(f"scan_in[{index}]") for index in range(chains)]
    stitched = [b for b in inputs if b is not None and b.getNet() is not None and loads(b.getNet())]
    if not stitched:
        report.note("chains", f"{len(flops)} scan flops, chains not stitched yet")
        return
    lengths = []
    broken = []
    enables = enable_nets(block)
    for index in range(chains):
        bterm = block.findBTerm(f"scan_in[{index}]")
        net = bterm.getNet() if bterm else None
        length = 0
        previous_root = None
        while net is not None:
            sinks = [it for it in loads(net) if it.getMTerm().getName() in ("SI", "D") and
                     (is_scan_flop(it.getInst()) and it.getMTerm().getName() == "SI"
                      or it.getInst().getMaster().getName().startswith("DLL"))]
            if not sinks:
                break
            inst = sinks[0].getInst()
            root = clock_root(inst.findITerm("CLK"))
            if is_scan_flop(inst):
                if previous_root is not None and root != previous_root:
                    broken.append(f"chain {index} changes clock at {inst.getName()} without a lockup")
                length += 1
                previous_root = root
                net = inst.findITerm("QN").getNet()
            else:
                previous_root = None
                net = inst.findITerm("Q").getNet()
        ends = net is not None and any(b.getName() == f"scan_out[{index}]" for b in output_ports(net, enables))
        if not ends:
            broken.append(f"chain {index} does not reach scan_out[{index}]")
        lengths.append(length)
    report.check(not broken, "chain structure", f"{chains} chains" + (f", {broken[:3]}" if broken else ""))
    spread = (max(lengths) - min(lengths)) / max(lengths) if max(lengths) else 1.0
    report.check(spread <= CHAIN_SPREAD and sum(lengths) == len(flops), "chain lengths",
                 f"{min(lengths)} to {max(lengths)}, {sum(lengths)} of {len(flops)} flops")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan targets.")
    parser.add_argument("level", choices=["lane", "top"])
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True, help="the level's ORFS config.mk")
    parser.add_argument("--limits", required=True, help="the level's limits file")
    parser.add_argument("--tolerance", type=float, default=3.0, help="utilization band in percentage points")
    parser.add_argument("--package", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl",
                                                          "hse_pkg.sv"), help="package that sets LANES (top)")
    args = parser.parse_args()

    settings = read_config(args.config)
    limits = tomllib.load(open(args.limits, "rb"))
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    report = Report()

    halo_x = float(settings.get("MACRO_ROWS_HALO_X", 0))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", 0))
    if args.level == "lane":
        check_utilization(report, block, LANE["utilization_pct"], args.tolerance)
        check_lane_macros(report, block, LANE["macro_gap_um"])
        check_pins(report, block, LANE["pins"])
        chains = LANE["chains"]
    else:
        check_top_lanes(report, block, settings, package_lanes(args.package))
        check_west_block(report, block)
        check_lane_supplies(report, block)
        check_pins(report, block, TOP["pins"], centre_span(block))
    check_keepouts(report, block, halo_x, halo_y)
    check_slvt(report, block)
    check_layers(report, block, settings, limits)
    check_scan_flops(report, block)
    if args.level == "lane":
        check_scan(report, block, chains)
    else:
        report.note("chains", f"{TOP['chains']} chains through the lanes, traced by check_chains.py")

    print(f"{'FAILED' if report.failures else 'PASSED'}: {report.failures} checks failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
