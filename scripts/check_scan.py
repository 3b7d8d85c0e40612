#!/usr/bin/env python3
"""Scan shift through every chain of a netlist, in four-state gate-level simulation."""

import argparse
import glob
import os
import random
import re
import shlex
import shutil
import signal
import subprocess
import sys

from check_slvt import NetlistError, read_netlist, top_module

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAINS = 8
CHAIN_CLOCKS = ["clk_ring"] + ["clk_core"] * (CHAINS - 1)
HEADER = "# chain position instance clock"
SHIFT_LINE = re.compile(r"^shift (\d+) ([01xzXZ]{%d})$" % CHAINS)
BENCH_LINE = re.compile(r"^(shift |scan_tb)")
PROBLEM_LINE = re.compile(r"error|fatal|unresolved|undefined|not found", re.IGNORECASE)


class CheckError(Exception):
    pass


def read_chains(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError("cannot read %s: %s" % (path, error.strerror))
    if not lines or not lines[0].startswith(HEADER):
        raise CheckError("%s does not start with '%s'" % (path, HEADER))
    chains = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            raise CheckError("%s:%d: not understood: %s" % (path, number, line))
        chain, position, instance, clock = int(fields[0]), int(fields[1]), fields[2], fields[3]
        if chain >= CHAINS:
            raise CheckError("%s:%d: chain %d, only %d exist" % (path, number, chain, CHAINS))
        if clock != CHAIN_CLOCKS[chain]:
            raise CheckError("%s:%d: chain %d on %s, not %s" % (path, number, chain, clock, CHAIN_CLOCKS[chain]))
        flops = chains.setdefault(chain, [])
        if position != len(flops):
            raise CheckError("%s:%d: chain %d position %d follows %d" % (path, number, chain, position, len(flops) - 1))
        flops.append(instance)
    missing = [chain for chain in range(CHAINS) if not chains.get(chain)]
    if missing:
        raise CheckError("%s has no flops on chain %s" % (path, ", ".join(map(str, missing))))
    return [chains[chain] for chain in range(CHAINS)]


def check_structure(netlist, chains):
    """Problems in the netlist's stitching against the order file."""
    modules = read_netlist(netlist)
    top = modules[top_module(modules)]
    flops = {}
    buffer_input = {}
    loads = {}
    for cell, name, pins in top["instances"]:
        if cell.startswith("SDFH"):
            flops[name] = pins
        # repair may drive a scan input through a buffer or a pair of inverters
        if re.match(r"^(BUF|HB|INV)\w*_ASAP7_75t_", cell) and "A" in pins and "Y" in pins:
            buffer_input[pins["Y"]] = (pins["A"], cell.startswith("INV"))
            loads.setdefault(pins["A"], []).append(pins["Y"])
    for lhs, rhs in top["assigns"]:
        buffer_input[lhs] = (rhs, False)
        loads.setdefault(rhs, []).append(lhs)

    def source(net):
        inverted = False
        while net in buffer_input:
            net, inverts = buffer_input[net]
            inverted ^= inverts
        return net, inverted

    def reaches(net, port):
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net == port:
                return True
            if net not in seen:
                seen.add(net)
                pending.extend(loads.get(net, []))
        return False

    problems = []
    listed = set()
    for chain, names in enumerate(chains):
        previous = "scan_in[%d]" % chain
        for position, name in enumerate(names):
            listed.add(name)
            pins = flops.get(name)
            if pins is None:
                problems.append("chain %d position %d: %s is no scan flop of the netlist" % (chain, position, name))
                previous = None
                continue
            if previous is not None and source(pins.get("SI", "")) != source(previous):
                # an odd number of inverters on the way is a fault too
                problems.append("chain %d position %d: SI of %s is %s, not %s"
                                % (chain, position, name, pins.get("SI"), previous))
            previous = pins.get("QN")
        if previous is not None and not reaches(previous, "scan_out[%d]" % chain):
            problems.append("chain %d: last flop does not drive scan_out[%d]" % (chain, chain))
    unlisted = sorted(set(flops) - listed)
    if unlisted:
        problems.append("%d scan flops on no chain, such as %s" % (len(unlisted), unlisted[0]))
    return problems


def cell_models(source_folder, folder):
    """The kit's RVT models copied under every flavour's names, physical cells included."""
    sources = sorted(glob.glob(os.path.join(source_folder, "asap7sc7p5t_*.v")))
    if not sources:
        raise CheckError("no cell models in %s" % source_folder)
    sources.append(os.path.join(source_folder, "empty.v"))
    os.makedirs(folder, exist_ok=True)
    paths = []

    # the primitives inside are guarded by defines, so the second and third copies skip them
    for flavour in ("R", "L", "SL"):
        for source in sources:
            path = os.path.join(folder, "%s_%s" % (flavour, os.path.basename(source)))
            with open(source) as text:
                model = text.read().replace("_ASAP7_75t_R", "_ASAP7_75t_" + flavour)
            with open(path, "w") as copy:
                copy.write(model)
            paths.append(path)
    return paths


def run_simulator(command, folder, log_path, timeout):
    """Runs the simulator in a session of its own, so a time-out ends every process it started."""
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, cwd=folder, stdout=log, stderr=subprocess.STDOUT,
                                   stdin=subprocess.DEVNULL, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError("simulation exceeded %g s" % timeout)
    if status != 0:
        raise CheckError("simulator exit %d, see %s" % (status, log_path))
    return open(log_path).read().splitlines()


def simulate(args, cycles, pattern):
    command = shlex.split(args.sim)
    if not command or shutil.which(command[0]) is None:
        raise CheckError("simulator %r not found" % (command[0] if command else args.sim))
    os.makedirs(args.build, exist_ok=True)
    pattern_path = os.path.join(args.build, "pattern.hex")
    with open(pattern_path, "w") as out:
        out.writelines("%02x\n" % value for value in pattern)
    macros = sorted(glob.glob(os.path.join(args.macros, "*.sv")))
    if not macros:
        raise CheckError("no memory models in %s" % args.macros)
    files = [os.path.abspath(args.netlist)] + [os.path.abspath(path) for path in macros]
    files += [os.path.abspath(path) for path in cell_models(args.cells, os.path.join(args.build, "cells"))]
    files.append(os.path.abspath(args.bench))
    file_list = os.path.join(args.build, "files.f")
    with open(file_list, "w") as out:
        out.writelines(path + "\n" for path in files)
    command += ["-f", os.path.abspath(file_list), "--top", "scan_tb", "--seed", str(args.seed),
                "+pattern=" + os.path.abspath(pattern_path), "+cycles=%d" % cycles]
    log_path = os.path.join(args.build, "sim.log")
    lines = run_simulator(command, args.build, log_path, args.timeout)
    problems = [line for line in lines if PROBLEM_LINE.search(line) and not BENCH_LINE.match(line)]
    if problems:
        raise CheckError("simulator reported: %s" % problems[0].strip())
    samples = []
    for line in lines:
        if not BENCH_LINE.match(line):
            continue
        if line == "scan_tb: done":
            break
        match = SHIFT_LINE.match(line)
        if not match or int(match.group(1)) != len(samples):
            raise CheckError("bench line not understood: %s" % line)
        samples.append(match.group(2).lower())
    else:
        raise CheckError("bench did not finish, see %s" % log_path)
    if len(samples) != cycles:
        raise CheckError("%d of %d shift cycles in %s" % (len(samples), cycles, log_path))
    return samples


def compare(chain, length, pattern, samples):
    """Leading unknown cycles, compared bits and mismatches at scan_out[chain]."""
    bits = [sample[CHAINS - 1 - chain] for sample in samples]
    leading = 0
    while leading < len(bits) and bits[leading] != "0" and bits[leading] != "1":
        leading += 1

    # each stage inverts, so a bit leaves inverted when the chain is odd
    invert = length % 2
    mismatches = 0
    for cycle in range(length, len(bits)):
        expected = str(((pattern[cycle - length] >> chain) & 1) ^ invert)
        if bits[cycle] != expected:
            mismatches += 1
    return leading, len(bits) - length, mismatches


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", required=True, help="chain order file of the flow")
    parser.add_argument("--sim", required=True, help="four-state simulator command for netlists")
    parser.add_argument("--build", required=True, help="work folder")
    parser.add_argument("--cells", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--macros", default=os.path.join(ROOT, "tb/macros"))
    parser.add_argument("--bench", default=os.path.join(ROOT, "tests/scan/scan_tb.sv"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=600, help="seconds")
    args = parser.parse_args()

    try:
        chains = read_chains(args.chains)
        problems = check_structure(args.netlist, chains)

        # the pattern fills the longest chain twice, so every chain is loaded and unloaded in full
        longest = max(len(names) for names in chains)
        cycles = 2 * longest + 16
        generator = random.Random(args.seed)
        pattern = [generator.randrange(256) for _ in range(cycles)]
        samples = simulate(args, cycles, pattern)
    except (CheckError, NetlistError) as error:
        print("CHECK scan: FAIL - %s" % error)
        return 1

    compared = 0
    for chain, names in enumerate(chains):
        leading, bits, mismatches = compare(chain, len(names), pattern, samples)
        compared += bits
        print("chain %d: %d flops in the file, %d cycles to the first known bit, %d bits, %d mismatches"
              % (chain, len(names), leading, bits, mismatches))
        if leading != len(names):
            problems.append("chain %d shifts through %d stages, the file lists %d" % (chain, leading, len(names)))
        if mismatches:
            problems.append("chain %d has %d of %d bits wrong" % (chain, mismatches, bits))

    figure = "%d chains, %d flops, %d bits" % (CHAINS, sum(len(names) for names in chains), compared)
    for problem in problems:
        print(problem)
    if problems:
        print("CHECK scan: FAIL %s, %s" % (figure, problems[0]))
        return 1
    print("CHECK scan: PASS %s" % figure)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("CHECK scan: FAIL - %s: %s" % (type(error).__name__, error))
        raise
