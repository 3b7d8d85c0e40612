#!/usr/bin/env python3
"""Count DRC markers by rule and by the shapes they touch: standard cells, memory pins, the supply grid or the router's wires.

Runs under KLayout's Python (PYTHON_EXE), or any Python with the klayout module.
"""

import argparse
import collections
import pathlib
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

LAYERS = {
    "NWELL": 1, "WELL": 1, "FIN": 2, "GATE": 7, "GCUT": 10, "ACTIVE": 11, "NSELECT": 12, "PSELECT": 13,
    "LIG": 16, "LISD": 17, "V0": 18, "M1": 19, "M2": 20, "V1": 21, "V2": 25, "SDT": 88,
    **{f"M{n}": 10 * n for n in range(3, 10)}, **{f"V{n}": 10 * n + 5 for n in range(3, 10)},
}
ROUTING = [name for name in LAYERS if re.fullmatch(r"[MV]\d", name) and name != "V0"]
KINDS = ("cells", "memories", "grid", "router")
DRAWN, PIN = 0, 251


def rule_name(name):
    name = (name.strip("'").strip() or "M1.S.2").split(" :")[0]
    half = len(name) // 2
    return name[:half] if name == name[:half] * 2 else name


def rule_layers(rule):
    return [LAYERS[part] for part in rule.split(".") if part in LAYERS]


def read_markers(paths):
    markers = []
    for path in paths:
        path = pathlib.Path(path)
        if path.suffix == ".lyrdb":
            markers += read_lyrdb(path)
            continue
        for number, line in enumerate(path.read_text().splitlines(), 1):
            if not line.strip():
                continue
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"{path}:{number}: expected a rule and four coordinates, read '{line}'")
            markers.append((rule_name(fields[0]), db.DBox(*map(float, fields[1:]))))
    return markers


def read_lyrdb(path):
    found = []
    for item in ElementTree.parse(path).getroot().iter("item"):
        rule = rule_name(item.findtext("category", ""))
        box = db.DBox()
        for value in item.iter("value"):
            numbers = [float(each) for each in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", value.text or "")]
            for x, y in zip(numbers[0::2], numbers[1::2]):
                box += db.DPoint(x, y)
        if box.empty():
            sys.exit(f"{path}: a marker of {rule} has no coordinates")
        found.append((rule, box))
    return found


def read_lef_macros(paths):
    macros = {}
    for path in paths:
        macro = pin = layer = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = macros.setdefault(words[1], {"size": None, "pins": []})
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "OBS":
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin is not None and layer in LAYERS:
                macro["pins"].append((layer, db.DBox(*map(float, words[1:5]))))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


def read_def(path, macros):
    """The DEF's memories as (master, transformation) and its special wiring as boxes and via places."""
    memories, wires, vias = [], [], []
    units, section = 1000.0, None
    with open(path) as stream:
        lines = iter(stream)
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and words[2] in macros:
                statement = line
                while not statement.rstrip().endswith(";"):
                    statement += next(lines)
                memories.append(place_memory(statement.split(), macros[words[2]], units))
            elif section == "SPECIALNETS" and words[0] in ("NEW", "+"):
                special_wire(words, units, wires, vias)
    return memories, wires, vias


def place_memory(words, macro, units):
    at = words.index("(")
    x, y, orient = float(words[at + 1]) / units, float(words[at + 2]) / units, words[at + 4]
    rotation = {"N": db.DTrans.R0, "S": db.DTrans.R180, "FN": db.DTrans.M90, "FS": db.DTrans.M0,
                "W": db.DTrans.R90, "E": db.DTrans.R270, "FW": db.DTrans.M45, "FE": db.DTrans.M135}[orient]
    outline = db.DBox(0, 0, *macro["size"]).transformed(db.DTrans(rotation))
    return words[2], db.DTrans(rotation, db.DVector(x - outline.left, y - outline.bottom))


def special_wire(words, units, wires, vias):
    if words[0] == "+":
        if words[1] != "ROUTED":
            return
        words = words[1:]
    if {"RECT", "POLYGON", "MASK", "VIRTUAL"} & set(words):
        sys.exit(f"special wiring of a form this script does not read: {' '.join(words)}")
    layer, width = words[1], float(words[2]) / units
    points, last = [], None
    position = 3
    while position < len(words):
        if words[position] == "(":
            x, y = words[position + 1], words[position + 2]
            x = last[0] if x == "*" else float(x) / units
            y = last[1] if y == "*" else float(y) / units
            last = (x, y)
            points.append(last)
            position += 4
        elif points and words[position] not in (";", "+", "SHAPE", "STRIPE", "FOLLOWPIN", "DRCFILL", "COREWIRE", "RING", "BLOCKWIRE"):
            vias.append((words[position], points[-1]))
            position += 1
        else:
            position += 1
    if width > 0:
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            half = width / 2
            box = db.DBox(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            wires.append((layer, box.enlarged(half, 0) if x0 == x1 else box.enlarged(0, half)))


def wiring(layout, top, layer, datatypes=(DRAWN, PIN)):
    """Top-level metal and cuts: the DEF's wires and vias, as the flow streams them."""
    region = db.Region()
    for datatype in datatypes:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        region.insert(top.shapes(index))
        iterator = top.begin_shapes_rec(index)
        iterator.unselect_all_cells()
        iterator.select_cells("VIA_*")
        iterator.min_depth = 1
        region.insert(iterator)
    return region


def cell_shapes(layout, top, layer):
    region = db.Region()
    index = layout.find_layer(layer, DRAWN)
    if index is not None:
        iterator = top.begin_shapes_rec(index)
        iterator.unselect_cells("VIA_*")
        iterator.min_depth = 1
        region.insert(iterator)
    return region


def grid_shapes(layout, wires, vias):
    regions = collections.defaultdict(db.Region)
    dbu = layout.dbu
    for name, box in wires:
        regions[LAYERS[name]].insert(box.to_itype(dbu))
    by_via = collections.defaultdict(list)
    for name, (x, y) in vias:
        by_via[name].append(db.DTrans(x, y).to_itype(dbu))
    for name, places in by_via.items():
        cell = layout.cell(f"VIA_{name}")
        if cell is None:
            sys.exit(f"the GDS has no cell VIA_{name} for the DEF's special via {name}")
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.datatype != DRAWN or cell.shapes(index).is_empty():
                continue
            shapes = db.Region(cell.shapes(index))
            for place in places:
                regions[info.layer].insert(shapes.transformed(place))
    return regions


def memory_pins(macros, memories, dbu):
    regions = collections.defaultdict(db.Region)
    for master, place in memories:
        for layer, box in macros[master]["pins"]:
            regions[LAYERS[layer]].insert(box.transformed(place).to_itype(dbu))
    return regions


def inside_pins(markers, macros, memories):
    """The markers that lie within a memory's pins on their own layer: the abstract's, which sign-off leaves out."""
    areas = collections.defaultdict(list)
    for master, place in memories:
        boxes = collections.defaultdict(db.DBox)
        for layer, box in macros[master]["pins"]:
            boxes[layer] += box.transformed(place)
        for layer, box in boxes.items():
            areas[layer].append(box.enlarged(0.001))
    return [any(rule.startswith(layer + ".") and any(box.inside(area) for area in found) for layer, found in areas.items())
            for rule, box in markers]


def reach(rule):
    if re.search(r"\.S\.[34]$", rule):
        return 0.05
    return 0.025 if ".S." in rule else 0


def classify(markers, layout, top, grid, pins):
    """{rule: Counter of the kinds touched, as a sorted tuple}

    A spacing marker can be one edge of the pair, so it looks as far as the
    spacing in question (tip to tip on adjacent tracks, S.3 and S.4, sizes the
    wires by 48 nm first); every other marker touches its shapes.
    """
    by_rule = collections.defaultdict(list)
    for rule, box in markers:
        by_rule[rule].append(box)
    cache = {}

    def source(kind, layer):
        if (kind, layer) not in cache:
            if kind == "cells":
                cache[kind, layer] = cell_shapes(layout, top, layer)
            elif kind == "memories":
                cache[kind, layer] = pins.get(layer, db.Region())
            elif kind == "grid":
                cache[kind, layer] = grid.get(layer, db.Region())
            else:
                cache[kind, layer] = wiring(layout, top, layer) - grid.get(layer, db.Region())
        return cache[kind, layer]

    result = {}
    for rule, boxes in sorted(by_rule.items()):
        layers = rule_layers(rule)
        if not layers:
            sys.exit(f"no layer known for the rule {rule}")
        touched = [set() for _ in boxes]
        keyed, places = db.Region(), collections.defaultdict(list)
        keyed.merged_semantics = False
        for at, box in enumerate(boxes):
            box = box.enlarged(reach(rule)).to_itype(layout.dbu).enlarged(1)
            places[box].append(at)
            keyed.insert(box)
        for kind in KINDS:
            if kind != "cells" and not any(layer in map(LAYERS.get, ROUTING) for layer in layers):
                continue
            for layer in layers:
                hit = keyed.interacting(source(kind, layer))
                for polygon in hit.each():
                    for at in places[polygon.bbox()]:
                        touched[at].add(kind)
        result[rule] = collections.Counter(tuple(kind for kind in KINDS if kind in each) or ("nothing",) for each in touched)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("markers", nargs="*", help="violations.txt or .lyrdb files")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="the memories' LEF files")
    parser.add_argument("--top", default="cfr")
    parser.add_argument("--write-pins", metavar="GDS", help="write the layout with the memories' pins drawn, for the deck, and stop")
    parser.add_argument("--keep-out", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="fail if a grid shape reaches into this box, in um")
    args = parser.parse_args()

    markers = read_markers(args.markers)
    macros = read_lef_macros(args.lef)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.gds} has no cell {args.top}")
    memories, wires, vias = read_def(args.def_file, macros)
    pins = memory_pins(macros, memories, layout.dbu)
    if args.write_pins:
        for layer, region in pins.items():
            top.shapes(layout.layer(layer, DRAWN)).insert(region)
        for name in ROUTING:
            index = layout.find_layer(LAYERS[name], PIN)
            if index is not None:
                top.shapes(layout.layer(LAYERS[name], DRAWN)).insert(top.shapes(index))
        layout.write(args.write_pins)
        print(f"{args.write_pins}: {len(memories)} memories' pins added")
        return
    if not markers and not args.keep_out:
        sys.exit("no marker file given")
    if not wires:
        sys.exit(f"{args.def_file} has no special wiring")
    grid = grid_shapes(layout, wires, vias)
    if args.keep_out:
        zone = db.DBox(*args.keep_out).to_itype(layout.dbu)
        inside = {layer: region & db.Region(zone) for layer, region in grid.items()}
        found = {layer: region.count() for layer, region in inside.items() if not region.is_empty()}
        names = {number: name for name, number in reversed(LAYERS.items())}
        if found:
            where = {names[layer]: str(inside[layer].bbox().to_dtype(layout.dbu)) for layer in found}
            sys.exit(f"grid shapes reach into {args.keep_out}: {found} on layers {where}")
        print(f"no grid shape reaches into {args.keep_out}")
        if not markers:
            return
    own = inside_pins(markers, macros, memories)
    counts = classify([each for each, inside in zip(markers, own) if not inside], layout, top, grid, pins)

    print(f"{len(markers)} markers, {sum(own)} of them inside the memories' pins on their own layer and left out; "
          f"{len(memories)} memories, {len(wires)} grid wires, {len(vias)} grid vias")
    for rule, counter in sorted(counts.items(), key=lambda item: -sum(item[1].values())):
        parts = ", ".join(f"{'+'.join(kinds)} {count}" for kinds, count in counter.most_common())
        print(f"{rule} {sum(counter.values())}: {parts}")


if __name__ == "__main__":
    main()
