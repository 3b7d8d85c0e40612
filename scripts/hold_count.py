#!/usr/bin/env python3
"""Hold buffers put in by each repair, by mode and path class, from flow/hold_buffers.tcl's reports."""

import argparse
import statistics
import sys

FIELDS = ["buffer", "master", "class", "endpoints", "launch", "launch_slow", "launch_fast",
          "capture_slow", "capture_fast", "launch_gates", "capture_gates", "distance_um", "below_split_fast"]
CLASSES = ["scan", "functional", "memory"]
# the repair of each stage runs under the functional constraints; the routed repair
# runs under the functional ones and then under the shift ones
MODES = {"place": "func", "cts": "func", "route": "func", "routed": "func"}


class CountError(Exception):
    pass


def read_report(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CountError("cannot read %s: %s" % (path, error.strerror))
    if not lines or lines[0] != "# " + " ".join(FIELDS):
        raise CountError("%s is no hold buffer report" % path)
    buffers = {}
    for number, line in enumerate(lines[1:], start=2):
        values = line.split("\t")
        if len(values) != len(FIELDS):
            raise CountError("%s:%d: %d fields, not %d" % (path, number, len(values), len(FIELDS)))
        record = dict(zip(FIELDS, values))
        record["class"] = path_class(record, path, number)
        buffers[record["buffer"]] = record
    return buffers


def path_class(record, path, number):
    """A buffer shared by several classes counts for its endpoint of least hold slack."""
    name = record["class"]
    if name in CLASSES:
        return name
    fields = name.split(":")
    if len(fields) == 3 and fields[0] == "mixed" and fields[1] in CLASSES and set(fields[2].split("+")) <= set(CLASSES):
        record["shared"] = fields[2]
        return fields[1]
    raise CountError("%s:%d: buffer %s not classified (%s, endpoints %s)"
                     % (path, number, record["buffer"], name, record["endpoints"] or "none"))


def read_names(path):
    try:
        return set(open(path).read().split())
    except OSError as error:
        raise CountError("cannot read %s: %s" % (path, error.strerror))


def skew(record, corner):
    """Late capture clock less late launch clock, in ps."""
    launch = record["launch_" + corner].split("/")[1]
    capture = record["capture_" + corner].split("/")[1]
    if "nan" in (launch, capture):
        return None
    return float(capture) - float(launch)


def branch(gates):
    return gates.split(",")[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stages", nargs="+", metavar="STAGE=REPORT",
                        help="stage reports in flow order: place, cts, route, routed")
    parser.add_argument("--routed-func", metavar="FILE",
                        help="names of the hold buffers that stood after the routed repair's functional pass")
    args = parser.parse_args()

    try:
        stages = []
        for item in args.stages:
            stage, _, path = item.partition("=")
            if stage not in MODES or not path:
                raise CountError("%s: give STAGE=REPORT with STAGE one of %s" % (item, ", ".join(MODES)))
            stages.append((stage, read_report(path)))
        func_names = read_names(args.routed_func) if args.routed_func else None
    except CountError as error:
        print("hold count: %s" % error, file=sys.stderr)
        return 1

    rows = []
    scan_records = []
    previous = {}
    for stage, buffers in stages:
        new = [buffers[name] for name in sorted(buffers) if name not in previous]
        gone = len([name for name in previous if name not in buffers])
        groups = {}
        for record in new:
            mode = MODES[stage]
            if stage == "routed" and func_names is None:
                mode = "func, shift"
            elif stage == "routed" and record["buffer"] not in func_names:
                mode = "shift"
            groups.setdefault(mode, []).append(record)
            if record["class"] == "scan":
                scan_records.append((stage, record))
        for mode in sorted(groups):
            counts = {name: 0 for name in CLASSES}
            for record in groups[mode]:
                counts[record["class"]] += 1
            rows.append((stage, mode, counts, len(groups[mode])))
        if not new:
            rows.append((stage, MODES[stage], {name: 0 for name in CLASSES}, 0))
        shared = len([record for record in new if "shared" in record])
        print("%s: %d hold buffers in the layout, %d new (%d shared by classes), %d of the earlier ones gone"
              % (stage, len(buffers), len(new), shared, gone))
        previous = buffers

    print()
    print("%-8s %-12s %8s %11s %8s %8s" % ("stage", "mode", "scan", "functional", "memory", "total"))
    totals = {name: 0 for name in CLASSES}
    for stage, mode, counts, total in rows:
        print("%-8s %-12s %8d %11d %8d %8d" % (stage, mode, counts["scan"], counts["functional"], counts["memory"], total))
        for name in CLASSES:
            totals[name] += counts[name]
    print("%-8s %-12s %8d %11d %8d %8d" % ("total", "", totals["scan"], totals["functional"], totals["memory"], sum(totals.values())))

    # each scan step once, as the stage that first buffered it saw it
    steps = {}
    for stage, record in scan_records:
        steps.setdefault((record["launch"], record["endpoints"]), record)
    if steps:
        print()
        print("scan steps with hold buffers: %d" % len(steps))
        for corner in ("slow", "fast"):
            values = [skew(record, corner) for record in steps.values()]
            values = [value for value in values if value is not None]
            if values:
                print("  late capture less late launch clock at %s: least %.1f, median %.1f, most %.1f ps (%d steps)"
                      % (corner, min(values), statistics.median(values), max(values), len(values)))
        apart = [1 for record in steps.values()
                 if record["launch_gates"] not in ("-", "") and branch(record["launch_gates"]) != branch(record["capture_gates"])]
        print("  launch and capture under different nearest gates: %d" % len(apart))
        below = [sum(map(float, record["below_split_fast"].split("/"))) for record in steps.values()
                 if "nan" not in record["below_split_fast"]]
        if below:
            print("  clock delay below the split at fast, launch and capture side together: median %.1f, most %.1f ps"
                  % (statistics.median(below), max(below)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
