#!/usr/bin/env python3
"""Four-state simulation of the RTL from an unknown state through both resets: no control output may stay unknown."""

import argparse
import glob
import os
import re
import shlex
import shutil
import sys

from check_scan import CheckError, cell_models, run_simulator

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH_LINE = re.compile(r"^xcheck ")
BENCH_GRAMMAR = [
    ("released", re.compile(r"^xcheck released (\d+)$")),
    ("aligned", re.compile(r"^xcheck aligned (\d+)$")),
    ("timeout", re.compile(r"^xcheck align timeout$")),
    ("unknown", re.compile(r"^xcheck unknown (\d+) (\w+) ([01xzXZ]+)$")),
    ("checked", re.compile(r"^xcheck strobe ([01]) ring ([01])$")),
    ("output", re.compile(r"^xcheck output (\w+) samples (\d+) unknown (\d+)$")),
    ("summary", re.compile(r"^xcheck samples (\d+) unknown (\d+)$")),
    ("full", re.compile(r"^xcheck full symbols (\d+) cycles (\d+)$")),
]
OUTPUTS = ["s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser", "sym_strobe_out", "ring_out_valid",
           "scan_out"]
PROBLEM_LINE = re.compile(r"error|fatal|unresolved|undefined|not found", re.IGNORECASE)


def sources(args):
    # a netlist runs on the kit's cell models, with its clock gates' latches from unknown too
    if args.netlist:
        if not os.path.isfile(args.netlist):
            raise CheckError("no netlist %s" % args.netlist)
        files = [args.netlist] + cell_models(args.cells, os.path.join(args.build, "cells"))
        folders = [args.models[0]]
    else:
        files = sorted(glob.glob(os.path.join(args.rtl, "*.sv")))
        folders = args.models
    if not files:
        raise CheckError("no RTL in %s" % args.rtl)
    for folder in folders:
        found = sorted(glob.glob(os.path.join(folder, "*.sv")))
        if not found:
            raise CheckError("no models in %s" % folder)
        files += found
    if not os.path.isfile(args.bench):
        raise CheckError("no bench %s" % args.bench)
    return [os.path.abspath(path) for path in files + [args.bench]]


def simulate(args):
    command = shlex.split(args.sim)
    if not command or shutil.which(command[0]) is None:
        raise CheckError("simulator %r not found" % (command[0] if command else args.sim))
    os.makedirs(args.build, exist_ok=True)
    file_list = os.path.join(args.build, "files.f")
    with open(file_list, "w") as out:
        out.writelines(path + "\n" for path in sources(args))
    command += ["-f", os.path.abspath(file_list), "--top", "reset_x_tb", "--seed", str(args.seed)]
    if args.full:
        command.append("+full")
    log_path = os.path.join(args.build, "sim.log")
    lines = run_simulator(command, args.build, log_path, args.timeout)
    problems = [line for line in lines if PROBLEM_LINE.search(line) and not BENCH_LINE.match(line)]
    if problems:
        raise CheckError("simulator reported: %s" % problems[0].strip())
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sim", required=True, help="four-state simulator command")
    parser.add_argument("--build", required=True, help="work folder")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    parser.add_argument("--netlist", help="a netlist in place of the RTL")
    parser.add_argument("--cells", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--models", nargs="+", default=[os.path.join(ROOT, "tb/macros"), os.path.join(ROOT, "tb/cells")])
    parser.add_argument("--bench", default=os.path.join(ROOT, "tests/xcheck/reset_x_tb.sv"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=600, help="seconds")
    parser.add_argument("--full", action="store_true",
                        help="a normal symbol follows, and the run lasts until it has left; the data of every "
                             "beat that leaves is judged too")
    args = parser.parse_args()

    try:
        lines = simulate(args)
        seen = {}
        unknown = []
        outputs = {}
        for line in lines:
            if not BENCH_LINE.match(line):
                continue
            for name, pattern in BENCH_GRAMMAR:
                match = pattern.match(line)
                if match:
                    seen[name] = match.groups()
                    if name == "unknown":
                        unknown.append(match.groups())
                    if name == "output":
                        outputs[match.group(1)] = (int(match.group(2)), int(match.group(3)))
                    break
            else:
                raise CheckError("bench line not understood: %s" % line)
        for name in ("released", "checked", "summary") + (("full",) if args.full else ()):
            if name not in seen:
                raise CheckError("bench printed no '%s' line, see %s" % (name, os.path.join(args.build, "sim.log")))
    except CheckError as error:
        print("CHECK reset_x: FAIL - %s" % error)
        return 1

    samples, unknowns = int(seen["summary"][0]), int(seen["summary"][1])
    expected = OUTPUTS + (["m_axis_tdata"] if args.full else [])
    judged = expected
    # in a netlist the chains end on functional flip-flops that no reset sets, and scan_out is
    # read in shift only, so it is shown and not judged
    if args.netlist and "scan_out" in outputs:
        judged = [name for name in expected if name != "scan_out"]
        unknowns -= outputs["scan_out"][1]
        unknown = [item for item in unknown if item[1] != "scan_out"]
        print("scan_out not judged on a netlist: %d unknown of %d samples" % outputs["scan_out"][::-1])
    for name, (count, unknown_count) in sorted(outputs.items()):
        print("%s: %d samples, %d unknown" % (name, count, unknown_count))
    for time, name, value in unknown:
        print("unknown %s = %s at %s ps" % (name, value, time))
    figure = "%d unknown of %d samples" % (unknowns, samples)
    reasons = []
    missing = sorted(set(expected) - set(outputs))
    if missing:
        reasons.append("never sampled: %s" % ", ".join(missing))
    if sum(outputs.get(name, (0, 0))[0] for name in expected) != samples:
        reasons.append("the counts of the outputs do not add up")
    if unknowns:
        named = [name for name in judged if outputs.get(name, (0, 0))[1]]
        reasons.append("unknown %s from %s ps" % (", ".join(named), unknown[0][0] if unknown else "?"))
    if "aligned" not in seen:
        reasons.append("the aligning tlast beat was never accepted")
    if seen["checked"] != ("1", "1"):
        reasons.append("sym_strobe_out or ring_out_valid went unchecked")
    if samples == 0:
        reasons.append("nothing sampled")
    if args.full:
        print("full run: %s symbol left, %s cycles after its last beat went in" % seen["full"])
        if seen["full"][0] != "1":
            reasons.append("%s of 1 symbol left the block" % seen["full"][0])
    if reasons:
        print("CHECK reset_x: FAIL %s, %s" % (figure, "; ".join(reasons)))
        return 1
    print("CHECK reset_x: PASS %s" % figure)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("CHECK reset_x: FAIL - %s: %s" % (type(error).__name__, error))
        raise
