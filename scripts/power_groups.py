#!/usr/bin/env python3
"""Sum a sign-off run's power by group, or by unit and memory: power_groups.py [--units] SIGNOFF_OUT [SIGNOFF_OUT ..]"""
import csv
import json
import os
import re
import sys

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
GATE = re.compile(r"^ICG")
TREE_NAME = re.compile(r"^(clkbuf_|clone_|memory_clock_leaf_|memory_write_delay_|clk_core_root|clk_ring_root)")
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


def unit(name):
    top = re.sub(r"\\", "", name).split(".")[0]
    return top if "." in name else "top level (clock tree, fill, spares, ports)"


def read_units(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    units = {}
    memories = {}
    with open(path) as table:
        rows = csv.reader(table, delimiter="\t")
        header = next(rows)
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_groups: unexpected header in {path}: {header}")
        for row in rows:
            total = float(row[5]) * 1e3
            units[unit(row[0])] = units.get(unit(row[0]), 0.0) + total
            if MACRO.match(row[1]):
                memories[row[0]] = (row[1], total)
    with open(os.path.join(folder, "report.json")) as report:
        figures = json.load(report)["figures"]
    units["memories' modelled power"] = figures["macro_power_mw"] - sum(total for _, total in memories.values())
    if abs(sum(units.values()) - figures["power_mw"]) > 0.01:
        sys.exit(f"power_groups: units sum to {sum(units.values()):.3f} mW, the run's power_mw is {figures['power_mw']:.3f}")
    return units, memories


def main():
    arguments = sys.argv[1:]
    by_unit = arguments[:1] == ["--units"]
    if by_unit:
        arguments = arguments[1:]
    if not arguments:
        sys.exit(__doc__)
    if by_unit:
        runs = [read_units(path) for path in arguments]
        names = sorted({name for units, _ in runs for name in units})
        print("unit\t" + "\t".join("total_mw" for _ in runs))
        for name in names:
            print(name + "\t" + "\t".join("%.3f" % units.get(name, 0.0) for units, _ in runs))
        print("memory\tcell\t" + "\t".join("views_mw" for _ in runs))
        for name in sorted({name for _, memories in runs for name in memories}):
            cell = next(memories[name][0] for _, memories in runs if name in memories)
            print(name + "\t" + cell + "\t" + "\t".join("%.3f" % memories.get(name, (cell, 0.0))[1] for _, memories in runs))
        return
    tables = [read(path) for path in arguments]
    print("group\t" + "\t".join(f"cells\tdynamic_mw\ttotal_mw" for _ in tables))
    for name in GROUPS:
        print(name + "\t" + "\t".join("%d\t%.2f\t%.2f" % tuple(sums[name]) for sums, _ in tables))
    print("leakage, all cells\t" + "\t".join("\t\t%.2f" % leakage for _, leakage in tables))
    print("total\t" + "\t".join("%d\t\t%.2f" % (sum(v[0] for v in sums.values()), sum(v[2] for v in sums.values()))
                               for sums, _ in tables))


if __name__ == "__main__":
    main()
