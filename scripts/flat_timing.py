#!/usr/bin/env python3
"""Flat timing across the hierarchy: the top's and the lane's final netlists and parasitics in sta,
one corner a session, in functional mode."""
import argparse
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIB_DIR = FLOW_HOME / "platforms/asap7/lib/NLDM"
CORNERS = {"slow": "SS", "fast": "FF"}


def libraries(corner):
    tag = CORNERS[corner]
    libs = []
    for flavour in ("LVT", "RVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            found = sorted(LIB_DIR.glob(f"asap7sc7p5t_{group}_{flavour}_{tag}_nldm_*.lib*"))
            if not found:
                raise FileNotFoundError(f"no {group} {flavour} {tag} Liberty in {LIB_DIR}")
            libs.append(found[0])
    libs.append(LIB_DIR / "fakeram7_64x256.lib")
    return libs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-dir", required=True, help="signoff output folder of hse_top")
    parser.add_argument("--lane-dir", required=True, help="signoff output folder of hse_lane")
    parser.add_argument("--sdc", nargs="+", default=[str(ROOT / "constraints/hse_top/func.sdc")])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    top_dir = pathlib.Path(args.top_dir)
    lane_dir = pathlib.Path(args.lane_dir)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    top_netlist = top_dir / "layout/final.v"
    lane_netlist = lane_dir / "layout/final.v"
    for path in (top_netlist, lane_netlist):
        if not path.exists():
            print(f"FAIL: missing {path}")
            return 1
    lanes = re.findall(r"^\s*hse_lane\s+(\\\S+|\S+)\s*\(", top_netlist.read_text(), re.MULTILINE)
    if not lanes:
        print(f"FAIL: no hse_lane instance in {top_netlist}")
        return 1
    lanes = [name[1:] if name.startswith("\\") else name for name in lanes]

    failed = False
    for corner in args.corners:
        # signoff names its extracted parasitics by the corner's tag (SS, FF, TT)
        tag = CORNERS[corner]
        spefs = [top_dir / f"parasitics/{tag}.spef", lane_dir / f"parasitics/{tag}.spef"]
        for spef in spefs:
            if not spef.exists():
                print(f"FAIL: missing {spef}")
                return 1
        env = dict(os.environ,
                   FLAT_CORNER=corner,
                   FLAT_LIBS=" ".join(str(lib) for lib in libraries(corner)),
                   FLAT_TOP_NETLIST=str(top_netlist),
                   FLAT_LANE_NETLIST=str(lane_netlist),
                   FLAT_TOP_SPEF=str(spefs[0]),
                   FLAT_LANE_SPEF=str(spefs[1]),
                   FLAT_LANES=" ".join("{" + name + "}" for name in lanes),
                   FLAT_SDC=" ".join(str(pathlib.Path(sdc).resolve()) for sdc in args.sdc))
        log = out / f"flat_{corner}.log"
        try:
            result = subprocess.run(["sta", "-no_splash", "-exit", str(ROOT / "scripts/flat_timing.tcl")],
                                    cwd=ROOT, env=env, capture_output=True, text=True, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            print(f"FAIL: {corner} timed out after {args.timeout} s")
            return 1
        log.write_text(result.stdout + result.stderr)
        figures = dict(re.findall(r"^FLAT (\w+) (\S+)$", result.stdout, re.MULTILINE))
        needed = ("setup_slack", "setup_tns", "hold_slack", "hold_tns")
        if result.returncode != 0 or any(key not in figures for key in needed):
            print(f"FAIL: {corner}: sta did not finish its reports (exit {result.returncode}), see {log}")
            return 1
        errors = re.findall(r"^(?:Error|\[ERROR).*$", result.stdout + result.stderr, re.MULTILINE)
        if errors:
            print(f"FAIL: {corner}: {errors[0]}")
            return 1
        setup = float(figures["setup_slack"])
        hold = float(figures["hold_slack"])
        verdict = "PASS" if setup >= 0 and hold >= 0 else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict}: {corner} setup slack {setup:.1f} ps (TNS {figures['setup_tns']}), "
              f"hold slack {hold:.1f} ps (TNS {figures['hold_tns']}), {len(lanes)} lanes, log {log}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
