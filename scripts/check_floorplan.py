#!/usr/bin/env python3
"""Check a placed DEF of cfr against its floorplan and scan targets.

usage: check_floorplan.py [--def PLACED.def] [--outline OUTLINE.mk] [--chains CHAINS.txt] [--config CONFIG.mk]

The defaults are the files of the placement stage of the top-level Makefile.

Every check prints PASS or FAIL; a missing file or a line that cannot be read fails the run.
"""
import argparse
import bisect
import fnmatch
import os
import re
import sys
from collections import defaultdict, deque

UTILIZATION = 0.53
ASPECT = 1.4
HALO_RANGE = (4.0, 6.0)
TALL = 84.0
TAP_DISTANCE = 30.0
LEFS = ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram7_256x256.lef", "fakeram_256x128.lef", "fakeram_256x64.lef",
        "fakeregfile_128x64.lef", "fakeregfile_64x64.lef")
MEMORIES = {"fakeram7_256x256": 5, "fakeram_256x128": 1, "fakeram_256x64": 1,
            "fakeregfile_128x64": 1, "fakeregfile_64x64": 1}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
WEST = ("clk_core", "clk_ring", "rst_core_n", "rst_ring_n", "scan_en", "test_mode", "s_axis_")
EAST = ("m_axis_",)
SOUTH = ("ring_in_", "sym_strobe_in", "scan_in")
NORTH = ("ring_out_", "sym_strobe_out", "scan_out")
PAIRS = (("ring_in_", "ring_out_"), ("sym_strobe_in", "sym_strobe_out"), ("scan_in", "scan_out"))


class ReadError(Exception):
    pass


def clean(name):
    return name.replace("\\", "")


def read_lines(path):
    if not os.path.isfile(path):
        raise ReadError(f"missing file {path}")
    with open(path) as handle:
        return handle.read().splitlines()


def read_make(path):
    """Variables of a make fragment; any line that is no assignment, comment or include fails."""
    values = {}
    for number, line in enumerate(read_lines(path), 1):
        text = line.strip()
        if not text or text.startswith("#") or text.startswith("include "):
            continue
        match = re.fullmatch(r"(?:export\s+)?(\w+)(?:\s*(?:=|:=|\?=|\+=)\s*(.*))?", text)
        if not match:
            raise ReadError(f"{path}:{number}: cannot read '{line}'")
        values[match.group(1)] = (match.group(2) or "").strip()
    return values


def read_lefs():
    sizes = {}
    classes = {}
    outputs = defaultdict(set)
    inputs = defaultdict(set)
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    for name in LEFS:
        macro = pin = None
        for line in read_lines(os.path.join(folder, name)):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "CLASS" and macro and pin is None:
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                (outputs if words[1] == "OUTPUT" else inputs)[macro].add(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return sizes, classes, outputs, inputs


def statements(lines, first, end):
    """Join the lines of a DEF section into statements that begin with '-' and end with ';'."""
    items = []
    parts = []
    index = first
    while index < len(lines):
        line = lines[index].strip()
        if line.startswith("END " + end):
            if parts:
                raise ReadError(f"DEF line {index + 1}: unfinished statement in {end}")
            return items, index
        if not parts and not line.startswith("-"):
            raise ReadError(f"DEF line {index + 1}: cannot read '{line}' in {end}")
        parts.append(line)
        if line.endswith(";"):
            items.append(" ".join(parts))
            parts = []
        index += 1
    raise ReadError(f"DEF: no END {end}")


def points(text):
    return [(m.group(1), m.group(2)) for m in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", text)]


def read_def(path):
    lines = read_lines(path)
    design = {"components": {}, "pins": {}, "blockages": [], "special": [], "vias": [],
              "nets": {}, "rows": [], "wires": []}
    index = 0
    while index < len(lines):
        line = lines[index].strip()
        words = line.split()
        if not words or line.startswith("#"):
            index += 1
            continue
        key = words[0]
        if key in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "GCELLGRID", "TRACKS"):
            pass
        elif key == "END" and words[1:] == ["DESIGN"]:
            break
        elif key == "UNITS":
            design["dbu"] = int(words[3])
        elif key == "DIEAREA":
            values = [int(v) for pair in points(line) for v in pair]
            design["die"] = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
        elif key == "ROW":
            design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
        elif key in ("VIAS", "PROPERTYDEFINITIONS", "NONDEFAULTRULES", "REGIONS", "GROUPS"):
            while not lines[index].strip().startswith("END " + key):
                index += 1
        elif key == "COMPONENTS":
            items, index = statements(lines, index + 1, "COMPONENTS")
            for item in items:
                match = re.match(r"-\s+(\S+)\s+(\S+)(.*);$", item)
                place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item)
                if not match:
                    raise ReadError(f"DEF: cannot read component '{item[:80]}'")
                halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", item)
                design["components"][clean(match.group(1))] = {
                    "master": match.group(2),
                    "status": place.group(1) if place else "UNPLACED",
                    "x": int(place.group(2)) if place else None,
                    "y": int(place.group(3)) if place else None,
                    "orient": place.group(4) if place else None,
                    "halo": tuple(int(v) for v in halo.groups()) if halo else None}
        elif key == "PINS":
            items, index = statements(lines, index + 1, "PINS")
            for item in items:
                name = clean(item.split()[1])
                layers = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
                places = re.findall(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item)
                if not layers or len(places) != len(layers) and len(places) != 1:
                    raise ReadError(f"DEF: cannot read pin '{item[:80]}'")
                shapes = []
                for number, (layer, x0, y0, x1, y1) in enumerate(layers):
                    px, py, orient = places[min(number, len(places) - 1)]
                    if orient not in ("N", "S", "FN", "FS"):
                        raise ReadError(f"DEF: pin {name} turned {orient}")
                    sign = -1 if orient in ("S", "FN") else 1
                    xs = sorted((int(px) + sign * int(x0), int(px) + sign * int(x1)))
                    sign = -1 if orient in ("S", "FS") else 1
                    ys = sorted((int(py) + sign * int(y0), int(py) + sign * int(y1)))
                    shapes.append((layer, xs[0], ys[0], xs[1], ys[1]))
                design["pins"][name] = shapes
        elif key == "BLOCKAGES":
            items, index = statements(lines, index + 1, "BLOCKAGES")
            for item in items:
                match = re.match(r"-\s+(LAYER\s+(\S+)|PLACEMENT)\b.*RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
                if not match:
                    raise ReadError(f"DEF: cannot read blockage '{item}'")
                kind = match.group(2) or "PLACEMENT"
                design["blockages"].append((kind,) + tuple(int(match.group(n)) for n in range(3, 7)))
        elif key == "SPECIALNETS":
            items, index = statements(lines, index + 1, "SPECIALNETS")
            for item in items:
                read_wiring(item, design, special=True)
        elif key == "NETS":
            items, index = statements(lines, index + 1, "NETS")
            for item in items:
                name = clean(item.split()[1])
                head = item.split("+")[0]
                design["nets"][name] = [(clean(a), b) for a, b in points(head)]
                read_wiring(item, design, special=False)
        else:
            raise ReadError(f"DEF line {index + 1}: cannot read '{line}'")
        index += 1
    for key in ("dbu", "die"):
        if key not in design:
            raise ReadError(f"DEF: no {key}")
    return design


def read_wiring(item, design, special):
    """Wire segments and vias of ROUTED/FIXED/COVER/SHIELD/NEW parts, as rectangles."""
    for part in re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\s+|\bNEW\s+", item)[1:]:
        words = part.split()
        if not words or words[0] not in LAYERS:
            continue
        layer = words[0]
        width = int(words[1]) if special and len(words) > 1 and words[1].isdigit() else 24
        coordinates = []
        x = y = None
        for match in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)|(\b[A-Za-z]\w*\b)", part):
            if match.group(1) is not None:
                x = int(match.group(1)) if match.group(1) != "*" else x
                y = int(match.group(2)) if match.group(2) != "*" else y
                coordinates.append((x, y))
            elif match.group(3) not in (layer, "SHAPE", "STRIPE", "FOLLOWPIN", "RING", "COREWIRE", "BLOCKWIRE",
                                        "IOWIRE", "PADRING", "BLOCKRING", "FILLWIRE", "DRCFILL", "STYLE",
                                        "MASK", "RECT", "VIRTUAL", "TAPER", "TAPERRULE") and coordinates:
                design["vias"].append((match.group(3), coordinates[-1][0], coordinates[-1][1]))
        # supply wires end flush with their points, signal wires half a width beyond them
        half = 0 if special else width // 2
        for (x0, y0), (x1, y1) in zip(coordinates, coordinates[1:]):
            design["special" if special else "wires"].append(
                (layer, min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, problems):
        problems = list(problems)
        if problems:
            self.failed += 1
            print(f"FAIL {name}")
            for problem in problems[:12]:
                print(f"     {problem}")
            if len(problems) > 12:
                print(f"     ... and {len(problems) - 12} more")
        else:
            self.passed += 1
            print(f"PASS {name}")


def box_of(component, sizes, dbu):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["x"], component["y"]
    return (x, y, x + round(width * dbu), y + round(height * dbu))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    defaults = {"def": "build/flow/results/asap7/cfr/base/3_place.def", "outline": "build/flow/outline.mk",
                "chains": "build/flow/scan_chains.txt", "config": "flow/config.mk"}
    for name, default in defaults.items():
        parser.add_argument("--" + name, default=default)
    args = parser.parse_args()
    try:
        outline = read_make(args.outline)
        config = read_make(args.config)
        sizes, classes, outputs, inputs = read_lefs()
        design = read_def(getattr(args, "def"))
        chains = read_chains(args.chains)
        for key in ("DIE_AREA", "CFR_NOTCH", "CFR_CELL_AREA", "CFR_MACRO_AREA"):
            if key not in outline:
                raise ReadError(f"{args.outline}: no {key}")
        unknown = {c["master"] for c in design["components"].values()} - set(sizes)
        if unknown:
            raise ReadError(f"no LEF for {sorted(unknown)[:5]}")
    except (ReadError, ValueError, IndexError) as error:
        print(f"FAIL reading: {error}")
        print("0 passed, 1 failed")
        return 1

    checker = Checker()
    dbu = design["dbu"]
    die = design["die"]
    width, height = (die[2] - die[0]) / dbu, (die[3] - die[1]) / dbu
    notch = tuple(round(float(v) * dbu) for v in outline["CFR_NOTCH"].split())
    notch_width, notch_height = (notch[2] - notch[0]) / dbu, (notch[3] - notch[1]) / dbu
    area = width * height - notch_width * notch_height
    components = design["components"]
    macros = {n: c for n, c in components.items() if classes.get(c["master"], "").startswith("BLOCK")}
    cells = {n: c for n, c in components.items() if n not in macros}
    boxes = {n: box_of(c, sizes, dbu) for n, c in components.items() if c["x"] is not None}

    # outline and utilization over the L
    problems = []
    die_area = tuple(round(float(v) * dbu) for v in outline["DIE_AREA"].split())
    if die_area != die:
        problems.append(f"die {die} is not the outline's {die_area}")
    if notch[2] != die[2] or notch[3] != die[3]:
        problems.append("the notch is not at the northeast corner")
    if abs(width / height / ASPECT - 1) > 0.01:
        problems.append(f"aspect {width / height:.3f}, not {ASPECT}")
    if abs(notch_width / width * 4 - 1) > 0.02 or abs(notch_height / height * 3 - 1) > 0.02:
        problems.append(f"notch {notch_width:.2f} x {notch_height:.2f} um is not a quarter by a third")
    # the outline was sized at the RTL freeze and is kept for every release, so a later netlist
    # may fill it less, never more
    synthesized = float(outline["CFR_CELL_AREA"]) + float(outline["CFR_MACRO_AREA"])
    if synthesized / area / UTILIZATION - 1 > 0.01:
        problems.append(f"synthesized utilization {synthesized / area:.3f}, over {UTILIZATION}")
    placed = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in components.values())
    print(f"     L area {area:.1f} um2, synthesized utilization {synthesized / area:.3f}, placed {placed / area:.3f}")
    if placed / area > 0.70:
        problems.append(f"placed utilization {placed / area:.3f} over 0.70")
    checker.check("outline and utilization over the L", problems)

    # notch
    problems = [f"cell {n} in the notch" for n, b in boxes.items() if overlaps(b, notch)]
    problems += [f"pin {n} in the notch" for n, shapes in design["pins"].items()
                 for s in shapes if overlaps(s[1:], notch)]
    problems += [f"{s[0]} supply wire {s[1:]} in the notch" for s in design["special"] if overlaps(s[1:], notch)]
    problems += [f"{s[0]} wire {s[1:]} in the notch" for s in design["wires"] if overlaps(s[1:], notch)]
    problems += [f"via {v[0]} at {v[1:]} in the notch" for v in design["vias"]
                 if notch[0] < v[1] < notch[2] and notch[1] < v[2] < notch[3]]
    covered = {b[0] for b in design["blockages"] if tuple(b[1:]) == notch}
    for kind in ["PLACEMENT"] + LAYERS[:7]:
        if kind not in covered:
            problems.append(f"no {kind} blockage over the notch")
    checker.check("notch free of cells, wires and pins", problems)

    # halos
    problems = []
    for name, macro in macros.items():
        halo = macro["halo"]
        if halo is None or not all(HALO_RANGE[0] <= v / dbu <= HALO_RANGE[1] for v in halo):
            problems.append(f"{name} halo {halo}")
            continue
        box = boxes[name]
        keep = (box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3])
        problems += [f"{n} in the halo of {name}" for n, b in boxes.items() if n in cells and overlaps(b, keep)]
    checker.check("memory halos", problems)

    # memories
    problems = []
    counts = defaultdict(int)
    for macro in macros.values():
        counts[macro["master"]] += 1
    if dict(counts) != MEMORIES:
        problems.append(f"memories {dict(counts)}, not {MEMORIES}")
    rows = design["rows"]
    if not rows:
        problems.append("no rows")
    else:
        site = rows[0][3]
        row_x = min(r[0] for r in rows)
        row_y = min(r[1] for r in rows)
        levels = sorted({r[1] for r in rows})
        row_height = min(b - a for a, b in zip(levels, levels[1:]))
        for name, macro in macros.items():
            if macro["status"] not in ("FIXED", "FIRM"):
                problems.append(f"{name} is {macro['status']}")
            if (macro["x"] - row_x) % site or (macro["y"] - row_y) % row_height:
                problems.append(f"{name} at ({macro['x']}, {macro['y']}) is off the placement grid")
            box = boxes[name]
            if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3] or overlaps(box, notch):
                problems.append(f"{name} lies outside the L")
    names = sorted(macros)
    for first in names:
        for second in names:
            if first < second and overlaps(boxes[first], boxes[second]):
                problems.append(f"{first} overlaps {second}")
    tall = [n for n in names if abs((boxes[n][3] - boxes[n][1]) / dbu - TALL) < 0.01]
    if len(tall) != 6:
        problems.append(f"{len(tall)} memories 84 um tall, not 6")
    for first in tall:
        for second in tall:
            a, b = boxes[first], boxes[second]
            if first < second and a[0] < b[2] and b[0] < a[2]:
                problems.append(f"{first} and {second} share an x range")
    grids = sorted((boxes[n][0], n) for n in tall if macros[n]["master"] == "fakeram7_256x256"
                   and "ifft" not in n.lower())
    hanging = [n for n in tall if n not in [g[1] for g in grids]]
    if len(grids) != 4 or len(hanging) != 2:
        problems.append(f"grid memories {len(grids)}, memories under the notch {len(hanging)}")
    else:
        for (x, name), orient in zip(grids, ("FN", "N", "FN", "N")):
            if macros[name]["orient"] != orient:
                problems.append(f"{name} turned {macros[name]['orient']}, its pins do not face its pair")
            if (die[3] - boxes[name][3]) / dbu > 3.0 or boxes[name][2] > notch[0]:
                problems.append(f"{name} is not on the north edge west of the notch")
        in_order = [g[1] for g in grids]
        if sorted(in_order[:2]) + sorted(in_order[2:]) != sorted(in_order):
            problems.append(f"grid memories {in_order} do not pair by grid")
        for name in hanging:
            box = boxes[name]
            if not (0 <= (notch[1] - box[3]) / dbu <= 3.0 and box[0] >= notch[0] and box[2] <= notch[2]):
                problems.append(f"{name} does not hang from the notch's south wall")
            if macros[name]["orient"] != "N":
                problems.append(f"{name} turned {macros[name]['orient']}")
    for name in names:
        if name not in tall and (boxes[name][1] - die[1]) / dbu > 3.0:
            problems.append(f"{name} is not on the south edge")
    checker.check("memory places, orientations and x ranges", problems)

    # pins
    problems = []
    centres = {}
    for name, shapes in design["pins"].items():
        layer, x0, y0, x1, y1 = shapes[0]
        centres[name] = ((x0 + x1) / 2, (y0 + y1) / 2, x1 - x0)
        if LAYERS.index(layer) > LAYERS.index("M7"):
            problems.append(f"{name} on {layer}")
        if name in ("VDD", "VSS"):
            continue
        if name.startswith(WEST):
            side = x0 == die[0]
        elif name.startswith(EAST):
            side = x1 == die[2] and y1 <= notch[1]
        elif name.startswith(SOUTH):
            side = y0 == die[1]
        elif name.startswith(NORTH):
            side = y1 == die[3] and x1 <= notch[0]
        else:
            problems.append(f"{name} belongs to no side")
            continue
        if not side:
            problems.append(f"{name} at ({x0}, {y0}) is off its side")
    if "clk_core" in centres and abs(centres["clk_core"][1] / dbu / height - 0.47) > 0.01:
        problems.append(f"clk_core at {centres['clk_core'][1] / dbu / height:.3f} of the height, not 0.47")
    channel = []
    for inputs_prefix, outputs_prefix in PAIRS:
        for name in sorted(n for n in centres if n.startswith(inputs_prefix)):
            partner = outputs_prefix + name[len(inputs_prefix):]
            if partner not in centres:
                problems.append(f"{name} has no {partner}")
            elif centres[name][0] != centres[partner][0] or centres[name][2] != centres[partner][2]:
                problems.append(f"{partner} at x {centres[partner][0]} is not over {name} at {centres[name][0]}")
            else:
                channel.append(centres[name][0])
    if channel:
        for name, macro in macros.items():
            box = boxes[name]
            if box[0] <= max(channel) and min(channel) <= box[2]:
                problems.append(f"{name} lies in the channel of the ring and scan pins")
    checker.check("pin sides and matched offsets", problems)

    # ring node, strobe stage and configuration crossing in the centre channel
    problems = []
    patterns = config.get("CFR_CHANNEL_INSTANCES", "").split()
    if len(grids) != 4 or not patterns:
        problems.append("no centre channel or no CFR_CHANNEL_INSTANCES")
    else:
        left, right = boxes[grids[1][1]][2], boxes[grids[2][1]][0]
        members = [n for n in cells if any(fnmatch.fnmatchcase(n, p) for p in patterns)]
        if not members:
            problems.append(f"no instance matches {patterns}")
        problems += [f"{n} lies outside the channel" for n in members
                     if not (left <= boxes[n][0] and boxes[n][2] <= right)]
    checker.check("channel instances", problems)

    # taps along both wells of every cell
    problems = []
    taps = defaultdict(list)
    for name, cell in cells.items():
        if cell["master"].startswith("TAPCELL") and name in boxes:
            taps[boxes[name][1]].append((boxes[name][0] + boxes[name][2]) / 2)
    for row in taps.values():
        row.sort()
    levels = sorted({b[1] for n, b in boxes.items() if n in cells})
    step = min((b - a for a, b in zip(levels, levels[1:])), default=0)
    far = []
    for name, cell in cells.items():
        if name not in boxes or cell["master"].startswith("TAPCELL"):
            continue
        box = boxes[name]
        centre = (box[0] + box[2]) / 2
        for neighbour in (box[1] - step, box[1] + step):
            distance = min((abs(centre - x) for y in (box[1], neighbour) for x in nearest(taps[y], centre)),
                           default=float("inf"))
            if distance > TAP_DISTANCE * dbu:
                far.append(f"{name} lies {distance / dbu:.1f} um from a tap of one of its wells")
                break
    checker.check(f"taps within {TAP_DISTANCE:.0f} um along both wells", far)

    # scan chains
    checker.check("scan chains", check_chains(design, chains, outputs, inputs))

    # routing layers
    problems = []
    top = config.get("MAX_ROUTING_LAYER", "")
    if top not in LAYERS or LAYERS.index(top) > LAYERS.index("M7"):
        problems.append(f"MAX_ROUTING_LAYER is '{top}', not M7 or below")
    problems += [f"{w[0]} wire {w[1:]}" for w in design["special"] + design["wires"]
                 if LAYERS.index(w[0]) > LAYERS.index("M7")]
    checker.check("routing layers up to M7", problems)

    print(f"{checker.passed} passed, {checker.failed} failed")
    return 1 if checker.failed else 0


def nearest(row, x):
    """The taps of a sorted row on either side of x."""
    at = bisect.bisect_left(row, x)
    return row[max(at - 1, 0):at + 1]


def read_chains(path):
    chains = defaultdict(list)
    for number, line in enumerate(read_lines(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 4 or not words[0].isdigit() or not words[1].isdigit():
            raise ReadError(f"{path}:{number}: cannot read '{line}'")
        chain, position = int(words[0]), int(words[1])
        if position != len(chains[chain]):
            raise ReadError(f"{path}:{number}: position {position} out of order")
        chains[chain].append((clean(words[2]), words[3]))
    return chains


def check_chains(design, chains, outputs, inputs):
    problems = []
    components = design["components"]
    if sorted(chains) != list(range(8)):
        return [f"chains {sorted(chains)}, not 0 to 7"]
    pins = defaultdict(dict)
    ports = {}
    for net, members in design["nets"].items():
        for inst, pin in members:
            if inst == "PIN":
                ports[pin] = net
            else:
                pins[inst][pin] = net
    drivers = {}
    loads = defaultdict(list)
    for net, members in design["nets"].items():
        for inst, pin in members:
            if inst == "PIN":
                continue
            master = components[inst]["master"]
            if pin in outputs[master]:
                drivers[net] = (inst, pin)
            elif pin in inputs[master]:
                loads[net].append((inst, pin))

    def through_buffers(net):
        """The net and those behind buffers and an even count of inverters on it (ahead of the signal)."""
        found = set()
        queue = [(net, 0)]
        seen = set()
        while queue:
            net_behind, parity = queue.pop()
            if net_behind is None or (net_behind, parity) in seen:
                continue
            seen.add((net_behind, parity))
            if parity == 0:
                found.add(net_behind)
            for inst, pin in loads.get(net_behind, []):
                master = components[inst]["master"]
                if pin != "A":
                    continue
                if master.startswith(("BUF", "HB")):
                    queue.append((pins[inst].get("Y"), parity))
                elif master.startswith("INV"):
                    queue.append((pins[inst].get("Y"), 1 - parity))
        return found

    clock_of = {}
    port_nets = {net: port for port, net in ports.items()}

    def clock(net):
        """The clock port behind a clock pin's net, through buffers, inverters and clock gates."""
        path = []
        result = None
        while net is not None:
            if net in clock_of:
                result = clock_of[net]
                break
            path.append(net)
            if port_nets.get(net) in ("clk_core", "clk_ring"):
                result = port_nets[net]
                break
            driver = drivers.get(net)
            if driver is None:
                break
            master = components[driver[0]]["master"]
            if master.startswith("ICG"):
                net = pins[driver[0]].get("CLK")
            elif "BUF" in master or "INV" in master:
                net = pins[driver[0]].get("A")
            else:
                break
        for item in path:
            clock_of[item] = result
        return result

    scan = {n for n, c in components.items() if c["master"].startswith("SDFH")}
    listed = set()
    for index in range(8):
        chain = chains[index]
        expected = "clk_ring" if index == 0 else "clk_core"
        previous = through_buffers(ports.get(f"scan_in[{index}]"))
        for position, (name, clock_name) in enumerate(chain):
            if name not in components:
                problems.append(f"chain {index}: {name} is not in the DEF")
                previous = set()
                continue
            if name not in scan:
                problems.append(f"chain {index}: {name} is no scan flop")
            if name in listed:
                problems.append(f"{name} stands in two chains")
            listed.add(name)
            if clock_name != expected or clock(pins[name].get("CLK")) != expected:
                problems.append(f"chain {index}: {name} is not on {expected}")
            if pins[name].get("SI") not in previous:
                problems.append(f"chain {index}: {name} SI does not follow position {position - 1}")
            previous = through_buffers(pins[name].get("QN"))
        if ports.get(f"scan_out[{index}]") not in previous:
            problems.append(f"chain {index} does not end on scan_out[{index}]")
        if chain and chain[-1][0] in components:
            other = {"clk_core", "clk_ring"} - {expected}
            if reads_clock(chain[-1][0], other.pop(), pins, drivers, components, inputs, clock):
                problems.append(f"chain {index} ends on {chain[-1][0]}, which captures from the other clock")
    missing = scan - listed
    if missing:
        problems.append(f"{len(missing)} scan flops in no chain, such as {sorted(missing)[0]}")
    lengths = [len(chains[i]) for i in range(1, 8)]
    if max(lengths) - min(lengths) > 1:
        problems.append(f"chains 1 to 7 are not balanced: {lengths}")
    print(f"     chain lengths {[len(chains[i]) for i in range(8)]}")
    return problems


def reads_clock(name, other, pins, drivers, components, inputs, clock):
    """Whether the D input of a flop reaches a register of the other clock through logic."""
    queue = deque([(pins[name].get("D"), 0)])
    seen = set()
    while queue:
        net, depth = queue.popleft()
        if net is None or net in seen or depth > 40:
            continue
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            continue
        inst, pin = driver
        master = components[inst]["master"]
        if master.startswith(("SDFH", "DFF", "ASYNC")) or pin == "QN":
            if clock(pins[inst].get("CLK")) == other:
                return True
            continue
        if master.startswith(("fakeram", "fakeregfile")):
            continue
        for input_pin in inputs[master]:
            queue.append((pins[inst].get(input_pin), depth + 1))
    return False


if __name__ == "__main__":
    sys.exit(main())
