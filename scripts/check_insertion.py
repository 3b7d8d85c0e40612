#!/usr/bin/env python3
"""Figures of the clk_core insertion at each corner, and its limit at one of them.

usage: check_insertion.py REPORT... [--limit PS] [--limit-corner CORNER]

Each REPORT holds one corner: '# corner NAME', '# sinks N', then for each sink a line
'pin NAME CELL' and the report_arrival lines of that pin, as flow/report_insertion.tcl
writes them. A sink's arrival is the rising edge's, midway between early and late as the
port budgets count it; the limit holds the latest late arrival of the limit's corner.
"""
import argparse
import re
import statistics
import sys

ARRIVAL = re.compile(r"^\(clk_core \^\) r (-?[\d.]+):(-?[\d.]+) f ---:---$")
FALLING = re.compile(r"^\(clk_core v\) r ---:--- f (-?[\d.]+):(-?[\d.]+)$")
MEMORIES = ("fakeram", "fakeregfile")


def parse(path):
    corner = None
    expected = None
    sinks = {}
    current = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.strip()
            if not line:
                continue
            match = re.match(r"^# corner (\w+)$", line)
            if match:
                corner = match.group(1)
                continue
            match = re.match(r"^# sinks (\d+)$", line)
            if match:
                expected = int(match.group(1))
                continue
            if line.startswith("pin "):
                words = line.split()
                if len(words) != 3 or words[1] in sinks:
                    raise ValueError(f"line {number}: {line}")
                current = words[1]
                sinks[current] = [words[2], None, None]
                continue
            match = ARRIVAL.match(line)
            if match and current:
                sinks[current][1:] = [float(match.group(1)), float(match.group(2))]
                continue
            if FALLING.match(line) and current:
                continue
            raise ValueError(f"line {number} not understood: {line}")
    if corner is None or expected is None:
        raise ValueError("no '# corner' or '# sinks' line")
    if len(sinks) != expected:
        raise ValueError(f"{len(sinks)} sinks read, the report announces {expected}")
    missing = [name for name, (_, early, _) in sinks.items() if early is None]
    if missing:
        raise ValueError(f"{len(missing)} sinks without a rising clk_core arrival, first {missing[0]}")
    return corner, sinks


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--limit", type=float, default=350.0)
    parser.add_argument("--limit-corner", default="slow")
    args = parser.parse_args()
    corners = {}
    for path in args.reports:
        try:
            corner, sinks = parse(path)
        except (OSError, ValueError) as error:
            print(f"check_insertion: FAIL, {path}: {error}")
            return 1
        if not sinks or corner in corners:
            print(f"check_insertion: FAIL, {path}: no sinks, or corner {corner} given twice")
            return 1
        corners[corner] = sinks
    if args.limit_corner not in corners:
        print(f"check_insertion: FAIL, no report of the {args.limit_corner} corner")
        return 1

    print("corner   sinks  memory pins  smallest   mean  largest  latest late (ps)")
    for corner, sinks in corners.items():
        middle = {name: (early + late) / 2 for name, (_, early, late) in sinks.items()}
        memories = sorted(name for name, (cell, _, _) in sinks.items() if cell.startswith(MEMORIES))
        latest = max(late for _, _, late in sinks.values())
        print(f"{corner:8} {len(sinks):6} {len(memories):12} {min(middle.values()):9.1f} "
              f"{statistics.fmean(middle.values()):6.1f} {max(middle.values()):8.1f} {latest:12.1f}")
        if memories:
            values = [middle[name] for name in memories]
            print(f"  memory clock pins: smallest {min(values):.1f}, mean {statistics.fmean(values):.1f}, "
                  f"largest {max(values):.1f}")
        for name in memories:
            cell, early, late = sinks[name]
            print(f"    {name} ({cell}) {middle[name]:.1f}, late {late:.1f}")

    sinks = corners[args.limit_corner]
    worst = max(sinks, key=lambda name: sinks[name][2])
    print(f"latest late arrival at {args.limit_corner}: {sinks[worst][2]:.1f} ps at {worst} "
          f"({sinks[worst][0]}), limit {args.limit:.1f} ps")
    over = [name for name, (_, _, late) in sinks.items() if late > args.limit]
    if over:
        print(f"check_insertion: FAIL, {len(over)} sinks over {args.limit:.1f} ps at {args.limit_corner}")
        return 1
    print("check_insertion: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
