#!/usr/bin/env python3
"""A later release's pins against the first: every LEF pin with its shapes, and the pin-order file.

check_pins.py --lef RELEASE.lef CHANGED.lef --order RELEASE_pins.txt CHANGED_pins.txt
"""
import argparse
import re
import sys


def read_pins(path):
    pins = {}
    size = None
    with open(path) as lef:
        text = lef.read()
    match = re.search(r"^\s*SIZE\s+(.+?)\s*;", text, re.M)
    if match:
        size = match.group(1).split()
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        lines = [" ".join(line.split()) for line in match.group(2).splitlines() if line.strip()]
        pins[match.group(1)] = lines
    return size, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs=2, required=True)
    parser.add_argument("--order", nargs=2, required=True)
    arguments = parser.parse_args()

    faults = []
    release_size, release_pins = read_pins(arguments.lef[0])
    changed_size, changed_pins = read_pins(arguments.lef[1])
    if not release_pins or release_size is None:
        faults.append(f"no SIZE or no pin read from {arguments.lef[0]}")
    if not changed_pins or changed_size is None:
        faults.append(f"no SIZE or no pin read from {arguments.lef[1]}")
    if release_size != changed_size:
        faults.append(f"SIZE {' '.join(release_size or [])} became {' '.join(changed_size or [])}")
    for name in sorted(set(release_pins) | set(changed_pins)):
        if name not in changed_pins:
            faults.append(f"pin {name} is gone")
        elif name not in release_pins:
            faults.append(f"pin {name} is new")
        elif release_pins[name] != changed_pins[name]:
            faults.append(f"pin {name} differs")

    with open(arguments.order[0]) as release, open(arguments.order[1]) as changed:
        release_order = release.read().splitlines()
        changed_order = changed.read().splitlines()
    if not release_order:
        faults.append(f"{arguments.order[0]} is empty")
    for number, (old, new) in enumerate(zip(release_order, changed_order), 1):
        if old != new:
            faults.append(f"pin order line {number}: '{old}' became '{new}'")
    if len(release_order) != len(changed_order):
        faults.append(f"pin order has {len(changed_order)} lines, not {len(release_order)}")

    for fault in faults[:20]:
        print(f"check_pins: {fault}")
    if faults:
        print(f"CHECK pins: FAIL {len(faults)} differences")
        sys.exit(1)
    print(f"CHECK pins: PASS {len(release_pins)} pins and {len(release_order)} pin-order lines equal")


if __name__ == "__main__":
    main()
