#!/usr/bin/env python3
"""Sum a sign-off run's power by group: power_groups.py SIGNOFF_OUT [SIGNOFF_OUT ..]"""
import csv
import json
import os
import re
import sys

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
GATE = re.compile(r"^ICG")
TREE_NAME = re.compile(r"^(clkbuf_|clone_|memory_clock_leaf_|clk_core_root|clk_ring_root)")
MACRO = re.compile(r"^fake(ram|regfile)")
GROUPS = ("flip-flops", "clock gates", "clock tree buffers", "logic and other buffers", "macros")


def group(name, cell):
    if MACRO.match(cell):
        return "macros"
    if FLOP.match(cell):
        return "flip-flops"
    if GATE.match(cell):
        return "clock gates"
    if TREE_NAME.match(name):
        return "clock tree buffers"
    return "logic and other buffers"


def read(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    sums = {name: [0, 0.0, 0.0] for name in GROUPS}
    leakage = 0.0
    with open(path) as table:
        rows = csv.reader(table, delimiter="\t")
        header = next(rows)
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_groups: unexpected header in {path}: {header}")
        for row in rows:
            name, cell = row[0], row[1]
            internal, switching, leak, total = (float(value) * 1e3 for value in row[2:6])
            entry = sums[group(name, cell)]
            entry[0] += 1
            entry[1] += internal + switching
            entry[2] += total
            leakage += leak

    # the configuration's modelled power of each memory comes on top of its views' figure
    with open(os.path.join(folder, "report.json")) as report:
        figures = json.load(report)["figures"]
    added = figures["macro_power_mw"] - sums["macros"][2]
    sums["macros"][2] += added
    total = sum(entry[2] for entry in sums.values())
    if abs(total - figures["power_mw"]) > 0.01:
        sys.exit(f"power_groups: groups sum to {total:.3f} mW, the run's power_mw is {figures['power_mw']:.3f}")
    return sums, leakage


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    tables = [read(path) for path in sys.argv[1:]]
    print("group\t" + "\t".join(f"cells\tdynamic_mw\ttotal_mw" for _ in tables))
    for name in GROUPS:
        print(name + "\t" + "\t".join("%d\t%.2f\t%.2f" % tuple(sums[name]) for sums, _ in tables))
    print("leakage, all cells\t" + "\t".join("\t\t%.2f" % leakage for _, leakage in tables))
    print("total\t" + "\t".join("%d\t\t%.2f" % (sum(v[0] for v in sums.values()), sum(v[2] for v in sums.values()))
                               for sums, _ in tables))


if __name__ == "__main__":
    main()
