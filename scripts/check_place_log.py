#!/usr/bin/env python3
"""Fails on any fault that the placed-design check printed."""
import re
import sys

FAULTS = [
    (re.compile(r"\b(not found|matches nothing|no match)", re.I), "a constraint matches nothing"),
    (re.compile(r"^macro .* (is not fixed|lies outside|off the manufacturing grid|overlaps)"), "illegal macro"),
    (re.compile(r"\[ERROR"), "error"),
    (re.compile(r"^port to port: "), "combinational path from an input to an output"),
]


def main():
    if len(sys.argv) != 3:
        print("CHECK place: FAIL usage: check_place_log.py LOG SETUP_REPORT")
        return 1
    log_path, setup_path = sys.argv[1:]
    try:
        log = open(log_path).read().splitlines()
        setup = open(setup_path).read().splitlines()
    except OSError as error:
        print(f"CHECK place: FAIL {error}")
        return 1

    faults = []
    for line in log:
        for pattern, kind in FAULTS:
            if pattern.search(line):
                faults.append(f"{kind}: {line.strip()}")
    if not any(line.startswith("macros checked: ") for line in log):
        faults.append("the macro check did not run")
    else:
        count = [int(line.split()[-1]) for line in log if line.startswith("macros checked: ")][0]
        if count != 9:
            faults.append(f"{count} macros found, 9 expected")

    inputs = [line for line in log if re.fullmatch(r"port to port paths checked from [1-9]\d* inputs", line)]
    if not inputs:
        faults.append("the port to port check did not run")

    # every line of the constraint check is a warning with its count or a listed object, but for
    # the spare flip-flops, whose clock is tied off until a metal fix uses them
    spare = re.compile(r"spare_\d+_\d+_dff/CLK")
    spares = 0
    lines = [line.strip() for line in setup if line.strip()]
    for number, line in enumerate(lines):
        match = re.fullmatch(r"Warning: There are (\d+) unclocked register/latch pins\.", line)
        if match:
            listed = lines[number + 1:number + 1 + int(match.group(1))]
            if len(listed) == int(match.group(1)) and all(spare.fullmatch(pin) for pin in listed):
                spares = len(listed)
                del lines[number:number + 1 + spares]
            break
    for line in lines:
        faults.append(f"constraint gap: {line}")

    if faults:
        for fault in faults[:20]:
            print(fault)
        print(f"CHECK place: FAIL {len(faults)} faults")
        return 1
    print("CHECK place: PASS no unconstrained endpoint, 9 legal macros, supplies joined, no input to output path, "
          f"{spares} spare flip-flops unclocked")
    return 0


if __name__ == "__main__":
    sys.exit(main())
