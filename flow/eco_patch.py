#!/usr/bin/env python3
"""Functional patch for a routed database.

OLD and NEW are the synthesized netlists before and after the RTL change, LAYOUT the routed
netlist of OLD. A register is changed when it is new, or when its next state, simulated on
the same random values of every register, port and macro output, differs between OLD and
NEW. The output gets the edit lists that flow/eco_function.tcl applies: the NEW cones of the
changed registers, the new registers, and where each cone's inputs are found in the layout.
"""
import argparse
import gzip
import hashlib
import os
import re
import subprocess
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdoBHDO][0-9a-fA-FxzXZ_]+|\d+|\S")
FLAVOR = re.compile(r"x\d*(p\d+)?_ASAP7_75t_[LRS]L?$")


def tokens(path):
    with open(path) as source:
        text = re.sub(r"/\*.*?\*/", " ", source.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        word = match.group(0)
        yield word[1:] if word.startswith("\\") else word


class Netlist:
    def __init__(self, path, directions):
        self.cells = {}
        self.ports = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.buses = {}
        self.read(path)
        for name, (master, pins) in self.cells.items():
            for pin, nets in pins.items():
                direction = directions.get(master, {}).get(pin)
                if direction is None:
                    sys.exit(f"eco_patch: no direction for {master}/{pin}")
                for index, net in enumerate(nets):
                    key = (name, pin, index if len(nets) > 1 else None)
                    if direction == "OUTPUT":
                        if net in self.drivers:
                            sys.exit(f"eco_patch: {net} has two drivers")
                        self.drivers[net] = key
                    else:
                        self.loads[net].append(key)
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = ("port", port, None)
            else:
                self.loads[port].append(("port", port, None))

    def read(self, path):
        words = list(tokens(path))
        position = 0

        def expect(word):
            nonlocal position
            if words[position] != word:
                sys.exit(f"eco_patch: {path}: '{word}' expected, '{words[position]}' found")
            position += 1

        def bits(name, msb, lsb):
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

        def signal():
            nonlocal position
            word = words[position]
            position += 1
            if word == "{":
                nets = []
                while words[position] != "}":
                    nets.extend(signal())
                    if words[position] == ",":
                        position += 1
                position += 1
                return nets
            if words[position] == "[":
                msb = int(words[position + 1])
                if words[position + 2] == ":":
                    lsb = int(words[position + 3])
                    position += 5
                    return bits(word, msb, lsb)
                position += 3
                return [f"{word}[{msb}]"]
            if word in self.buses:
                return bits(word, *self.buses[word])
            return [word]

        while position < len(words):
            word = words[position]
            if word in ("module", "endmodule"):
                position += 1
                if word == "module":
                    while words[position] != ";":
                        position += 1
                    position += 1
            elif word in ("input", "output", "wire", "inout"):
                position += 1
                span = None
                if words[position] == "[":
                    span = (int(words[position + 1]), int(words[position + 3]))
                    position += 5
                while True:
                    name = words[position]
                    position += 1
                    if span:
                        self.buses[name] = span
                    if word in ("input", "output"):
                        for bit in bits(name, *span) if span else [name]:
                            self.ports[bit] = word
                    if words[position] == ";":
                        position += 1
                        break
                    expect(",")
            elif word == "assign":
                sys.exit(f"eco_patch: {path}: assign statements are not handled")
            else:
                master = word
                name = words[position + 1]
                position += 2
                expect("(")
                pins = {}
                while words[position] != ")":
                    expect(".")
                    pin = words[position]
                    position += 1
                    expect("(")
                    pins[pin] = signal() if words[position] != ")" else []
                    expect(")")
                    if words[position] == ",":
                        position += 1
                position += 1
                expect(";")
                pins = {pin: nets for pin, nets in pins.items() if nets}
                self.cells[name] = (master, pins)


def read_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                    directions[macro][pin.split("[")[0]] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def sequential(master, pins):
    return "CLK" in pins or "clk" in pins or master.startswith("fake")


def base(name):
    return name.split("$")[0]


class Simulator:
    """Random patterns, bit-parallel: each net gets a WIDTH-bit word of values."""
    WIDTH = 4096

    def __init__(self, netlist, directions, functions):
        self.netlist = netlist
        self.directions = directions
        self.functions = functions
        self.memo = {"1'b0": 0, "1'b1": (1 << self.WIDTH) - 1}

    def leaf(self, key):
        digest = b"".join(hashlib.sha256(f"{key}:{part}".encode()).digest() for part in range(self.WIDTH // 256))
        return int.from_bytes(digest, "little")

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            driver = self.netlist.drivers.get(current)
            if driver is None:
                self.memo[current] = self.leaf(f"open:{current}")
                stack.pop()
                continue
            name, pin, index = driver
            if name == "port":
                self.memo[current] = self.leaf(f"port:{pin}")
                stack.pop()
                continue
            master, pins = self.netlist.cells[name]
            if sequential(master, pins):
                self.memo[current] = self.leaf(f"reg:{base(name)}:{pin}:{index}")
                stack.pop()
                continue
            inputs = {input_pin: nets[0] for input_pin, nets in pins.items()
                      if self.directions[master][input_pin] != "OUTPUT"}
            missing = [input_net for input_net in inputs.values() if input_net not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            function = self.functions.get(master, {}).get(pin)
            if function is None:
                sys.exit(f"eco_patch: no function for {master}/{pin}")
            values = {input_pin: self.memo[input_net] for input_pin, input_net in inputs.items()}
            self.memo[current] = evaluate(function, values, (1 << self.WIDTH) - 1)
            stack.pop()
        return self.memo[net]


def read_functions(paths):
    functions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    return functions


def parse_function(function, values, operations):
    words = re.findall(r"[A-Za-z_]\w*|[01]|[()!*+^&|']", function)
    position = 0
    invert, conjoin, disjoin, exclude, one, zero = operations

    def term():
        nonlocal position
        word = words[position]
        position += 1
        if word == "!":
            result = invert(term())
        elif word == "(":
            result = expression()
            position += 1
        elif word == "1":
            result = one
        elif word == "0":
            result = zero
        else:
            result = values[word]
        while position < len(words) and words[position] == "'":
            position += 1
            result = invert(result)
        return result

    def product():
        nonlocal position
        result = term()
        while position < len(words) and words[position] not in ("+", "|", ")"):
            if words[position] in ("*", "&"):
                position += 1
                result = conjoin(result, term())
            elif words[position] == "^":
                position += 1
                result = exclude(result, term())
            else:
                result = conjoin(result, term())
        return result

    def expression():
        nonlocal position
        result = product()
        while position < len(words) and words[position] in ("+", "|"):
            position += 1
            result = disjoin(result, product())
        return result

    return expression()


def evaluate(function, values, mask):
    return parse_function(function, values, (lambda a: mask & ~a, lambda a, b: a & b, lambda a, b: a | b,
                                             lambda a, b: a ^ b, mask, 0))


def formula(function, values):
    return parse_function(function, values, (lambda a: f"(not {a})", lambda a, b: f"(and {a} {b})",
                                             lambda a, b: f"(or {a} {b})", lambda a, b: f"(xor {a} {b})",
                                             "true", "false"))


class Formulas:
    """The same cones as SMT-LIB terms, one defined function per net."""

    def __init__(self, netlist, directions, functions, prefix):
        self.netlist = netlist
        self.directions = directions
        self.functions = functions
        self.prefix = prefix
        self.names = {"1'b0": "false", "1'b1": "true"}
        self.definitions = []
        self.leaves = set()

    def leaf(self, key):
        name = "|leaf " + key.replace("|", "/") + "|"
        self.leaves.add(name)
        return name

    def term(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.names:
                stack.pop()
                continue
            driver = self.netlist.drivers.get(current)
            if driver is None:
                self.names[current] = self.leaf(f"open:{current}")
                stack.pop()
                continue
            name, pin, index = driver
            if name == "port":
                self.names[current] = self.leaf(f"port:{pin}")
                stack.pop()
                continue
            master, pins = self.netlist.cells[name]
            if sequential(master, pins):
                self.names[current] = self.leaf(f"reg:{base(name)}:{pin}:{index}")
                stack.pop()
                continue
            inputs = {input_pin: nets[0] for input_pin, nets in pins.items()
                      if self.directions[master][input_pin] != "OUTPUT"}
            missing = [input_net for input_net in inputs.values() if input_net not in self.names]
            if missing:
                stack.extend(missing)
                continue
            values = {input_pin: self.names[input_net] for input_pin, input_net in inputs.items()}
            defined = f"|{self.prefix} {current.replace('|', '/')}|"
            self.definitions.append(f"(define-fun {defined} () Bool {formula(self.functions[master][pin], values)})")
            self.names[current] = defined
            stack.pop()
        return self.names[net]


def prove_equal(pairs, old_formulas, new_formulas, folder):
    """Each pair of terms is proved equal or shown different by the SMT solver; returns the different ones."""
    path = f"{folder}/eco_patch.smt2"
    with open(path, "w") as smt:
        smt.write("(set-logic QF_UF)\n")
        for leaf in sorted(old_formulas.leaves | new_formulas.leaves):
            smt.write(f"(declare-const {leaf} Bool)\n")
        smt.write("\n".join(old_formulas.definitions + new_formulas.definitions) + "\n")
        for _, old_term, new_term in pairs:
            smt.write(f"(push 1)\n(assert (not (= {old_term} {new_term})))\n(check-sat)\n(pop 1)\n")
    result = subprocess.run(["z3", "-smt2", path], capture_output=True, text=True, timeout=1800)
    answers = result.stdout.split()
    if len(answers) != len(pairs) or any(answer not in ("sat", "unsat") for answer in answers):
        sys.exit(f"eco_patch: the SMT solver gave {len(answers)} answers for {len(pairs)} cones: {result.stderr[:200]}")
    return [key for (key, _, _), answer in zip(pairs, answers) if answer == "sat"]


def database_name(name):
    """The database escapes the brackets of a register's name, which are no bus index."""
    return name.replace("[", "\\[").replace("]", "\\]")


def data_pins(master, pins):
    return [pin for pin in sorted(pins) if pin not in ("CLK", "clk", "QN", "Q")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("layout")
    parser.add_argument("out")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--exact", nargs="+", default=[],
                        help="instance prefixes whose registers are proved by the SMT solver, not simulated")
    arguments = parser.parse_args()
    out_path = arguments.out
    directions = read_directions(arguments.lef)
    functions = read_functions(arguments.liberty)
    old = Netlist(arguments.old, directions)
    new = Netlist(arguments.new, directions)
    layout = Netlist(arguments.layout, directions)
    old_cones = Simulator(old, directions, functions)
    new_cones = Simulator(new, directions, functions)

    old_registers = {base(name): name for name, (master, pins) in old.cells.items() if sequential(master, pins)}
    new_registers = {base(name): name for name, (master, pins) in new.cells.items() if sequential(master, pins)}
    layout_registers = {base(name): name for name, (master, pins) in layout.cells.items()
                        if sequential(master, pins)}

    removed = sorted(set(old_registers) - set(new_registers))
    if removed:
        sys.exit(f"eco_patch: registers removed by the change are not handled: {removed[:5]}")

    # registers and other sequential inputs whose cone changed: proved where named, simulated elsewhere
    changed = set()
    added = []
    old_formulas = Formulas(old, directions, functions, "old")
    new_formulas = Formulas(new, directions, functions, "new")
    pairs = []
    simulated = 0
    for key, name in sorted(new_registers.items()):
        master, pins = new.cells[name]
        if key not in old_registers:
            added.append(key)
            continue
        old_master, old_pins = old.cells[old_registers[key]]
        for pin in data_pins(master, pins):
            if pin not in old_pins:
                changed.add(key)
            elif any(key.startswith(prefix) for prefix in arguments.exact):
                pairs.append((key, old_formulas.term(old_pins[pin][0]), new_formulas.term(pins[pin][0])))
            else:
                simulated += 1
                if new_cones.value(pins[pin][0]) != old_cones.value(old_pins[pin][0]):
                    changed.add(key)
    for port, direction in sorted(new.ports.items()):
        if direction == "output":
            pairs.append((f"port {port}", old_formulas.term(port), new_formulas.term(port)))
    changed.update(prove_equal(pairs, old_formulas, new_formulas, os.path.dirname(os.path.abspath(out_path))))
    print(f"eco_patch: {len(pairs)} cones proved by the SMT solver, {simulated} compared on "
          f"{Simulator.WIDTH} random patterns")
    for key in sorted(changed):
        if key.startswith("port "):
            sys.exit(f"eco_patch: the cone of output {key[5:]} changed, which is not handled")
        master = new.cells[new_registers[key]][0]
        if master.startswith("fake") or master.startswith("ICG"):
            sys.exit(f"eco_patch: the cone of {key} changed; macros and clock gates are not handled")
    changed = sorted(changed)
    for key in added:
        master, pins = new.cells[new_registers[key]]
        clock = pins.get("CLK", [None])[0]
        if clock not in new.ports:
            sys.exit(f"eco_patch: new register {key} is clocked by {clock}, not by a clock port")
    for key in changed:
        if key not in layout_registers:
            sys.exit(f"eco_patch: changed register {key} is not in the layout")

    # the new cones, from each changed or new register's data pins back to registers and ports
    cone_cells = []
    seen = set()
    leaves = set()
    stack = []
    for key in changed + added:
        master, pins = new.cells[new_registers[key]]
        stack.extend(pins[pin][0] for pin in data_pins(master, pins))
    while stack:
        net = stack.pop()
        if net in seen or net in ("1'b0", "1'b1"):
            continue
        seen.add(net)
        driver = new.drivers.get(net)
        if driver is None:
            sys.exit(f"eco_patch: {net} has no driver in the new netlist")
        name, pin, _ = driver
        if name == "port":
            leaves.add(net)
            continue
        master, pins = new.cells[name]
        if sequential(master, pins):
            leaves.add(net)
            continue
        if name not in cone_cells:
            cone_cells.append(name)
            stack.extend(nets[0] for input_pin, nets in pins.items() if directions[master][input_pin] != "OUTPUT")
    cone_cells.sort()

    # names in the layout: cone cells and nets, and the new registers' outputs
    cell_name = {name: f"eco_cell_{number}" for number, name in enumerate(cone_cells)}
    internal = sorted({nets[0] for name in cone_cells for nets in new.cells[name][1].values()} - leaves
                      - {"1'b0", "1'b1"})
    net_name = {net: f"eco_net_{number}" for number, net in enumerate(internal)}
    new_output = {}
    for key in added:
        master, pins = new.cells[new_registers[key]]
        output = [pin for pin in pins if directions[master].get(pin) == "OUTPUT"]
        if len(output) != 1:
            sys.exit(f"eco_patch: new register {key} has outputs {output}")
        net = pins[output[0]][0]
        if net not in net_name:
            net_name[net] = f"eco_net_{len(net_name)}"
        new_output[key] = (output[0], net_name[net])

    # where each leaf is found in the layout
    layout_buffer = {}
    for name, (master, pins) in layout.cells.items():
        if name.startswith("input") and "A" in pins and "Y" in pins:
            layout_buffer[pins["A"][0]] = pins["Y"][0]
    leaf_net = {}
    for net in sorted(leaves):
        name, pin, index = new.drivers[net]
        if name == "port":
            leaf_net[net] = ("net", layout_buffer.get(net, net))
        elif base(name) in added:
            leaf_net[net] = ("net", new_output[base(name)][1])
        else:
            layout_name = layout_registers.get(base(name))
            if layout_name is None:
                sys.exit(f"eco_patch: leaf register {name} is not in the layout")
            layout_pins = layout.cells[layout_name][1]
            if pin not in layout_pins:
                sys.exit(f"eco_patch: {layout_name} has no pin {pin}")
            leaf_net[net] = ("net", layout_pins[pin][0 if index is None else index])

    def layout_net(net):
        if net in ("1'b0", "1'b1"):
            sys.exit("eco_patch: a constant reaches a cone pin")
        if net in leaf_net:
            return f"{{{leaf_net[net][1]}}}"
        return net_name[net]

    with open(out_path, "w") as out:
        out.write("# generated by flow/eco_patch.py from the synthesized netlists; do not edit\n")
        out.write("set eco_nets {\n")
        for number in range(len(net_name)):
            out.write(f"  eco_net_{number}\n")
        out.write("}\n")
        out.write("set eco_cells {\n")
        for name in cone_cells:
            master, pins = new.cells[name]
            connections = " ".join(f"{pin} {layout_net(nets[0])}" for pin, nets in sorted(pins.items()))
            out.write(f"  {{{cell_name[name]} {master} {{{connections}}}}}\n")
        out.write("}\n")
        out.write("set eco_new_registers {\n")
        for key in added:
            name = new_registers[key]
            master, pins = new.cells[name]
            output_pin, output_net = new_output[key]
            connections = " ".join(f"{pin} {layout_net(pins[pin][0])}" for pin in data_pins(master, pins))
            connections += f" {output_pin} {output_net}"
            out.write(f"  {{{{{database_name(name)}}} {master} {pins['CLK'][0]} {{{connections}}}}}\n")
        out.write("}\n")
        # clock peers: registers of the same unit on the same synthesized clock, so that a new
        # register never lands on a leaf behind a clock gate
        out.write("set eco_clock_peers {\n")
        for key in added:
            master, pins = new.cells[new_registers[key]]
            unit = key.split(".")[0] + "."
            peers = sorted(layout_registers[other] for other, name in new_registers.items()
                           if other.startswith(unit) and other not in added and other in layout_registers
                           and new.cells[name][1].get("CLK", [None])[0] == pins["CLK"][0])
            if not peers:
                sys.exit(f"eco_patch: no register of {unit[:-1]} shares the clock of {key}")
            out.write(f"  {{{database_name(new_registers[key])}}} {{{' '.join('{' + peer + '}' for peer in peers)}}}\n")
        out.write("}\n")
        out.write("set eco_changed_registers {\n")
        for key in changed:
            master, pins = new.cells[new_registers[key]]
            connections = " ".join(f"{pin} {layout_net(pins[pin][0])}" for pin in data_pins(master, pins))
            out.write(f"  {{{{{layout_registers[key]}}} {{{connections}}}}}\n")
        out.write("}\n")

    print(f"eco_patch: {len(changed)} changed registers, {len(added)} new registers, "
          f"{len(cone_cells)} cone cells, {len(leaves)} cone inputs")
    for key in changed:
        print(f"eco_patch: changed {key}")
    for key in added:
        print(f"eco_patch: new {key}")


if __name__ == "__main__":
    main()
