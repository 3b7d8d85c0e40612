#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a structural netlist."""

import argparse
import re
import sys

STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TOKEN = re.compile(r"""
    \s+
  | //[^\n]*
  | /\*.*?\*/
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"[^"]*")
  | (?P<mark>[()\[\]{}.,;:=#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg"}


class NetlistError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind is None:
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise NetlistError("line %d: unexpected %r" % (line, match.group()))
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        yield kind, value


def statements(text):
    """Split the token stream into statements, each ending at ';' or at 'endmodule'."""
    current = []
    for kind, value in tokens(text):
        if kind == "name" and value == "endmodule" and not current:
            yield [("name", value)]
            continue
        current.append((kind, value))
        if kind == "mark" and value == ";":
            yield current
            current = []
    if current:
        raise NetlistError("text after the last statement: %s" % " ".join(v for _, v in current[:8]))


def net_text(parts):
    return "".join(value for _, value in parts)


def connections(parts, where):
    """Named port connections '.PIN(expr), ...' between the outer parentheses."""
    pins = {}
    index = 0
    while index < len(parts):
        kind, value = parts[index]
        if value == ",":
            index += 1
            continue
        if value != "." or index + 2 >= len(parts) or parts[index + 2][1] != "(":
            raise NetlistError("%s: connection not by name near %r" % (where, value))
        pin = parts[index + 1][1]
        depth = 0
        end = index + 2
        while end < len(parts):
            if parts[end][1] in "({":
                depth += 1
            elif parts[end][1] in ")}":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        if end >= len(parts):
            raise NetlistError("%s: unbalanced connection of %s" % (where, pin))
        pins[pin] = net_text(parts[index + 3:end])
        index = end + 1
    return pins


def read_netlist(path):
    """Modules of a netlist: {name: {"instances": [(cell, name, pins)], "assigns": [(lhs, rhs)]}}."""
    try:
        text = open(path).read()
    except OSError as error:
        raise NetlistError("cannot read %s: %s" % (path, error.strerror))
    modules = {}
    module = None
    for statement in statements(text):
        head = statement[0][1]
        if head == "module":
            if module is not None:
                raise NetlistError("module %s inside %s" % (statement[1][1], module))
            module = statement[1][1]
            modules[module] = {"instances": [], "assigns": []}
            continue
        if module is None:
            raise NetlistError("statement outside a module: %s" % net_text(statement[:6]))
        if head == "endmodule":
            module = None
            continue
        if head in DECLARATIONS:
            continue
        if head == "assign":
            text_ = net_text(statement[1:-1])
            if text_.count("=") != 1:
                raise NetlistError("%s: assignment not understood: %s" % (module, text_))
            lhs, rhs = text_.split("=")
            modules[module]["assigns"].append((lhs, rhs))
            continue
        kinds = [kind for kind, _ in statement]
        if len(statement) >= 5 and kinds[0] in ("name", "escaped") and kinds[1] in ("name", "escaped") \
                and statement[2][1] == "(" and statement[-2][1] == ")" and statement[-1][1] == ";":
            cell, name = statement[0][1], statement[1][1]
            pins = connections(statement[3:-2], name)
            modules[module]["instances"].append((cell, name, pins))
            continue
        raise NetlistError("%s: statement not understood: %s" % (module, net_text(statement[:8])))
    if module is not None:
        raise NetlistError("module %s has no endmodule" % module)
    if not modules:
        raise NetlistError("no module in %s" % path)
    return modules


def top_module(modules):
    used = {cell for module in modules.values() for cell, _, _ in module["instances"]}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise NetlistError("expected one top module, found %s" % (", ".join(tops) or "none"))
    return tops[0]


def cell_counts(modules, name, seen=()):
    """Leaf cells under a module, counted through the hierarchy."""
    if name in seen:
        raise NetlistError("module %s instantiates itself" % name)
    counts = {}
    for cell, _, _ in modules[name]["instances"]:
        if cell in modules:
            for leaf, number in cell_counts(modules, cell, seen + (name,)).items():
                counts[leaf] = counts.get(leaf, 0) + number
        else:
            counts[cell] = counts.get(cell, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share, percent")
    args = parser.parse_args()

    try:
        modules = read_netlist(args.netlist)
        counts = cell_counts(modules, top_module(modules))
    except NetlistError as error:
        print("CHECK slvt: FAIL - %s" % error)
        return 1

    # tap, fill and decap cells carry no logic and stay out of the share
    standard = {cell: number for cell, number in counts.items() if STANDARD_CELL.match(cell)}
    logic = {cell: number for cell, number in standard.items() if not PHYSICAL_ONLY.match(cell)}
    other = sum(number for cell, number in counts.items() if cell not in standard)
    physical = sum(standard.values()) - sum(logic.values())
    total = sum(logic.values())
    slvt = sum(number for cell, number in logic.items() if cell.endswith("_SL"))
    print("cells: %d standard (%d SLVT), %d physical only, %d other" % (total, slvt, physical, other))
    if total == 0:
        print("CHECK slvt: FAIL - no standard cells in %s" % args.netlist)
        return 1
    share = 100.0 * slvt / total
    figure = "%.2f%% SLVT (%d of %d standard cells)" % (share, slvt, total)
    if share > args.limit:
        print("CHECK slvt: FAIL %s above %g%%" % (figure, args.limit))
        return 1
    print("CHECK slvt: PASS %s" % figure)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("CHECK slvt: FAIL - %s: %s" % (type(error).__name__, error))
        raise
