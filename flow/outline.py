#!/usr/bin/env python3
"""Size the L-shaped outline of cfr from the synthesized netlist's cell report.

usage: outline.py CELL_REPORT OUTPUT.mk
"""
import math
import os
import re
import sys

UTILIZATION = 0.53
ASPECT = 1.4
NOTCH_WIDTH = 1 / 4
NOTCH_HEIGHT = 1 / 3
GRID = 0.54
MARGIN = 1.08
MACROS = ("fakeram", "fakeregfile")

# frozen at RTL freeze from the netlist of that commit: width, height, notch width and height
FROZEN = (267.84, 191.16, 66.96, 63.72)


def lef_size(master):
    path = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef", master + ".lef")
    with open(path) as lef:
        match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read())
    if not match:
        sys.exit(f"outline: no SIZE in {path}")
    return float(match.group(1)) * float(match.group(2))


def read_report(path):
    cells = 0.0
    macros = 0.0
    count = 0
    with open(path) as report:
        for line in report:
            match = re.fullmatch(r"\s*(\d+)\s+([\d.]+)\s+(\S+)\s*", line)
            if not match or match.group(3) == "cells":
                continue
            number, area, master = int(match.group(1)), float(match.group(2)), match.group(3)
            if master.startswith(MACROS):
                macros += number * lef_size(master)
            else:
                cells += area
                count += number
    if cells <= 0 or macros <= 0:
        sys.exit(f"outline: no cells or no memories in {path}")
    return cells, macros, count


def snap(value):
    return round(value / GRID) * GRID


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    cells, macros, count = read_report(sys.argv[1])
    target = (cells + macros) / UTILIZATION
    box = target / (1 - NOTCH_WIDTH * NOTCH_HEIGHT)
    height = snap(math.sqrt(box / ASPECT))
    width = snap(height * ASPECT)
    notch_width = snap(width * NOTCH_WIDTH)
    notch_height = snap(height * NOTCH_HEIGHT)
    sized = (width, height, notch_width, notch_height)
    width, height, notch_width, notch_height = FROZEN
    area = width * height - notch_width * notch_height
    core = (width - 2 * MARGIN) * (height - 2 * MARGIN) - notch_width * notch_height
    with open(sys.argv[2], "w") as out:
        out.write(f"# {count} cells of {cells:.1f} um2, memories {macros:.1f} um2, "
                  f"L area {area:.1f} um2 for {target:.1f}, utilization {(cells + macros) / core:.3f}\n")
        out.write("# sized from this netlist: " + " ".join(f"{value:.2f}" for value in sized) + "\n")
        out.write(f"export DIE_AREA = 0 0 {width:.3f} {height:.3f}\n")
        out.write(f"export CORE_AREA = {MARGIN:.3f} {MARGIN:.3f} {width - MARGIN:.3f} {height - MARGIN:.3f}\n")
        out.write(f"export CFR_NOTCH = {width - notch_width:.3f} {height - notch_height:.3f} "
                  f"{width:.3f} {height:.3f}\n")
        out.write(f"export CFR_CELL_AREA = {cells:.3f}\n")
        out.write(f"export CFR_MACRO_AREA = {macros:.3f}\n")


if __name__ == "__main__":
    main()
