#!/usr/bin/env python3
"""The block's pin order for stacking the column: pin_order.py FINAL.def OUTPUT.txt"""
import re
import sys

PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET")
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACED = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    units = None
    die = None
    pins = []
    name = layer = box = None
    special = False
    section = False
    with open(sys.argv[1]) as def_file:
        for line in def_file:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                xs, ys = numbers[0::2], numbers[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif words[:1] == ["PINS"]:
                section = True
            elif words[:2] == ["END", "PINS"]:
                break
            if not section:
                continue
            match = PIN.match(line)
            if match:
                name, layer, box = match.group(1), None, None
                special = "SPECIAL" in line
            match = LAYER.search(line)
            if match and layer is None:
                layer = match.group(1)
                box = [int(value) for value in match.groups()[1:]]
            match = PLACED.search(line)
            if match and name and not special:
                x, y = int(match.group(1)), int(match.group(2))
                centre_x = x + (box[0] + box[2]) / 2
                centre_y = y + (box[1] + box[3]) / 2
                pins.append((name, layer, centre_x, centre_y))
                name = None
    if units is None or die is None or not pins:
        sys.exit(f"pin_order: no units, die area or signal pins in {sys.argv[1]}")
    rows = []
    for name, layer, x, y in pins:
        edges = {"west": abs(x - die[0]), "east": abs(x - die[2]), "south": abs(y - die[1]), "north": abs(y - die[3])}
        edge = min(edges, key=edges.get)
        offset = (y if edge in ("west", "east") else x) / units
        rows.append((edge, offset, name, layer))
    order = {"west": 0, "south": 1, "east": 2, "north": 3}
    rows.sort(key=lambda row: (order[row[0]], row[1], row[2]))
    with open(sys.argv[2], "w") as out:
        out.write("# edge pin offset_um layer; offset along the edge from the die's lower left corner, sorted by edge and offset\n")
        for edge, offset, name, layer in rows:
            out.write(f"{edge} {name} {offset:.3f} {layer}\n")


if __name__ == "__main__":
    main()
