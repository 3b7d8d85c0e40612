#!/usr/bin/env python3
"""Put the test enable of every inferred clock gate on scan_en.

Synthesis turns register enables into integrated clock gates and ties their
test enable (SE) low. In shift every flip-flop has to be clocked, so this
script moves the SE pin of each inferred gate from the constant-low net to
the scan_en port, as the RTL's own gates have it.

    gate_test_enable.py NETLIST_IN NETLIST_OUT

It fails if no gate is found, if an inferred gate's SE is on anything but a
net driven by a tie-low cell, or if an instantiated gate's SE is off scan_en.
"""
import re
import sys

GATE = re.compile(r"^\s*(ICG\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
TIE_LOW = re.compile(r"^\s*TIELO\w+\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, target = sys.argv[1:]
    text = open(source).read()

    low_nets = set()
    for match in TIE_LOW.finditer(text):
        pins = dict(PIN.findall(match.group(2)))
        if "L" not in pins:
            sys.exit(f"gate_test_enable: tie cell {match.group(1)} has no L pin")
        low_nets.add(pins["L"])

    moved = 0
    kept = 0
    pieces = []
    last = 0
    for match in GATE.finditer(text):
        cell, name, body = match.groups()
        pins = dict(PIN.findall(body))
        for pin in ("CLK", "ENA", "SE", "GCLK"):
            if pin not in pins:
                sys.exit(f"gate_test_enable: {cell} {name} has no {pin} pin")
        if pins["SE"] == "scan_en":
            kept += 1
            continue
        if not name.startswith("clockgate$"):
            sys.exit(f"gate_test_enable: instantiated gate {name} has SE on {pins['SE']}, not scan_en")
        if pins["SE"] not in low_nets:
            sys.exit(f"gate_test_enable: inferred gate {name} has SE on {pins['SE']}, not a tie-low net")
        start, end = match.span(3)
        new_body = re.sub(r"\.SE\s*\(\s*[^()]*?\s*\)", ".SE(scan_en)", body, count=1)
        pieces.append(text[last:start])
        pieces.append(new_body)
        last = end
        moved += 1
    pieces.append(text[last:])
    if moved + kept == 0:
        sys.exit("gate_test_enable: no clock gate found in the netlist")
    open(target, "w").write("".join(pieces))
    print(f"gate_test_enable: {moved} inferred gates moved to scan_en, {kept} already on it")


if __name__ == "__main__":
    main()
