#!/usr/bin/env python3
"""Check that the block's abstract and GDS leave the notch to the top.

usage: check_notch.py --lef LEF --gds GDS --outline OUTLINE.mk

The die and the notch are DIE_AREA and CFR_NOTCH of the outline. In the LEF, SIZE must be
the die's bounding box, no pin shape and no obstruction may reach into the notch, and the
obstructions of each layer must cover the rest of the die. In the GDS, no shape of any
layer, at any depth, and no label may lie in the notch. Touching its edges is allowed.
"""
import argparse
import re
import sys

try:
    import klayout.db as db
except ImportError:
    db = None

MACRO_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "SOURCE"}
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "MUSTJOIN", "PROPERTY", "TAPERRULE", "NETEXPR",
                  "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"}
HEADER_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}


class LefError(ValueError):
    pass


def read_lef(path):
    macro = None
    size = None
    units = None
    pins = {}
    obstructions = {}
    state = ["top"]
    layer = None
    pin = None
    for statement, number in lef_statements(path):
        head = statement[0]
        where = state[-1]
        if head == "END":
            name = statement[1] if len(statement) > 1 else None
            if where in ("port", "obs") and name is None:
                state.pop()
            elif where == "units" and name == "UNITS":
                state.pop()
            elif where == "pin" and name == pin:
                state.pop()
            elif where == "macro" and name == macro:
                state.pop()
            elif where == "top" and name == "LIBRARY":
                state.append("done")
            else:
                raise LefError(f"{path} line {number}: unexpected '{' '.join(statement)}'")
            continue
        if where == "top":
            if head in HEADER_STATEMENTS:
                continue
            if head == "UNITS":
                state.append("units")
                continue
            if head == "MACRO" and len(statement) == 2 and macro is None:
                macro = statement[1]
                state.append("macro")
                continue
        elif where == "units":
            if head == "DATABASE" and len(statement) == 3:
                units = int(statement[2])
                continue
            continue
        elif where == "macro":
            if head in MACRO_STATEMENTS:
                continue
            if head == "SIZE" and len(statement) == 4 and statement[2] == "BY":
                size = (float(statement[1]), float(statement[3]))
                continue
            if head == "PIN" and len(statement) == 2:
                pin = statement[1]
                pins.setdefault(pin, [])
                state.append("pin")
                continue
            if head == "OBS" and len(statement) == 1:
                layer = None
                state.append("obs")
                continue
        elif where == "pin":
            if head in PIN_STATEMENTS or head.startswith("ANTENNA"):
                continue
            if head == "PORT" and len(statement) == 1:
                layer = None
                state.append("port")
                continue
        elif where in ("port", "obs"):
            if head == "LAYER" and len(statement) >= 2:
                layer = statement[1]
                continue
            if head in ("WIDTH", "CLASS"):
                continue
            if head in ("RECT", "POLYGON") and layer is not None:
                values = statement[1:]
                if values[:1] == ["MASK"]:
                    values = values[2:]
                numbers = [float(value) for value in values]
                if (head == "RECT" and len(numbers) != 4) or (head == "POLYGON" and (len(numbers) < 6 or len(numbers) % 2)):
                    raise LefError(f"{path} line {number}: '{' '.join(statement)}' has the wrong count of numbers")
                shape = (head, numbers)
                if where == "port":
                    pins[pin].append((layer, shape))
                else:
                    obstructions.setdefault(layer, []).append(shape)
                continue
        raise LefError(f"{path} line {number}: '{' '.join(statement)}' not understood")
    if state[-1] != "done":
        raise LefError(f"{path}: no END LIBRARY")
    if macro is None or size is None or units is None:
        raise LefError(f"{path}: no macro, SIZE or DATABASE MICRONS")
    return macro, size, units, pins, obstructions


def lef_statements(path):
    with open(path) as lef:
        lines = lef.read().splitlines()
    statement = []
    for number, line in enumerate(lines, 1):
        line = line.split("#", 1)[0]
        for word in line.replace(";", " ; ").split():
            if word == ";":
                if not statement:
                    raise LefError(f"{path} line {number}: empty statement")
                yield statement, number
                statement = []
            else:
                statement.append(word)
        # END and the group openers without a semicolon close at the line's end
        if statement and (statement[0] == "END" or statement in (["OBS"], ["PORT"], ["UNITS"])
                          or statement[0] in ("MACRO", "PIN")):
            yield statement, number
            statement = []
    if statement:
        raise LefError(f"{path}: unterminated statement '{' '.join(statement)}'")


def read_outline(path):
    values = {}
    with open(path) as outline:
        for line in outline:
            match = re.match(r"\s*export\s+(\w+)\s*=\s*(.*)", line)
            if match:
                values[match.group(1)] = match.group(2).split()
    boxes = []
    for name in ("DIE_AREA", "CFR_NOTCH"):
        if len(values.get(name, [])) != 4:
            raise ValueError(f"{path}: no {name}")
        boxes.append([float(value) for value in values[name]])
    return boxes


def region_of(shape, scale):
    kind, numbers = shape
    points = [round(value * scale) for value in numbers]
    if kind == "RECT":
        return db.Region(db.Box(*points))
    return db.Region(db.Polygon([db.Point(points[index], points[index + 1]) for index in range(0, len(points), 2)]))


def check_lef(path, die, notch):
    faults = []
    macro, size, units, pins, obstructions = read_lef(path)
    scale = units
    die_box = db.Box(*(round(value * scale) for value in die))
    notch_region = db.Region(db.Box(*(round(value * scale) for value in notch)))
    shape = db.Region(die_box) - notch_region
    if (round(size[0] * scale), round(size[1] * scale)) != (die_box.width(), die_box.height()):
        faults.append(f"SIZE {size[0]} BY {size[1]} is not the die's {die[2] - die[0]} by {die[3] - die[1]}")
    for pin, shapes in sorted(pins.items()):
        if not shapes:
            faults.append(f"pin {pin} has no shape")
        for layer, item in shapes:
            if not (region_of(item, scale) & notch_region).is_empty():
                faults.append(f"pin {pin} on {layer} lies in the notch: {item[0]} {' '.join(map(str, item[1]))}")
    if not obstructions:
        faults.append("no obstruction")
    for layer, shapes in obstructions.items():
        region = db.Region()
        for item in shapes:
            region += region_of(item, scale)
        region.merge()
        inside = region & notch_region
        if not inside.is_empty():
            faults.append(f"obstruction on {layer} covers {inside.area() / scale ** 2:.1f} um2 of the notch")
        missing = shape - region
        if not missing.is_empty():
            faults.append(f"obstruction on {layer} leaves {missing.area() / scale ** 2:.1f} um2 of the L open")
    print(f"LEF {path}: macro {macro}, {len(pins)} pins, obstructions on {len(obstructions)} layers")
    return macro, faults


def check_gds(path, macro, notch):
    faults = []
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != macro:
        return [f"top cells {', '.join(cell.name for cell in tops)}, expected {macro} alone"]
    top = tops[0]
    box = db.Box(*(round(value / layout.dbu) for value in notch))
    notch_region = db.Region(box)
    interior = box.enlarged(-1, -1)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        found = 0
        area = 0.0
        iterator = top.begin_shapes_rec_overlapping(index, box)
        while not iterator.at_end():
            shape = iterator.shape()
            transform = iterator.trans()
            if shape.is_text():
                point = transform * (shape.text.trans * db.Point(0, 0))
                if interior.contains(point):
                    found += 1
            elif shape.polygon is not None:
                inside = db.Region(shape.polygon.transformed(transform)) & notch_region
                if not inside.is_empty():
                    found += 1
                    area += inside.area()
            iterator.next()
        if found:
            faults.append(f"{found} shapes of {info.layer}/{info.datatype} lie in the notch, "
                          f"{area * layout.dbu ** 2:.1f} um2")
    print(f"GDS {path}: top cell {top.name}, {len(layout.layer_indexes())} layers")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--outline", required=True)
    args = parser.parse_args()
    if db is None:
        print("check_notch: FAIL, the klayout Python module is missing")
        return 1
    try:
        die, notch = read_outline(args.outline)
        macro, faults = check_lef(args.lef, die, notch)
        faults += check_gds(args.gds, macro, notch)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"check_notch: FAIL, {error}")
        return 1
    for fault in faults:
        print(f"  {fault}")
    if faults:
        print(f"check_notch: FAIL, {len(faults)} faults")
        return 1
    print(f"check_notch: PASS, notch {' '.join(f'{value:g}' for value in notch)} free in the LEF and the GDS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
