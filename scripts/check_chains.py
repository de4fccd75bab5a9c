#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", os.path.abspath(__file__), *sys.argv[1:]])

# TARGETS
CHAINS = {"hse_lane": 12, "hse_top": 8}
SPREAD = 0.02
LOCKUP = re.compile(r"DLLx\d+_ASAP7_75t_")
SCAN_FLOP = re.compile(r"SDFHx\d+_ASAP7_75t_")
PLAIN_FLOP = re.compile(r"(DFF|SDF|DHL|DLL)")
PASS_THROUGH = re.compile(r"(BUF|HB)\w*_ASAP7_75t_")
ENABLE_GATE = re.compile(r"AND2x\d+_ASAP7_75t_")


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, name, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1

    def note(self, name, detail):
        print(f"INFO {name}: {detail}")


def netlist_name(name):
    return name.replace("\\", "")


def master_name(inst):
    return inst.getMaster().getName()


def is_lane(inst):
    return inst.getMaster().isBlock() and inst.findITerm("scan_in[0]") is not None


def clock_root(net):
    for _ in range(64):
        if net is None:
            return None
        bterms = list(net.getBTerms())
        if bterms:
            return bterms[0].getName()
        drivers = [it for it in net.getITerms() if it.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        source = inst.findITerm("A") or inst.findITerm("CLK")
        if source is None:
            return None
        net = source.getNet()
    return None


# Ids of the scan_en port's net and of the nets its buffers drive.
def enable_nets(block):
    port = block.findBTerm("scan_en")
    pending = [port.getNet()] if port is not None and port.getNet() is not None else []
    found = set()
    while pending:
        net = pending.pop()
        if net.getId() in found:
            continue
        found.add(net.getId())
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and PASS_THROUGH.match(master_name(inst)):
                output = inst.findITerm("Y")
                if output is not None and output.getNet() is not None:
                    pending.append(output.getNet())
    return found


# Scan inputs and scan outputs on a net, through buffers, hold cells and the AND gates that hold
# scan_out low outside shift.
def scan_sinks(net, enable):
    found = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                found.append(("port", bterm))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if SCAN_FLOP.match(master_name(inst)) and pin == "SI":
                found.append(("flop", iterm))
            elif LOCKUP.match(master_name(inst)) and pin == "D":
                found.append(("lockup", iterm))
            elif is_lane(inst) and pin.startswith("scan_in["):
                found.append(("lane", iterm))
            elif PASS_THROUGH.match(master_name(inst)):
                output = inst.findITerm("Y")
                if output is not None and output.getNet() is not None:
                    pending.append(output.getNet())
            elif ENABLE_GATE.match(master_name(inst)) and pin in ("A", "B"):
                other = inst.findITerm("B" if pin == "A" else "A").getNet()
                output = inst.findITerm("Y")
                if other is not None and other.getId() in enable and output.getNet() is not None:
                    pending.append(output.getNet())
    return found


# Loads of a net, through buffers and hold cells, that are not scan inputs (a scan flop's SI, a
# lockup's D or a lane's scan_in).
def functional_loads(net):
    found = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if SCAN_FLOP.match(master_name(inst)) and pin == "SI":
                continue
            if LOCKUP.match(master_name(inst)) and pin == "D":
                continue
            if is_lane(inst) and pin.startswith("scan_in["):
                continue
            if PASS_THROUGH.match(master_name(inst)):
                output = inst.findITerm("Y")
                if output is not None and output.getNet() is not None:
                    pending.append(output.getNet())
                continue
            found.append(f"{netlist_name(inst.getName())}/{pin}")
    return found


def bit(name):
    return int(re.search(r"\[(\d+)\]", name).group(1))


# LANE CHAIN FILE
def read_lane_chains(report, path):
    if path is None:
        report.check(False, "lane chain file", "the top needs --lane-chains")
        return None
    definition = json.load(open(path))
    chains = {}
    for chain in definition["chains"]:
        flops = [e for e in chain["elements"] if e["kind"] == "flop"]
        chains[bit(chain["scan_in"])] = {
            "length": chain["length"],
            "launch": chain["elements"][-1]["clock"],
            "inverting": sum(1 for e in chain["elements"] if e["inverting"]) % 2 == 1,
            "flops": len(flops),
        }
    consistent = all(c["length"] == c["flops"] for c in chains.values())
    report.check(definition["level"] == "hse_lane" and len(chains) == CHAINS["hse_lane"] and consistent,
                 "lane chain file", f"{path}: {len(chains)} chains, lengths match their flops: {consistent}")
    return chains


# SYNCHRONIZER FIRST STAGES
def first_stages(block):
    paths = {m.getHierarchicalName() for m in block.getModInsts() if m.getMaster().getName().startswith("hse_sync")}
    found = set()
    for inst in block.getInsts():
        match = re.match(r"(.*)/stage1(\[|\$|$)", netlist_name(inst.getName()))
        if match and match.group(1) in paths:
            found.add(inst.getName())
    return paths, found


# TRACE
def trace(block, index, lane_chains, enable):
    elements = []
    problems = []
    bterm = block.findBTerm(f"scan_in[{index}]")
    net = bterm.getNet() if bterm else None
    limit = len(block.getInsts())
    while True:
        if net is None:
            problems.append(f"chain {index} is open after {len(elements)} elements")
            break
        sinks = scan_sinks(net, enable)
        if len(sinks) != 1:
            problems.append(f"chain {index} has {len(sinks)} scan loads after {len(elements)} elements "
                            f"({[netlist_name(t.getName()) if k == 'port' else netlist_name(t.getInst().getName()) for k, t in sinks][:3]})")
            break
        kind, term = sinks[0]
        if kind == "port":
            if term.getName() != f"scan_out[{index}]":
                problems.append(f"chain {index} ends on {term.getName()}")
            break
        if len(elements) > limit:
            problems.append(f"chain {index} loops")
            break
        inst = term.getInst()
        if kind == "lane":
            lane_chain = bit(term.getMTerm().getName())
            definition = lane_chains.get(lane_chain) if lane_chains else None
            if definition is None:
                problems.append(f"chain {index} enters lane chain {lane_chain}, which the lane's chain file lacks")
                break
            launch_pin = inst.findITerm(definition["launch"])
            elements.append({"inst": inst, "kind": "lane", "lane_chain": lane_chain,
                             "clock": definition["launch"], "inverting": definition["inverting"],
                             "length": definition["length"],
                             "launch_root": clock_root(launch_pin.getNet()) if launch_pin else None})
            output = inst.findITerm(f"scan_out[{lane_chain}]")
            net = output.getNet() if output else None
        else:
            root = clock_root(inst.findITerm("CLK").getNet())
            elements.append({"inst": inst, "kind": kind, "clock": root, "inverting": kind == "flop",
                             "length": 1 if kind == "flop" else 0, "launch_root": root})
            net = inst.findITerm("QN" if kind == "flop" else "Q").getNet()
    return elements, problems


# LOCKUPS
# Every change of clock, and every step into or out of a lane, needs exactly one lockup clocked by
# the launching side. Steps from a scan_in port and to a scan_out port need none.
def check_crossings(index, elements):
    problems = []
    lockups = 0
    launcher = None
    between = []
    for element in elements + [{"kind": "port"}]:
        if element["kind"] == "lockup":
            between.append(element)
            lockups += 1
            continue
        if launcher is None:
            needed = False
        elif element["kind"] == "port":
            needed = False
        else:
            needed = (launcher["kind"] == "lane" or element["kind"] == "lane"
                      or launcher["clock"] != element["clock"])
        here = netlist_name(element["inst"].getName()) if "inst" in element else f"scan_out[{index}]"
        if needed and len(between) != 1:
            problems.append(f"chain {index} has {len(between)} lockups ahead of {here}")
        elif not needed and between:
            problems.append(f"chain {index} has a lockup ahead of {here} where none is needed")
        elif needed and between[0]["clock"] != launcher["launch_root"]:
            problems.append(f"chain {index}: lockup {netlist_name(between[0]['inst'].getName())} is clocked by "
                            f"{between[0]['clock']}, the launching side by {launcher['launch_root']}")
        launcher = element
        between = []
    return problems, lockups


# CHAIN FILE
def compare_file(report, definition, block, traced):
    differences = []
    if definition.get("level") != block.getName():
        differences.append(f"level {definition.get('level')} for {block.getName()}")
    chains = definition.get("chains", [])
    if len(chains) != len(traced):
        differences.append(f"{len(chains)} chains in the file, {len(traced)} in the database")
    for index, (chain, (elements, length)) in enumerate(zip(chains, traced)):
        expected = {"name": f"chain{index}", "scan_in": f"scan_in[{index}]", "scan_out": f"scan_out[{index}]",
                    "length": length}
        for key, value in expected.items():
            if chain.get(key) != value:
                differences.append(f"chain {index} {key}: {chain.get(key)} in the file, {value} in the database")
        listed = chain.get("elements", [])
        if len(listed) != len(elements):
            differences.append(f"chain {index}: {len(listed)} elements in the file, {len(elements)} in the database")
        for position, (entry, element) in enumerate(zip(listed, elements)):
            wanted = {"instance": netlist_name(element["inst"].getName()), "kind": element["kind"],
                      "clock": element["clock"], "inverting": element["inverting"]}
            if element["kind"] == "lane":
                wanted["lane_chain"] = element["lane_chain"]
            if entry != wanted:
                differences.append(f"chain {index} element {position}: {entry} in the file, {wanted} in the database")
                break
    report.check(not differences, "chain file", "agrees with the database" if not differences
                 else f"{len(differences)} differences, first {differences[:3]}")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched level and hold them to "
                                     "their targets and their chain file.")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--chains", required=True, help="the level's chain file")
    parser.add_argument("--lane-chains", help="the lane's chain file, for the top")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    report = Report()
    level = block.getName()
    if level not in CHAINS:
        report.check(False, "level", f"{level} is neither hse_lane nor hse_top")
        return 1

    # CHAIN COUNT
    count = 0
    while block.findBTerm(f"scan_in[{count}]") is not None:
        count += 1
    outputs = sum(1 for b in block.getBTerms() if re.fullmatch(r"scan_out\[\d+\]", b.getName()))
    report.check(count == CHAINS[level] and outputs == count, "chain count",
                 f"{count} scan_in and {outputs} scan_out ports, {CHAINS[level]} wanted")

    lanes = [i for i in block.getInsts() if is_lane(i)]
    lane_chains = read_lane_chains(report, args.lane_chains) if lanes else None
    if lanes and lane_chains is None:
        print(f"FAILED: {report.failures} checks failed")
        return 1

    # TRACE AND LOCKUPS
    traced = []
    broken = []
    crossing_problems = []
    lockups = 0
    enable = enable_nets(block)
    for index in range(count):
        elements, problems = trace(block, index, lane_chains, enable)
        broken += problems
        found, lockup_count = check_crossings(index, elements)
        crossing_problems += found
        lockups += lockup_count
        traced.append((elements, sum(e["length"] for e in elements)))
    report.check(not broken, "chain structure", f"{count} chains reach their scan_out" if not broken
                 else f"{len(broken)} breaks, first {broken[:3]}")
    report.check(not crossing_problems, "lockups", f"{lockups} lockups, one at every crossing"
                 if not crossing_problems else f"{len(crossing_problems)} problems, first {crossing_problems[:3]}")

    # MEMBERSHIP
    plain = [i.getName() for i in block.getInsts() if not i.getName().startswith("u_tap/")
             and PLAIN_FLOP.match(master_name(i)) and not SCAN_FLOP.match(master_name(i))
             and not LOCKUP.match(master_name(i))]
    report.check(not plain, "scan flops", "every flop outside the TAP is a scan flop" if not plain
                 else f"{len(plain)} other flops, first {plain[:3]}")
    seen = {}
    for elements, _ in traced:
        for element in elements:
            key = element["inst"].getName() + (f"#{element['lane_chain']}" if element["kind"] == "lane" else "")
            seen[key] = seen.get(key, 0) + 1
    flops = [i.getName() for i in block.getInsts() if SCAN_FLOP.match(master_name(i))]
    missing = [netlist_name(name) for name in flops if name not in seen and not name.startswith("u_tap/")]
    tap = [name for name in flops if name in seen and name.startswith("u_tap/")]
    repeated = [name for name, times in seen.items() if times > 1]
    report.check(not missing and not tap and not repeated, "membership",
                 f"{len(flops) - len(missing)} of {len(flops)} scan flops chained, {len(tap)} TAP flops, "
                 f"{len(repeated)} repeated" + (f", first unchained {missing[:3]}" if missing else ""))
    orphans = [i.getName() for i in block.getInsts() if LOCKUP.match(master_name(i)) and i.getName() not in seen]
    report.check(not orphans, "lockup use", f"{len(orphans)} lockups outside the chains"
                 + (f", first {orphans[:3]}" if orphans else ""))
    if lanes:
        unvisited = [f"{netlist_name(lane.getName())} chain {k}" for lane in lanes for k in lane_chains
                     if f"{lane.getName()}#{k}" not in seen]
        report.check(not unvisited, "lane chains", f"{len(lanes)} lanes, {len(lanes) * len(lane_chains)} lane chains, "
                     f"{len(unvisited)} unvisited" + (f", first {unvisited[:3]}" if unvisited else ""))

    # LENGTHS
    lengths = [length for _, length in traced]
    if lengths and min(lengths) > 0:
        spread = max(lengths) / min(lengths) - 1
        report.check(spread <= SPREAD, "chain lengths", f"{min(lengths)} to {max(lengths)} flops, "
                     f"{100 * spread:.2f}% spread, {100 * SPREAD:.0f}% allowed")
    else:
        report.check(False, "chain lengths", f"lengths {lengths}")
    report.note("lengths", " ".join(str(length) for length in lengths))
    hops = []
    for elements, _ in traced:
        for a, b in zip(elements, elements[1:]):
            if a["kind"] != "lane" and b["kind"] != "lane":
                (ax, ay), (bx, by) = a["inst"].getLocation(), b["inst"].getLocation()
                hops.append(abs(ax - bx) + abs(ay - by))
    if hops:
        micron = block.getDbUnitsPerMicron()
        report.note("scan wire", f"{sum(hops) / micron / 1000:.1f} mm over {len(hops)} steps between cells, "
                    f"mean {sum(hops) / len(hops) / micron:.2f} um, from cell origins")

    # SCAN DATA OUTSIDE SHIFT
    # The functional modes hold scan_en at 0 and treat the paths into SI pins and into the lanes'
    # scan_in pins as false. That holds if every scan flop's SE (and every lane's scan_en) is on the
    # scan_en tree, and if each scan_in port reaches nothing but scan inputs, so that a lane's
    # scan_in pin reaches only the SI pins of its own chains.
    unselected = [netlist_name(i.getName()) for i in block.getInsts() if SCAN_FLOP.match(master_name(i))
                  and (i.findITerm("SE").getNet() is None or i.findITerm("SE").getNet().getId() not in enable)]
    unselected += [netlist_name(lane.getName()) + "/scan_en" for lane in lanes
                   if lane.findITerm("scan_en").getNet() is None
                   or lane.findITerm("scan_en").getNet().getId() not in enable]
    report.check(bool(enable) and not unselected, "scan enables",
                 f"{len(flops)} scan flops and {len(lanes)} lanes on the scan_en tree of {len(enable)} nets, "
                 f"{len(unselected)} elsewhere" + (f", first {unselected[:3]}" if unselected else ""))
    stray = []
    for index in range(count):
        net = block.findBTerm(f"scan_in[{index}]").getNet()
        stray += [f"scan_in[{index}] to {load}" for load in (functional_loads(net) if net is not None else [])]
    report.check(not stray, "scan inputs", f"{count} scan_in ports reach only scan inputs" if not stray
                 else f"{len(stray)} other loads, first {stray[:3]}")

    # SYNCHRONIZERS
    paths, stages = first_stages(block)
    ends = []
    for index, (elements, _) in enumerate(traced):
        last = [e for e in elements if e["kind"] != "lockup"]
        if last and last[-1]["kind"] == "flop" and last[-1]["inst"].getName() in stages:
            ends.append(f"chain {index} on {netlist_name(last[-1]['inst'].getName())}")
    report.check(bool(stages) and not ends, "chain ends",
                 f"{len(paths)} synchronizers, {len(stages)} first stages, {len(ends)} chains end on one"
                 + (f": {ends}" if ends else ""))

    compare_file(report, json.load(open(args.chains)), block, traced)

    print(f"{'FAILED' if report.failures else 'PASSED'}: {report.failures} checks failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
