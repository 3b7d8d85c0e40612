#!/usr/bin/env python3
"""Check the block's Liberty views against its own routed timing at every boundary arc.

usage: check_views.py --views DIR --figures DIR --sdc SDC [--corners slow typical fast] [--tolerance PS]

For each corner, DIR/cfr_CORNER.lib is the view, and FIGURES/ports_CORNER.txt holds the
routed block's own figures, one line an arc and edge: 'port kind related early|late rise|fall ps',
as flow/view_figures.tcl writes them. Kind is setup, hold, clock_to_output, combinational,
clock_tree, min_period or min_pulse_width. Every timing group of the view needs a figure and
every figure an arc. The Liberty tables are read at the edges of the undriven SDC and at the
SDC's set_load of each output.
"""
import argparse
import fnmatch
import re
import sys

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


def tokens(text):
    text = text.replace("\\\n", " ")
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise ValueError(f"Liberty text not understood at offset {position}")
            return
        position = match.end()
        comment, string, symbol, word = match.groups()
        if comment:
            continue
        if string is not None:
            yield string[1:-1]
        elif symbol is not None:
            yield symbol
        elif word is not None:
            yield word


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    with open(path) as liberty:
        items = list(tokens(liberty.read()))
    position = 0

    def statement(parent):
        nonlocal position
        name = items[position]
        position += 1
        if items[position] == ":":
            value = items[position + 1]
            position += 2
            if position < len(items) and items[position] == ";":
                position += 1
            parent.attributes[name] = value
            return
        if items[position] != "(":
            raise ValueError(f"expected '(' after {name}")
        position += 1
        args = []
        while items[position] != ")":
            if items[position] != ",":
                args.append(items[position])
            position += 1
        position += 1
        if position < len(items) and items[position] == "{":
            position += 1
            group = Group(name, args)
            while items[position] != "}":
                statement(group)
            position += 1
            parent.groups.append(group)
        else:
            if position < len(items) and items[position] == ";":
                position += 1
            parent.attributes[name] = args

    root = Group("root", [])
    while position < len(items):
        statement(root)
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ValueError("no single library group")
    return libraries[0]


def numbers(value):
    if isinstance(value, list):
        value = " ".join(value)
    return [float(item) for item in re.split(r"[\s,]+", value.strip()) if item]


def unit_scale(text, base):
    match = re.fullmatch(r"\s*(\d*\.?\d*)\s*([a-z]*)\s*", text.lower())
    factors = {"ps": 1e-12, "ns": 1e-9, "us": 1e-6, "ff": 1e-15, "pf": 1e-12}
    if not match or match.group(2) not in factors:
        raise ValueError(f"unit {text!r} not understood")
    return float(match.group(1) or 1) * factors[match.group(2)] / base


def interpolate(axis, point):
    if len(axis) == 1:
        return 0, 0, 0.0
    for index in range(len(axis) - 1):
        if point <= axis[index + 1] or index == len(axis) - 2:
            low, high = axis[index], axis[index + 1]
            return index, index + 1, (point - low) / (high - low)


def lookup(table, templates, values):
    template = templates.get(table.args[0]) if table.args else None
    variables = []
    for number in (1, 2):
        name = f"variable_{number}"
        if template is not None and name in template.attributes:
            variables.append(template.attributes[name])
    axes = []
    for number in range(1, len(variables) + 1):
        key = f"index_{number}"
        source = table if key in table.attributes else template
        axes.append(numbers(source.attributes[key]))
    rows = numbers(table.attributes["values"])
    if not axes:
        return rows[0]
    points = [values[variable] for variable in variables]
    if len(axes) == 1:
        low, high, share = interpolate(axes[0], points[0])
        return rows[low] + share * (rows[high] - rows[low])
    width = len(axes[1])
    low1, high1, share1 = interpolate(axes[0], points[0])
    low2, high2, share2 = interpolate(axes[1], points[1])

    def at(row, column):
        return rows[row * width + column]

    first = at(low1, low2) + share2 * (at(low1, high2) - at(low1, low2))
    second = at(high1, low2) + share2 * (at(high1, high2) - at(high1, low2))
    return first + share1 * (second - first)


# timing_type: kind, early or late (None: by the sdf_cond), and the tables of each edge
TIMING_TYPES = {
    "setup_rising": ("setup", "late", ("rise_constraint", "fall_constraint")),
    "hold_rising": ("hold", "early", ("rise_constraint", "fall_constraint")),
    "rising_edge": ("clock_to_output", None, ("cell_rise", "cell_fall")),
    "combinational": ("combinational", None, ("cell_rise", "cell_fall")),
    "max_clock_tree_path": ("clock_tree", "late", ("cell_rise", "cell_fall")),
    "min_clock_tree_path": ("clock_tree", "early", ("cell_rise", "cell_fall")),
    "minimum_period": ("min_period", "late", ("rise_constraint", "fall_constraint")),
    "min_pulse_width": ("min_pulse_width", "late", ("rise_constraint", "fall_constraint")),
}


def liberty_arcs(path, sdc):
    library = parse_liberty(path)
    time = unit_scale(library.attributes.get("time_unit", "1ns"), 1e-12)
    load_unit = library.attributes.get("capacitive_load_unit", ["1", "pf"])
    capacitance = float(load_unit[0]) * unit_scale("1" + load_unit[1], 1e-15)
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, expected one")
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins.extend(group.find("pin"))
    loads = sdc_loads(sdc, {pin.args[0] for pin in pins})
    arcs = {}
    for pin in pins:
        name = pin.args[0]
        # the tables count the pin's own capacitance into the load
        load = loads.get(name, 0.0) / capacitance + float(pin.attributes.get("capacitance", 0.0))
        values = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
                  "input_net_transition": 0.0, "total_output_net_capacitance": load}
        for timing in pin.find("timing"):
            timing_type = timing.attributes.get("timing_type", "combinational")
            if timing_type not in TIMING_TYPES:
                raise ValueError(f"{path}: {name} has a {timing_type} arc, which the check does not read")
            kind, bound, tables = TIMING_TYPES[timing_type]
            if bound is None:
                # the early arcs are the groups with an sdf_cond
                bound = "early" if "sdf_cond" in timing.attributes else "late"
            related = timing.attributes.get("related_pin", name)
            found = 0
            for table_kind, edge in zip(tables, ("rise", "fall")):
                for table in timing.find(table_kind):
                    key = (name, kind, related, bound, edge)
                    if key in arcs:
                        raise ValueError(f"{path}: {' '.join(key)} stands twice")
                    arcs[key] = lookup(table, templates, values) * time
                    found += 1
            if not found:
                raise ValueError(f"{path}: {name} {timing_type} arc from {related} without tables")
    return arcs


def sdc_loads(path, ports):
    loads = {}
    with open(path) as sdc:
        for line in sdc:
            match = re.match(r"\s*set_load\s+([\d.]+)\s+\[get_ports\s+\{?([^}\]]+)\}?\]", line)
            if not match:
                continue
            for pattern in match.group(2).split():
                pattern = pattern.replace("[", "[[]")
                for port in ports:
                    if fnmatch.fnmatchcase(port, pattern):
                        loads[port] = float(match.group(1))
    return loads


KINDS = {"setup", "hold", "clock_to_output", "combinational", "clock_tree", "min_period", "min_pulse_width"}


def read_figures(path):
    figures = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 6 or words[1] not in KINDS or words[3] not in ("early", "late") \
                    or words[4] not in ("rise", "fall"):
                raise ValueError(f"{path} line {number} not understood: {line.strip()}")
            key = tuple(words[:5])
            if key in figures:
                raise ValueError(f"{path} line {number}: {' '.join(key)} stands twice")
            figures[key] = float(words[5])
    if not figures:
        raise ValueError(f"{path}: no figures")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--views", required=True)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    parser.add_argument("--tolerance", type=float, default=10.0)
    args = parser.parse_args()
    failures = 0
    for corner in args.corners:
        try:
            figures = read_figures(f"{args.figures}/ports_{corner}.txt")
            arcs = liberty_arcs(f"{args.views}/cfr_{corner}.lib", args.sdc)
        except (OSError, ValueError, KeyError, IndexError) as error:
            print(f"check_views: FAIL, {corner}: {error}")
            return 1
        for key in sorted(set(figures) - set(arcs)):
            print(f"  {corner} {' '.join(key)}: no arc in the view, layout {figures[key]:.1f} ps")
            failures += 1
        for key in sorted(set(arcs) - set(figures)):
            print(f"  {corner} {' '.join(key)}: no figure from the layout, view {arcs[key]:.1f} ps")
            failures += 1
        compared = {}
        for key in sorted(set(arcs) & set(figures)):
            gap = arcs[key] - figures[key]
            count, worst, where = compared.get(key[1], (0, 0.0, None))
            if where is None or abs(gap) > abs(worst):
                worst, where = gap, key
            compared[key[1]] = (count + 1, worst, where)
            if abs(gap) > args.tolerance:
                print(f"  {corner} {' '.join(key)}: view {arcs[key]:.1f} ps, layout {figures[key]:.1f} ps")
                failures += 1
        if not compared:
            print(f"check_views: FAIL, {corner}: no arc compared")
            return 1
        total = sum(count for count, _, _ in compared.values())
        print(f"{corner}: {total} arcs compared")
        for kind, (count, worst, where) in sorted(compared.items()):
            print(f"  {kind:16} {count:4} arcs, largest gap {worst:+6.1f} ps at {' '.join(where)}")
    if failures:
        print(f"check_views: FAIL, {failures} arcs off by more than {args.tolerance:.1f} ps or without a partner")
        return 1
    print("check_views: PASS, every arc of the views matches a figure of the layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
