#!/usr/bin/env python3
import argparse
import json
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "tests" / "gatesim"))
import simlib  # noqa: E402
from simlib import SimError, say  # noqa: E402

MACROS = ["u_sram_s0_even", "u_sram_s0_odd", "u_sram_s1_even", "u_sram_s1_odd"]


def run_case(binary, plusargs, log_path, timeout, fault):
    seconds = simlib.run([binary, *plusargs], log_path, timeout)
    text = Path(log_path).read_text()
    verdicts = re.findall(r"^BIST SIM (PASS|FAIL)", text, re.M)
    if len(verdicts) != 1:
        raise SimError(f"no verdict line in {log_path}")
    errors = [line for line in text.splitlines() if line.startswith("ERROR")]
    planted = re.findall(r"^SRAM FAULT (.*)$", text, re.M)
    if fault and len(planted) != 1:
        errors.append(f"ERROR: the fault was planted in {len(planted)} macros, expected exactly one")
    if not fault and planted:
        errors.append(f"ERROR: a fault was planted in the good run: {planted}")
    for line in text.splitlines():
        if line.startswith(("TAP lane", "ports lane", "ring lane", "ring top", "SRAM FAULT", "early read",
                            "status read", "done ")):
            say(f"  {line}")
    for line in errors[:20]:
        say(f"  {line}")
    passed = verdicts[0] == "PASS" and not errors
    return passed, seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["lane", "top"], required=True)
    parser.add_argument("--netlist", required=True, help="netlist of the level (the top's with the lane boxed)")
    parser.add_argument("--lane-netlist", help="lane netlist, for the top")
    parser.add_argument("--sram-model", default=str(simlib.ROOT / "tb" / "models" / "fakeram7_64x256.sv"),
                        help="model of fakeram7_64x256 that takes the fault plusargs")
    parser.add_argument("--fault-lane", type=int, default=None)
    parser.add_argument("--fault-macro", type=int, default=2)
    parser.add_argument("--fault-address", type=int, default=37)
    parser.add_argument("--fault-bit", type=int, default=141)
    parser.add_argument("--fault-value", type=int, default=0)
    parser.add_argument("--only", choices=["good", "fault"], help="run one of the two cases")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", help="work folder (default build/gatesim/bist_LEVEL)")
    parser.add_argument("--build-timeout", type=int, default=3600)
    parser.add_argument("--run-timeout", type=int, default=3600)
    args = parser.parse_args()

    out = Path(args.out) if args.out else simlib.BUILD / f"bist_{args.level}"
    out.mkdir(parents=True, exist_ok=True)
    start = time.time()
    results = {}
    try:
        lanes = simlib.lane_instances(args.netlist) if args.level == "top" else 1
        fault_lane = args.fault_lane if args.fault_lane is not None else (5 if args.level == "top" else 0)
        if not 0 <= fault_lane < lanes or not 0 <= args.fault_macro < 4 or not 0 <= args.fault_address < 64 \
                or not 0 <= args.fault_bit < 256:
            raise SimError("fault lane, macro, address or bit out of range")
        netlist = simlib.require(args.netlist, "netlist")
        if args.level == "top":
            if not args.lane_netlist:
                raise SimError("the top needs --lane-netlist")
            netlists = simlib.top_netlist(netlist, simlib.require(args.lane_netlist, "lane netlist"), out)
        else:
            simlib.lane_netlist_check(netlist)
            netlists = [netlist]
        cells = simlib.cell_library()
        sources = [cells, simlib.physical_cells(netlists, cells, out), *netlists,
                   simlib.require(args.sram_model, "SRAM model"), simlib.HARNESS / "bist_tb.sv"]
        defines = ["GATESIM_TOP", f"GATESIM_LANES={lanes}"] if args.level == "top" else []
        binary, build_seconds = simlib.verilator_build("bist", "gatesim_bist_tb", sources, defines, out,
                                                       args.build_timeout)
        results["build_s"] = round(build_seconds, 1)

        base = [f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2"]
        fault_path = [MACROS[args.fault_macro]]
        if args.level == "top":
            fault_path.insert(0, f"u_lane[{fault_lane}]")
        fault = [f"+sram_fault={','.join(fault_path)}", f"+sram_fault_address={args.fault_address}",
                 f"+sram_fault_bit={args.fault_bit}", f"+sram_fault_value={args.fault_value}",
                 f"+fault_lane={fault_lane}", f"+fault_macro={args.fault_macro}"]
        cases = [("good", base, False), ("fault", base + fault, True)]
        failed = []
        for name, plusargs, planted in cases:
            if args.only and args.only != name:
                continue
            if planted:
                say(f"{name}: lane {fault_lane} macro {args.fault_macro} ({MACROS[args.fault_macro]}) address "
                    f"{args.fault_address} bit {args.fault_bit} stuck at {args.fault_value}")
            else:
                say(f"{name}: every macro good")
            passed, seconds = run_case(binary, plusargs, out / f"{name}.log", args.run_timeout, planted)
            results[f"{name}_run_s"] = round(seconds, 1)
            results[name] = "pass" if passed else "fail"
            say(f"{name}: {'pass' if passed else 'FAIL'} in {seconds:.0f} s")
            if not passed:
                failed.append(name)
    except SimError as error:
        say(f"BIST SIM FAIL: {error}")
        return 1

    results.update({"level": args.level, "netlist": str(args.netlist), "total_s": round(time.time() - start, 1)})
    (out / "result.json").write_text(json.dumps(results, indent=2) + "\n")
    say(f"build {results['build_s']:.0f} s, total {time.time() - start:.0f} s")
    if failed:
        say(f"BIST SIM FAIL: {', '.join(failed)}")
        return 1
    say("BIST SIM PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
