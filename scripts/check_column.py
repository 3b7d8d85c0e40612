#!/usr/bin/env python3
"""Timing between two abutted instances of the block in the column, from its own Liberty views."""

import argparse
import bisect
import re
import sys

TOKEN = re.compile(r"""
    \s+
  | \\\n
  | /\*.*?\*/
  | //[^\n]*
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<word>[^\s(){}:;,"]+)
  | (?P<mark>[(){}:;,])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)
TIME_UNITS = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0, "10ns": 10000.0, "100ns": 100000.0}
CAPACITANCE_UNITS = {"ff": 1.0, "pf": 1000.0}
PAIRS = [("sym_strobe_out", "sym_strobe_in"), ("ring_out_valid", "ring_in_valid")] + \
        [("ring_out_data[%d]" % bit, "ring_in_data[%d]" % bit) for bit in range(8)]


class CheckError(Exception):
    pass


class Group:
    def __init__(self, kind, names, line):
        self.kind = kind
        self.names = names
        self.line = line
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    """Groups, simple attributes (name : value) and complex attributes (name (values)) of a Liberty file."""
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError("cannot read %s: %s" % (path, error.strerror))
    items = []
    for match in TOKEN.finditer(text):
        if match.lastgroup is None:
            # a newline ends a simple attribute that has no semicolon
            if "\n" in match.group() and items and items[-1][0] != "newline":
                items.append(("newline", "\n", 0))
            continue
        line = text.count("\n", 0, match.start()) + 1
        if match.lastgroup == "other":
            raise CheckError("%s:%d: unexpected %r" % (path, line, match.group()))
        value = match.group()
        if match.lastgroup == "string":
            value = value[1:-1]
        items.append((match.lastgroup, value, line))

    position = 0

    def peek():
        while position < len(items) and items[position][0] == "newline":
            skip()
        return items[position] if position < len(items) else ("end", "", 0)

    def skip():
        nonlocal position
        position += 1

    def expect(mark):
        kind, value, line = peek()
        if value != mark or kind not in ("mark",):
            raise CheckError("%s:%d: expected '%s', found '%s'" % (path, line, mark, value))
        skip()

    def values_in_parentheses():
        expect("(")
        values = []
        while True:
            kind, value, line = peek()
            if value == ")" and kind == "mark":
                skip()
                return values
            if value == "," and kind == "mark":
                skip()
                continue
            if kind == "end":
                raise CheckError("%s: the file ends inside a list" % path)
            if kind not in ("word", "string"):
                raise CheckError("%s:%d: unexpected '%s' in a list" % (path, line, value))
            values.append(value)
            skip()

    def body(group):
        while True:
            kind, name, line = peek()
            if name == "}" and kind == "mark":
                skip()
                return
            if kind == "end":
                raise CheckError("%s: group %s of line %d is not closed" % (path, group.kind, group.line))
            if kind != "word":
                raise CheckError("%s:%d: unexpected '%s'" % (path, line, name))
            skip()
            kind, mark, line = peek()
            if mark == ":":
                skip()
                parts = []
                while position < len(items) and items[position][1] not in (";", "}") \
                        and items[position][0] != "newline":
                    parts.append(items[position][1])
                    skip()
                if not parts:
                    raise CheckError("%s:%d: attribute %s has no value" % (path, line, name))
                if position < len(items) and items[position][1] == ";":
                    skip()
                group.attributes[name] = " ".join(parts)
            elif mark == "(":
                arguments = values_in_parentheses()
                kind, after, line = peek()
                if after == "{" and kind == "mark":
                    skip()
                    child = Group(name, arguments, line)
                    body(child)
                    group.groups.append(child)
                else:
                    if after == ";":
                        skip()
                    group.attributes.setdefault(name, []).append(arguments)
            else:
                raise CheckError("%s:%d: '%s' is followed by '%s'" % (path, line, name, mark))

    kind, name, line = peek()
    if name != "library":
        raise CheckError("%s:%d: no library group" % (path, line))
    skip()
    arguments = values_in_parentheses()
    expect("{")
    library = Group("library", arguments, line)
    body(library)
    if peek()[0] != "end":
        raise CheckError("%s:%d: text after the library group" % (path, peek()[2]))
    return library


def numbers(text, where):
    try:
        return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]
    except ValueError:
        raise CheckError("%s: not a list of numbers: %s" % (where, text))


def interpolate(axis, values, point):
    """Linear in one axis, extrapolated past either end as timing tools do."""
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
    low, high = axis[index - 1], axis[index]
    share = (point - low) / (high - low)
    return values[index - 1] + share * (values[index] - values[index - 1])


class View:
    def __init__(self, path, cell_name):
        self.path = path
        library = parse_liberty(path)
        time_unit = library.attributes.get("time_unit", "").replace(" ", "").lower()
        if time_unit not in TIME_UNITS:
            raise CheckError("%s: time_unit %r not understood" % (path, time_unit))
        self.time_scale = TIME_UNITS[time_unit]
        load_unit = library.attributes.get("capacitive_load_unit")
        if not load_unit or len(load_unit[0]) != 2 or load_unit[0][1].lower() not in CAPACITANCE_UNITS:
            raise CheckError("%s: capacitive_load_unit not understood" % path)
        self.load_scale = float(load_unit[0][0]) * CAPACITANCE_UNITS[load_unit[0][1].lower()]
        self.templates = {}
        for template in library.children("lu_table_template"):
            self.templates[template.names[0]] = template
        cells = [cell for cell in library.children("cell") if cell.names and cell.names[0] == cell_name]
        if len(cells) != 1:
            raise CheckError("%s: %d cells named %s" % (path, len(cells), cell_name))
        self.pins = {}
        for group in cells[0].groups:
            if group.kind == "pin":
                self.add_pin(group, [])
            elif group.kind == "bus":
                shared = group.children("timing")
                for pin in group.children("pin"):
                    self.add_pin(pin, shared)

    def add_pin(self, group, shared):
        for name in group.names:
            match = re.match(r"^(.*)\[(\d+):(\d+)\]$", name)
            if match:
                low, high = sorted((int(match.group(2)), int(match.group(3))))
                for bit in range(low, high + 1):
                    self.pins["%s[%d]" % (match.group(1), bit)] = (group, shared)
            else:
                self.pins[name] = (group, shared)

    def pin(self, name):
        if name not in self.pins:
            raise CheckError("%s: no pin %s" % (self.path, name))
        return self.pins[name]

    def arcs(self, name, timing_type, related=None):
        group, shared = self.pin(name)
        found = []
        for timing in group.children("timing") + shared:
            if timing.attributes.get("timing_type") != timing_type:
                continue
            pins = timing.attributes.get("related_pin", "").split()
            if related is not None and related not in pins:
                continue
            found.append((timing, pins))
        return found

    def capacitance(self, name):
        group, _ = self.pin(name)
        if "capacitance" not in group.attributes:
            raise CheckError("%s: pin %s has no capacitance" % (self.path, name))
        return float(group.attributes["capacitance"]) * self.load_scale

    def lookup(self, timing, table_kind, variables, where):
        """A table's value in ps at the given load (fF) and transitions (ps)."""
        tables = timing.children(table_kind)
        if len(tables) != 1:
            raise CheckError("%s: %s has %d %s tables" % (self.path, where, len(tables), table_kind))
        table = tables[0]
        values = table.attributes.get("values")
        if not values:
            raise CheckError("%s: %s %s has no values" % (self.path, where, table_kind))
        rows = [numbers(row, where) for row in values[0]]
        name = table.names[0] if table.names else "scalar"
        if name == "scalar":
            if len(rows) != 1 or len(rows[0]) != 1:
                raise CheckError("%s: %s scalar %s has %d values" % (self.path, where, table_kind, sum(map(len, rows))))
            return rows[0][0] * self.time_scale
        template = self.templates.get(name)
        if template is None:
            raise CheckError("%s: %s uses unknown template %s" % (self.path, where, name))
        axes = []
        for index in (1, 2):
            variable = template.attributes.get("variable_%d" % index)
            if variable is None:
                break
            source = table.attributes.get("index_%d" % index) or template.attributes.get("index_%d" % index)
            if not source:
                raise CheckError("%s: %s %s has no index_%d" % (self.path, where, table_kind, index))
            scale = self.load_scale if "capacitance" in variable else self.time_scale
            if variable not in variables:
                raise CheckError("%s: %s %s depends on %s" % (self.path, where, table_kind, variable))
            axes.append(([value * scale for value in numbers(source[0][0], where)], variables[variable]))
        if len(axes) == 1:
            if len(rows) != 1 or len(rows[0]) != len(axes[0][0]):
                raise CheckError("%s: %s %s does not match its index" % (self.path, where, table_kind))
            return interpolate(axes[0][0], rows[0], axes[0][1]) * self.time_scale
        if len(rows) != len(axes[0][0]) or any(len(row) != len(axes[1][0]) for row in rows):
            raise CheckError("%s: %s %s does not match its indices" % (self.path, where, table_kind))
        column = [interpolate(axes[1][0], row, axes[1][1]) for row in rows]
        return interpolate(axes[0][0], column, axes[0][1]) * self.time_scale

    def insertion(self, clock, timing_type, clock_slew=None):
        arcs = self.arcs(clock, timing_type)
        if not arcs:
            return None
        variables = {} if clock_slew is None else {"input_net_transition": clock_slew}
        return self.lookup(arcs[0][0], "cell_rise", variables, "%s %s" % (clock, timing_type))


def read_sdc(path):
    """Clock periods and setup and hold uncertainty of the functional constraints, in ps."""
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError("cannot read %s: %s" % (path, error.strerror))
    periods = {}
    uncertainty = {}
    for line in text.splitlines():
        words = line.split()
        if not words or words[0] not in ("create_clock", "set_clock_uncertainty"):
            continue
        if words[0] == "create_clock":
            if "-name" not in words or "-period" not in words:
                raise CheckError("%s: clock not understood: %s" % (path, line))
            name = words[words.index("-name") + 1]
            periods[name] = float(words[words.index("-period") + 1])
        else:
            for check in ("setup", "hold"):
                if "-" + check in words:
                    uncertainty[check] = float(words[words.index("-" + check) + 1])
    if not periods or set(uncertainty) != {"setup", "hold"}:
        raise CheckError("%s: clocks or setup and hold uncertainty missing" % path)
    return periods, uncertainty


def clock_insertion(view, clock, measured, early_type, late_type, clock_slew=None):
    early = view.insertion(clock, early_type, clock_slew)
    late = view.insertion(clock, late_type, clock_slew)
    if early is not None and late is not None:
        return early, late, "view"
    if clock in measured:
        return measured[clock], measured[clock], "argument"
    raise CheckError("%s has no insertion of %s, and none was given" % (view.path, clock))


def edge_times(view, output, clock, load, clock_slew=None):
    """Clock-to-output delay and transition of both edges of every arc, at the given load."""
    arcs = view.arcs(output, "rising_edge", clock)
    if not arcs:
        raise CheckError("%s: no clock-to-output arc from %s to %s" % (view.path, clock, output))
    times = []
    for timing, _ in arcs:
        found = False
        for edge in ("rise", "fall"):
            if not timing.children("cell_" + edge):
                continue
            variables = {"total_output_net_capacitance": load}
            if clock_slew is not None:
                variables["input_net_transition"] = clock_slew
            delay = view.lookup(timing, "cell_" + edge, variables, output)
            slew = view.lookup(timing, edge + "_transition", variables, output)
            times.append((edge, delay, slew))
            found = True
        if not found:
            raise CheckError("%s: an arc to %s has no delay" % (view.path, output))
    return times


def constraint(view, pin, clock, check, edge, slew, clock_slew):
    arcs = view.arcs(pin, check + "_rising", clock)
    if len(arcs) != 1:
        raise CheckError("%s: %d %s arcs on %s from %s" % (view.path, len(arcs), check, pin, clock))
    variables = {"constrained_pin_transition": slew, "related_pin_transition": clock_slew}
    if clock_slew is None:
        del variables["related_pin_transition"]
    return view.lookup(arcs[0][0], edge + "_constraint", variables, "%s %s" % (pin, check))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ss", required=True, help="slow-corner view of the block")
    parser.add_argument("--ff", required=True, help="fast-corner view of the block")
    parser.add_argument("--sdc", required=True, help="functional constraints, in ps, for periods and uncertainty")
    parser.add_argument("--cell", default="cfr")
    parser.add_argument("--variation", type=float, default=0.05,
                        help="on-chip variation, as a share of each instance's clock insertion")
    parser.add_argument("--insertion", action="append", default=[], metavar="CLOCK=PS",
                        help="measured insertion, used where a view has none")
    parser.add_argument("--wire", type=float, default=0.0, help="wire load between the instances, fF")
    parser.add_argument("--clock-slew", type=float, help="clock transition at the port, ps, for tables that need one")
    args = parser.parse_args()

    try:
        measured = {}
        for item in args.insertion:
            clock, _, value = item.partition("=")
            try:
                measured[clock] = float(value)
            except ValueError:
                raise CheckError("insertion %r is not CLOCK=PS" % item)
        periods, uncertainty = read_sdc(args.sdc)
        slow = View(args.ss, args.cell)
        fast = View(args.ff, args.cell)

        worst = {"setup": None, "hold": None}
        sources = set()
        for output, data_input in PAIRS:
            # a view may hold one arc per condition: each is timed, the worst counts
            arcs = slow.arcs(output, "rising_edge")
            clocks = {tuple(pins) for _, pins in arcs}
            if not arcs or len(clocks) != 1 or len(arcs[0][1]) != 1:
                raise CheckError("%s: %s needs clock-to-output arcs from one clock" % (args.ss, output))
            clock = arcs[0][1][0]
            if clock not in periods:
                raise CheckError("%s is timed from %s, which %s does not define" % (output, clock, args.sdc))

            # the two trees are not shared, so for setup the launching one runs late and the
            # capturing one early, each by its share of its own insertion, and the reverse for hold
            early, late, source = clock_insertion(slow, clock, measured, "min_clock_tree_path", "max_clock_tree_path", args.clock_slew)
            sources.add("%s at SS %.1f to %.1f ps from the %s" % (clock, early, late, source))
            variation = args.variation * (late + early)

            # setup at the slow corner
            load = slow.capacitance(data_input) + args.wire
            setup = None
            for edge, delay, slew in edge_times(slow, output, clock, load, args.clock_slew):
                required = constraint(slow, data_input, clock, "setup", edge, slew, args.clock_slew)
                slack = periods[clock] - uncertainty["setup"] - variation - delay - required
                setup = slack if setup is None else min(setup, slack)

            # hold at the fast corner
            early, late, source = clock_insertion(fast, clock, measured, "min_clock_tree_path", "max_clock_tree_path", args.clock_slew)
            sources.add("%s at FF %.1f to %.1f ps from the %s" % (clock, early, late, source))
            variation = args.variation * (early + late)
            load = fast.capacitance(data_input) + args.wire
            hold = None
            for edge, delay, slew in edge_times(fast, output, clock, load, args.clock_slew):
                required = constraint(fast, data_input, clock, "hold", edge, slew, args.clock_slew)
                slack = delay - required - uncertainty["hold"] - variation
                hold = slack if hold is None else min(hold, slack)

            print("slack %s -> %s (%s): setup %.1f ps, hold %.1f ps" % (output, data_input, clock, setup, hold))
            for check, slack in (("setup", setup), ("hold", hold)):
                if worst[check] is None or slack < worst[check][0]:
                    worst[check] = (slack, output)
    except CheckError as error:
        print("CHECK column: FAIL - %s" % error)
        return 1

    print("insertion: %s" % ", ".join(sorted(sources)))
    figure = "setup %.1f ps (%s), hold %.1f ps (%s)" % (worst["setup"][0], worst["setup"][1],
                                                        worst["hold"][0], worst["hold"][1])
    failed = [check for check in ("setup", "hold") if worst[check][0] < 0]
    if failed:
        print("CHECK column: FAIL %s, negative %s slack" % (figure, " and ".join(failed)))
        return 1
    print("CHECK column: PASS %s" % figure)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("CHECK column: FAIL - %s: %s" % (type(error).__name__, error))
        raise
