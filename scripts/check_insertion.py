#!/usr/bin/env python3
"""Check the clock insertion delay at every clk_core sink against its limit.

usage: check_insertion.py REPORT [--limit PS]

REPORT holds, for each sink, a line 'pin NAME CELL' and the report_arrival lines
of that pin, as flow/report_insertion.tcl writes them.
"""
import argparse
import re
import sys

ARRIVAL = re.compile(r"^\(clk_core \^\) r (-?[\d.]+):(-?[\d.]+) f")
COUNT = re.compile(r"^# sinks (\d+)$")


def parse(path):
    sinks = {}
    expected = None
    current = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.strip()
            if not line:
                continue
            match = COUNT.match(line)
            if match:
                expected = int(match.group(1))
                continue
            if line.startswith("pin "):
                words = line.split()
                if len(words) != 3:
                    raise ValueError(f"line {number}: {line}")
                current = words[1]
                sinks[current] = (words[2], None)
                continue
            match = ARRIVAL.match(line)
            if match and current:
                sinks[current] = (sinks[current][0], float(match.group(2)))
                current = None
                continue
            if line.startswith("(clk_core v)"):
                continue
            raise ValueError(f"line {number} not understood: {line}")
    if expected is None:
        raise ValueError("no '# sinks' line")
    if len(sinks) != expected:
        raise ValueError(f"{len(sinks)} sinks read, the report announces {expected}")
    missing = [name for name, (_, late) in sinks.items() if late is None]
    if missing:
        raise ValueError(f"{len(missing)} sinks without a rising clk_core arrival, first {missing[0]}")
    return sinks


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("report")
    parser.add_argument("--limit", type=float, default=350.0)
    args = parser.parse_args()
    try:
        sinks = parse(args.report)
    except (OSError, ValueError) as error:
        print(f"check_insertion: FAIL, {args.report}: {error}")
        return 1
    if not sinks:
        print(f"check_insertion: FAIL, no sinks in {args.report}")
        return 1
    macros = {name: value for name, value in sinks.items() if value[0].startswith(("fakeram", "fakeregfile"))}
    worst = max(sinks, key=lambda name: sinks[name][1])
    least = min(sinks, key=lambda name: sinks[name][1])
    print(f"sinks {len(sinks)}, of them memory clock pins {len(macros)}")
    print(f"earliest {sinks[least][1]:.1f} ps at {least}")
    print(f"worst {sinks[worst][1]:.1f} ps at {worst} ({sinks[worst][0]}), limit {args.limit:.1f} ps")
    for name, (cell, late) in sorted(macros.items()):
        print(f"  memory {name} {late:.1f} ps")
    over = [name for name, (_, late) in sinks.items() if late > args.limit]
    if over:
        print(f"check_insertion: FAIL, {len(over)} sinks over {args.limit:.1f} ps")
        return 1
    print("check_insertion: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
