#!/usr/bin/env python3
"""The hand-off GDS: gds_notch.py FINAL.gds OUTLINE.mk TECH.lyt OUTPUT.gds

The die outline is drawn as the L, and the top cell loses its shapes on layers that the
technology's layer map does not name (the DEF's placement blockage and region).
"""
import re
import sys

import klayout.db as db

OUTLINE_LAYER = "DIEAREA"


def read_outline(path):
    values = {}
    with open(path) as outline:
        for line in outline:
            match = re.match(r"\s*export\s+(\w+)\s*=\s*(.*)", line)
            if match:
                values[match.group(1)] = [float(word) for word in match.group(2).split()]
    for name in ("DIE_AREA", "CFR_NOTCH"):
        if len(values.get(name, [])) != 4:
            sys.exit(f"gds_notch: no {name} in {path}")
    return values["DIE_AREA"], values["CFR_NOTCH"]


def read_layer_map(path):
    with open(path) as tech:
        match = re.search(r"<layer-map>layer_map\((.+?)\)</layer-map>", tech.read())
    if not match:
        sys.exit(f"gds_notch: no layer map in {path}")
    layers = {}
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", match.group(1)):
        layers[name] = (int(layer), int(datatype))
    if OUTLINE_LAYER not in layers:
        sys.exit(f"gds_notch: the layer map of {path} names no {OUTLINE_LAYER}")
    return layers


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    die, notch = read_outline(sys.argv[2])
    layers = read_layer_map(sys.argv[3])
    layout = db.Layout()
    layout.read(sys.argv[1])
    top = layout.top_cell()

    def box(values):
        return db.Box(*(round(value / layout.dbu) for value in values))

    # shapes of the DEF that are no mask
    mapped = set(layers.values())
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = top.shapes(index).size()
        if (info.layer, info.datatype) not in mapped and count:
            top.shapes(index).clear()
            print(f"gds_notch: {count} shapes dropped from {info.layer}/{info.datatype} of {top.name}")

    # the outline as the L
    outline = layout.layer(*layers[OUTLINE_LAYER])
    top.shapes(outline).clear()
    shape = db.Region(box(die)) - db.Region(box(notch))
    if shape.count() != 1:
        sys.exit("gds_notch: the notch does not leave one polygon")
    top.shapes(outline).insert(shape)
    layout.write(sys.argv[4])
    print(f"gds_notch: outline drawn as the L on {'/'.join(map(str, layers[OUTLINE_LAYER]))}")


if __name__ == "__main__":
    main()
