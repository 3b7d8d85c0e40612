#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys

import gen_power_sources

COLUMN = 16
THREADS = 2
CONFIG = "signoff/cfr.toml"
POWER = "signoff/cfr_power.toml"
DROP = re.compile(r"^(\d+(?:\.\d+)?) % \(at most (\d+(?:\.\d+)?)\), (\d+(?:\.\d+)?) mV at (?:(\S+) )?\((-?[\d.]+), (-?[\d.]+)\)$")


def die_height(path):
    units = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                if units is None or len(numbers) != 4:
                    sys.exit(f"ir_column: unreadable DIEAREA in {path}: {line.strip()}")
                return units, numbers[3] - numbers[1]
    sys.exit(f"ir_column: no DIEAREA in {path}")


# Instance k's south edge lies (k x height) mod pitch above the VDD line below it, with
# instance 0's edge on a line, so its first VDD line lies the rest of a pitch above the edge.
# DEF units keep the 16 heights exact.
def heights(def_path, instances):
    units, height = die_height(def_path)
    pitch = round(gen_power_sources.PITCH * units)
    result = {}
    for k in instances:
        edge = k * height % pitch
        result[k] = (edge / units, ((pitch - edge) or pitch) / units)
    return result


def write_config(k, offset, args):
    folder = os.path.join(args.out, "config", f"k{k:02d}")
    os.makedirs(folder, exist_ok=True)
    power = os.path.join(folder, "cfr_power.toml")
    subprocess.run([sys.executable, "scripts/gen_power_sources.py", args.def_file, power, "--offset", f"{offset:.3f}"],
                   check=True, stdout=subprocess.DEVNULL)

    with open(args.config) as source:
        text = source.read()
    replacements = [
        (re.escape(f'"{POWER}"'), f'"{power}"'),
        (r'^def = ".*"$', f'def = "{args.def_file}"'),
        (r'^gds = ".*"$', f'gds = "{args.gds}"'),
    ]
    for pattern, value in replacements:
        text, count = re.subn(pattern, value, text, flags=re.M)
        if count != 1:
            sys.exit(f"ir_column: {args.config} has {count} matches of {pattern}, expected one")
    config = os.path.join(folder, "cfr.toml")
    with open(config, "w") as out:
        out.write(text)
    return config


def run(k, config, out):
    log = os.path.join(out, f"k{k:02d}.log")
    command = ["signoff", "run", config, "--only", "power,ir", "--out", os.path.join(out, f"k{k:02d}"), "-j", str(THREADS)]
    with open(log, "w") as stream:
        code = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode
    return k, code


def feed_points(k, out):
    path = os.path.join(out, "config", f"k{k:02d}", "cfr_power.toml")
    counts = {}
    first = None
    if os.path.isfile(path):
        with open(path) as stream:
            for line in stream:
                match = re.match(r"sources\.(\w+) = ", line)
                if match:
                    counts[match.group(1)] = line.count('["M7"')
                match = re.match(r"# first VDD line ([\d.]+) um above the south edge", line)
                if match:
                    first = float(match.group(1))
    return counts, first


# A report counts only if it was made from this DEF and with this height's feed points.
def collect(k, out, def_file, digest, offset):
    path = os.path.join(out, f"k{k:02d}", "report.json")
    if not os.path.isfile(path):
        return None, f"k{k:02d}: no report {path}"
    try:
        with open(path) as stream:
            report = json.load(stream)
        check = report["checks"]["ir"]
        items = {item["name"]: item for item in check["items"]}
        power = report["figures"]["power_mw"]
        inputs = report["inputs"]
        notes = " ".join(check["notes"])
    except (ValueError, KeyError, TypeError) as error:
        return None, f"k{k:02d}: {path} has no ir check or power figure ({error!r})"
    if inputs.get(def_file) != digest:
        return None, f"k{k:02d}: {path} was not made from {def_file} as it is now"
    points, first = feed_points(k, out)
    if sorted(points) != ["VDD", "VSS"]:
        return None, f"k{k:02d}: no feed points of both rails in {out}/config/k{k:02d}/cfr_power.toml"
    if first is None or abs(first - offset) > 0.0005:
        return None, f"k{k:02d}: {out}/config/k{k:02d}/cfr_power.toml has its first VDD line at {first}, not {offset:.3f} um"
    for net, count in points.items():
        if f"{net} at the {count} points of power.sources" not in notes:
            return None, f"k{k:02d}: {path} does not name the {count} feed points of {net}: {notes!r}"
    row = {"power": power, "status": check["status"],
           "failed": [f"{item['name']}: {item.get('text')}" for item in check["items"] if item.get("status") != "pass"]}
    for net in ("VDD", "VSS"):
        item = items.get(f"drop/{net}")
        if item is None:
            return None, f"k{k:02d}: no drop/{net} item in {path}"
        match = DROP.match(item.get("text", ""))
        if not match:
            return None, f"k{k:02d}: unparsed drop/{net} text in {path}: {item.get('text')!r}"
        percent, limit, millivolts, where, x, y = match.groups()
        row[net] = {"percent": float(percent), "limit": float(limit), "mv": float(millivolts),
                    "status": item["status"], "where": f"{where or 'grid'} ({x}, {y})"}
    return row, None


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of the block at each height where an instance "
                                     "of the column meets the chip's M8 lines.")
    parser.add_argument("--def", dest="def_file", default="build/flow/results/asap7/cfr/eco/6_final.def")
    parser.add_argument("--gds", default="build/flow/results/asap7/cfr/eco/6_final.gds")
    parser.add_argument("--out", default="build/ir-column")
    parser.add_argument("--config", default=CONFIG, help=f"sign-off configuration to copy (default {CONFIG})")
    parser.add_argument("--instances", default=",".join(str(k) for k in range(COLUMN)),
                        help="instances of the column to run, e.g. 0,7,12 (default all)")
    parser.add_argument("--parallel", type=int, default=4, help=f"runs side by side, each of -j {THREADS} (default 4)")
    parser.add_argument("--collect", action="store_true", help="read the reports of earlier runs only")
    args = parser.parse_args()

    instances = sorted({int(word) for word in args.instances.split(",")})
    if any(not 0 <= k < COLUMN for k in instances):
        sys.exit(f"ir_column: instances lie in 0..{COLUMN - 1}")
    if not 1 <= args.parallel <= 4:
        sys.exit("ir_column: --parallel lies in 1..4")
    for path in (args.def_file, args.gds):
        if not os.path.isfile(path):
            sys.exit(f"ir_column: no {path}")
    os.makedirs(args.out, exist_ok=True)
    offsets = heights(args.def_file, instances)

    if not args.collect:
        configs = {k: write_config(k, offsets[k][1], args) for k in instances}
        with concurrent.futures.ThreadPoolExecutor(args.parallel) as pool:
            jobs = [pool.submit(run, k, configs[k], args.out) for k in instances]
            for job in concurrent.futures.as_completed(jobs):
                k, code = job.result()
                print(f"k{k:02d}: signoff exit {code}, log {args.out}/k{k:02d}.log", flush=True)

    # table
    rows = {}
    errors = []
    with open(args.def_file, "rb") as stream:
        digest = hashlib.sha256(stream.read()).hexdigest()
    for k in instances:
        row, error = collect(k, args.out, args.def_file, digest, offsets[k][1])
        if error:
            errors.append(error)
        else:
            rows[k] = row
    lines = [f"{'k':>3} {'edge um':>8} {'VDD line um':>11} {'VSS line um':>11} {'VDD %':>7} {'VDD mV':>7} "
             f"{'VSS %':>7} {'VSS mV':>7} {'power mW':>8}  ir"]
    for k in instances:
        edge, vdd_line = offsets[k]
        heights_text = f"{k:>3} {edge:>8.3f} {vdd_line:>11.3f} {gen_power_sources.first_line('VSS', vdd_line):>11.3f}"
        if k not in rows:
            lines.append(f"{heights_text}   missing")
            continue
        row = rows[k]
        lines.append(f"{heights_text} {row['VDD']['percent']:>7.3f} {row['VDD']['mv']:>7.2f} "
                     f"{row['VSS']['percent']:>7.3f} {row['VSS']['mv']:>7.2f} {row['power']:>8.2f}  {row['status']}")
    for net in ("VDD", "VSS"):
        if rows:
            k = max(rows, key=lambda key: rows[key][net]["percent"])
            worst = rows[k][net]
            lines.append(f"worst {net}: {worst['percent']:.3f} % ({worst['mv']:.2f} mV, at most {worst['limit']:g} %) "
                         f"at k = {k}, VDD line {offsets[k][1]:.3f} um, {worst['where']}")
    with open(os.path.join(args.out, "column.txt"), "w") as table:
        table.write("\n".join(lines + errors) + "\n")
    print("\n".join(lines))

    failed = [f"k{k:02d} ir {rows[k]['status']}, {item}" for k in rows for item in rows[k]["failed"]]
    failed += [f"k{k:02d} ir {rows[k]['status']}" for k in rows if rows[k]["status"] != "pass" and not rows[k]["failed"]]
    for message in errors + failed:
        print(f"ir_column: {message}", file=sys.stderr)
    if errors or failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
