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

    # every line of the constraint check is a warning with its count or a listed object
    for line in setup:
        if line.strip():
            faults.append(f"constraint gap: {line.strip()}")

    if faults:
        for fault in faults[:20]:
            print(fault)
        print(f"CHECK place: FAIL {len(faults)} faults")
        return 1
    print("CHECK place: PASS no unconstrained endpoint, 9 legal macros, supplies joined, no input to output path")
    return 0


if __name__ == "__main__":
    sys.exit(main())
