#!/usr/bin/env python3
"""Cut the notch out of the block's abstract: lef_notch.py ABSTRACT.lef OUTLINE.mk OUTPUT.lef

Every obstruction is clipped to the L, so that the top may place and route in the notch.
SIZE stays the bounding box. A pin in the notch, a polygon obstruction or a SIZE other
than the die's stops the script.
"""
import re
import sys

NUMBER = r"-?\d+(?:\.\d+)?"
RECT = re.compile(rf"^\s*RECT\s+(?:MASK\s+\d+\s+)?({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s*;\s*$")


def read_outline(path):
    values = {}
    with open(path) as outline:
        for line in outline:
            match = re.match(r"\s*export\s+(\w+)\s*=\s*(.*)", line)
            if match:
                values[match.group(1)] = [float(word) for word in match.group(2).split()]
    for name in ("DIE_AREA", "CFR_NOTCH"):
        if len(values.get(name, [])) != 4:
            sys.exit(f"lef_notch: no {name} in {path}")
    return values["DIE_AREA"], values["CFR_NOTCH"]


def overlaps(box, notch):
    return box[0] < notch[2] and notch[0] < box[2] and box[1] < notch[3] and notch[1] < box[3]


def clip(box, notch):
    if not overlaps(box, notch):
        return [box]
    x0, y0, x1, y1 = box
    pieces = [
        (x0, y0, x1, notch[1]),
        (x0, notch[3], x1, y1),
        (x0, max(y0, notch[1]), notch[0], min(y1, notch[3])),
        (notch[2], max(y0, notch[1]), x1, min(y1, notch[3])),
    ]
    return [piece for piece in pieces if piece[2] > piece[0] and piece[3] > piece[1]]


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    die, notch = read_outline(sys.argv[2])
    with open(sys.argv[1]) as abstract:
        lines = abstract.read().splitlines()

    units = None
    for line in lines:
        match = re.match(r"\s*DATABASE\s+MICRONS\s+(\d+)\s*;", line)
        if match:
            units = int(match.group(1))
    if units is None:
        sys.exit(f"lef_notch: no DATABASE MICRONS in {sys.argv[1]}")

    def to_units(values):
        return tuple(round(float(value) * units) for value in values)

    def to_microns(value):
        return f"{value / units:.4f}".rstrip("0").rstrip(".")

    die = to_units(die)
    notch = to_units(notch)
    output = []
    section = None
    cut = 0
    size_seen = False
    for number, line in enumerate(lines, 1):
        words = line.split()
        if words[:1] == ["SIZE"]:
            size = to_units([words[1], words[3]])
            if size != (die[2] - die[0], die[3] - die[1]):
                sys.exit(f"lef_notch: SIZE {words[1]} BY {words[3]} is not the die's bounding box")
            size_seen = True
        elif words[:1] == ["PIN"]:
            section = "pin " + words[1]
        elif words[:1] == ["OBS"]:
            section = "obs"
        elif words[:1] == ["END"] and section == "obs":
            section = None
        elif words[:1] == ["END"] and section and len(words) > 1 and section == "pin " + words[1]:
            section = None
        if words[:1] == ["POLYGON"] and section:
            sys.exit(f"lef_notch: line {number}: polygons are not cut")
        match = RECT.match(line)
        if match and section and section.startswith("pin") and overlaps(to_units(match.groups()), notch):
            sys.exit(f"lef_notch: line {number}: {section} lies in the notch")
        if match and section == "obs":
            box = to_units(match.groups())
            pieces = clip(box, notch)
            if pieces != [box]:
                cut += 1
            indent = line[:len(line) - len(line.lstrip())]
            for piece in pieces:
                output.append(indent + "RECT  " + " ".join(to_microns(value) for value in piece) + " ;")
            continue
        output.append(line)
    if not size_seen:
        sys.exit(f"lef_notch: no SIZE in {sys.argv[1]}")
    with open(sys.argv[3], "w") as lef:
        lef.write("\n".join(output) + "\n")
    print(f"lef_notch: {cut} obstructions cut to the L")


if __name__ == "__main__":
    main()
