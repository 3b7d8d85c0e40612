#!/usr/bin/env python3
"""check_clock_gates.py NETLIST --record REGISTERS.tsv --min-bits N --max-bits N [--report OUT.tsv] [--listed WORDS]"""

import argparse
import re
import sys
import time

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|SL|R)$")
MACRO_CELL = re.compile(r"^fake(ram|regfile)")
ENABLE_SUFFIX = re.compile(r"\$_[A-Z]*DFF[A-Z]*E_")
SYNTHESIS_SUFFIX = re.compile(r"\$_[A-Z0-9_]+$")
WORD_BIT = re.compile(r"^(.*)\[(\d+)\]$")
INFERRED_GATE = "clockgate$"
SPARE_PREFIX = "spare_"
SCAN_ENABLE = "scan_en"
FLOP_PREFIXES = ("DFF", "SDF", "ASYNC_DFF")
TREE_PREFIXES = ("BUF", "INV", "CKINV", "HB")
INVERTER_PREFIXES = ("INV", "CKINV")
TIE_PREFIXES = ("TIEHI", "TIELO")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
GATE_PINS = ("CLK", "ENA", "SE", "GCLK")

STATEMENT = re.compile(r"(?:\\\S*|[^;\\])*;|(?:\\\S*|[^;\\])+$")
COMMENT = re.compile(r"(\\\S+)|//[^\n]*|/\*.*?\*/", re.S)
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
CONSTANT = re.compile(r"^(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)$")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg"}
DIGIT_BITS = {"b": 1, "o": 3, "h": 4}


class ParseError(Exception):
    pass


def constant_bits(token):
    match = CONSTANT.match(token)
    if not match:
        raise ParseError("constant %s not understood" % token)
    width, base, digits = match.group(1), match.group(2).lower(), match.group(3).replace("_", "").lower()
    if base == "d":
        if not digits.isdigit():
            raise ParseError("constant %s not understood" % token)
        bits = bin(int(digits))[2:]
    else:
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += ("z" if digit == "?" else digit) * DIGIT_BITS[base]
            else:
                bits += bin(int(digit, 16))[2:].zfill(DIGIT_BITS[base])
    size = int(width) if width else max(len(bits), 1)
    bits = bits[-size:].rjust(size, "x" if bits[:1] == "x" else "0")
    return ["'" + bit for bit in bits]


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = {}
        self.drivers = {}
        self.macro_loads = {}
        self.problems = []
        self.names = set()
        self.last_direction = None

    def read(self):
        try:
            with open(self.path) as source:
                text = source.read()
        except OSError as error:
            raise ParseError("cannot read %s: %s" % (self.path, error.strerror))
        text = COMMENT.sub(lambda match: match.group(1) or " ", text)

        # an escaped name runs to the next white space and may hold ';', so statements split around it
        line = 1
        ended = False
        for match in STATEMENT.finditer(text):
            statement = match.group()
            tokens = TOKEN.findall(statement)
            if tokens:
                where = line + statement[:len(statement) - len(statement.lstrip())].count("\n")
                if ended:
                    self.problems.append("line %d: text after endmodule: %s" % (where, " ".join(tokens[:6])))
                elif tokens[0] == "endmodule" or tokens[-1] == "endmodule":
                    ended = True
                    if len(tokens) > 1:
                        self.problems.append("line %d: statement not understood: %s" % (where, " ".join(tokens[:8])))
                else:
                    try:
                        self.statement(tokens)
                    except ParseError as error:
                        self.problems.append("line %d: %s: %s" % (where, error, " ".join(tokens[:8])))
                    except (IndexError, ValueError):
                        self.problems.append("line %d: statement not understood: %s" % (where, " ".join(tokens[:8])))
            line += statement.count("\n")
        if self.module is None:
            raise ParseError("no module in %s" % self.path)
        if not ended:
            self.problems.append("module %s has no endmodule" % self.module)

        for name, direction in self.ports.items():
            if direction == "input":
                for bit in self.bits_of(name):
                    self.drivers.setdefault(bit, []).append(("port", name))
        for lhs in self.assigns:
            self.drivers.setdefault(lhs, []).append(("assign", lhs))

    def statement(self, tokens):
        head = tokens[0]
        if head == "module":
            if self.module is not None:
                raise ParseError("second module %s; the netlist must be flat" % tokens[1])
            self.module = tokens[1].lstrip("\\")
            self.header(tokens[2:])
            return
        if self.module is None:
            raise ParseError("statement outside a module")
        if head in DECLARATIONS:
            self.declaration(tokens)
        elif head == "assign":
            self.assignment(tokens)
        else:
            self.instance(tokens)

    def header(self, tokens):
        if tokens == [";"]:
            return
        if tokens[0] != "(" or tokens[-2:] != [")", ";"]:
            raise ParseError("module header not understood")
        if any(token in DECLARATIONS for token in tokens):
            for group in " ".join(tokens[1:-2]).split(","):
                words = group.split()
                if words and words[0] in DECLARATIONS:
                    self.declaration(words + [";"])
                elif words and self.last_direction:
                    self.declaration([self.last_direction] + words + [";"])
                elif words:
                    raise ParseError("port %s without a direction" % words[-1])

    def declaration(self, tokens):
        kind = tokens[0]
        index = 1
        while index < len(tokens) and tokens[index] in ("wire", "reg", "signed", "logic"):
            index += 1
        span = None
        if tokens[index] == "[":
            if len(tokens) < index + 6 or tokens[index + 2] != ":" or tokens[index + 4] != "]":
                raise ParseError("range not understood")
            span = (int(tokens[index + 1]), int(tokens[index + 3]))
            index += 5
        names = tokens[index:-1]
        if tokens[-1] != ";" or not names or any(name == "," for name in names[::2]) \
                or any(name != "," for name in names[1::2]):
            raise ParseError("declaration not understood")
        if kind in ("input", "output", "inout"):
            self.last_direction = kind
        for name in names[::2]:
            name = name.lstrip("\\")
            if span:
                self.ranges[name] = span
            if kind in ("input", "output", "inout"):
                self.ports[name] = kind

    def bits_of(self, name):
        span = self.ranges.get(name)
        if span is None:
            return [name]
        step = -1 if span[0] >= span[1] else 1
        return ["%s[%d]" % (name, bit) for bit in range(span[0], span[1] + step, step)]

    def expression(self, tokens, start):
        """Bits of the expression at tokens[start], most significant first, and the index after it."""
        token = tokens[start]
        if token == "{":
            bits = []
            index = start + 1
            if tokens[index].isdigit() and tokens[index + 1] == "{":
                count = int(tokens[index])
                inner, index = self.expression(tokens, index + 1)
                if tokens[index] != "}":
                    raise ParseError("replication not closed")
                return inner * count, index + 1
            while True:
                part, index = self.expression(tokens, index)
                bits.extend(part)
                if tokens[index] == ",":
                    index += 1
                elif tokens[index] == "}":
                    return bits, index + 1
                else:
                    raise ParseError("concatenation not understood")
        if "'" in token:
            return constant_bits(token), start + 1
        if token[0] == "\\" or token[0].isalpha() or token[0] == "_":
            name = token.lstrip("\\")
            if tokens[start + 1] == "[":
                if tokens[start + 3] == "]":
                    return ["%s[%d]" % (name, int(tokens[start + 2]))], start + 4
                if tokens[start + 3] == ":" and tokens[start + 5] == "]":
                    high, low = int(tokens[start + 2]), int(tokens[start + 4])
                    step = -1 if high >= low else 1
                    return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)], start + 6
                raise ParseError("select not understood")
            return self.bits_of(name), start + 1
        raise ParseError("expression not understood at %r" % token)

    def assignment(self, tokens):
        if tokens[-1] != ";":
            raise ParseError("assignment not understood")
        left, index = self.expression(tokens, 1)
        if tokens[index] != "=":
            raise ParseError("assignment not understood")
        right, index = self.expression(tokens, index + 1)
        if index != len(tokens) - 1 or len(left) != len(right):
            raise ParseError("assignment not understood")
        for lhs, rhs in zip(left, right):
            if lhs in self.assigns:
                raise ParseError("%s assigned twice" % lhs)
            self.assigns[lhs] = rhs

    def instance(self, tokens):
        if len(tokens) < 5 or tokens[2] != "(" or tokens[-2] != ")" or tokens[-1] != ";" \
                or not (tokens[0][0].isalpha() or tokens[0][0] in "\\_") \
                or not (tokens[1][0].isalpha() or tokens[1][0] in "\\_"):
            raise ParseError("statement not understood")
        cell, name = tokens[0].lstrip("\\"), tokens[1].lstrip("\\")
        pins = {}
        index = 3
        end = len(tokens) - 2
        while index < end:
            if tokens[index] != "." or tokens[index + 2] != "(":
                raise ParseError("instance %s: connection not by name" % name)
            pin = tokens[index + 1].lstrip("\\")
            if tokens[index + 3] == ")":
                bits, index = [], index + 4
            else:
                bits, index = self.expression(tokens, index + 3)
                if tokens[index] != ")":
                    raise ParseError("instance %s: connection of %s not closed" % (name, pin))
                index += 1
            if pin in pins:
                raise ParseError("instance %s: pin %s connected twice" % (name, pin))
            pins[pin] = bits
            if index < end:
                if tokens[index] != ",":
                    raise ParseError("instance %s: no comma after pin %s" % (name, pin))
                index += 1
                if index == end:
                    raise ParseError("instance %s: comma before the closing parenthesis" % name)
        if index != end:
            raise ParseError("instance %s not understood" % name)

        if name in self.names:
            raise ParseError("instance %s defined twice" % name)
        self.names.add(name)
        number = len(self.instances)
        standard = bool(STANDARD_CELL.search(cell))
        if not standard and not MACRO_CELL.match(cell):
            raise ParseError("instance %s of %s, neither a standard cell nor a macro" % (name, cell))
        for pin, bits in pins.items():
            if standard:
                if len(bits) > 1:
                    raise ParseError("instance %s: pin %s has %d bits" % (name, pin, len(bits)))
                if pin in OUTPUT_PINS and bits:
                    self.drivers.setdefault(bits[0], []).append((number, pin))
            else:
                for bit in bits:
                    self.macro_loads.setdefault(bit, []).append((number, pin))
        self.instances.append((cell, name, pins, standard))


def base_name(cell):
    return STANDARD_CELL.sub("", cell)


class Tracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def source(self, net):
        """First driver of the net that is no buffer or inverter: (kind, detail, inversions, cells on the way)."""
        path = []
        seen = set()
        inversions = 0
        stages = 0
        result = None
        while result is None:
            if net in self.memo:
                result = self.memo[net]
                break
            if net in seen:
                result = ("loop", net, 0, 0)
                break
            seen.add(net)
            path.append((net, inversions, stages))
            if net.startswith("'"):
                result = ("constant", net[1:], 0, 0)
                break
            drivers = self.netlist.drivers.get(net, [])
            if len(drivers) > 1:
                result = ("multiple", "drivers (%d) of %s" % (len(drivers), net), 0, 0)
                break
            if not drivers:
                loads = self.netlist.macro_loads.get(net)
                if loads:
                    result = ("macro", self.netlist.instances[loads[0][0]][1], 0, 0)
                else:
                    result = ("undriven", net, 0, 0)
                break
            driver, pin = drivers[0]
            if driver == "port":
                result = ("port", pin, 0, 0)
                break
            if driver == "assign":
                net = self.netlist.assigns[net]
                continue
            cell, name, pins, _ = self.netlist.instances[driver]
            base = base_name(cell)
            if base.startswith(TREE_PREFIXES) and pin == "Y":
                if len(pins.get("A", [])) != 1:
                    result = ("undriven", "input of %s" % name, 0, 0)
                    break
                if base.startswith(INVERTER_PREFIXES):
                    inversions += 1
                stages += 1
                net = pins["A"][0]
                continue
            if base.startswith(TIE_PREFIXES):
                result = ("constant", "%s (%s)" % ("1" if base.startswith("TIEHI") else "0", name), 0, 0)
                break
            result = ("cell", driver, 0, 0)
        kind, detail, rest_inversions, rest_stages = result
        total_inversions = inversions + rest_inversions
        total_stages = stages + rest_stages
        for step, before_inversions, before_stages in path:
            self.memo[step] = (kind, detail, total_inversions - before_inversions, total_stages - before_stages)
        return kind, detail, total_inversions, total_stages

    def describe(self, kind, detail):
        if kind == "cell":
            cell, name = self.netlist.instances[detail][:2]
            return "%s %s" % (base_name(cell), name)
        return "%s %s" % (kind, detail)


def word_ranges(names):
    """Register words with their bit ranges, e.g. u_x.count[7:0]."""
    words = {}
    for name in names:
        match = WORD_BIT.match(name)
        if match:
            words.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            words.setdefault(name, [])
    lines = []
    for word in sorted(words):
        bits = sorted(set(words[word]), reverse=True)
        if not bits:
            lines.append((word, 1))
            continue
        runs = []
        for bit in bits:
            if runs and runs[-1][1] == bit + 1:
                runs[-1][1] = bit
            else:
                runs.append([bit, bit])
        text = ",".join("%d:%d" % (high, low) if high != low else "%d" % high for high, low in runs)
        lines.append(("%s[%s]" % (word, text), len(bits)))
    return lines


def read_record(path):
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except OSError as error:
        raise ParseError("cannot read %s: %s" % (path, error.strerror))
    instances = []
    problems = []
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 6:
            problems.append("%s:%d: %d columns, not 6" % (path, number, len(fields)))
            continue
        if fields[2] != "-":
            instances.append(fields[2])
    return instances, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--record", required=True)
    parser.add_argument("--min-bits", type=int, required=True)
    parser.add_argument("--max-bits", type=int, required=True)
    parser.add_argument("--report")
    parser.add_argument("--listed", help="register words known to stay ungated, one a line, # for comments")
    arguments = parser.parse_args()
    started = time.time()
    faults = {}

    def fault(kind, text):
        faults.setdefault(kind, []).append(text)

    # inputs
    netlist = Netlist(arguments.netlist)
    try:
        netlist.read()
        record, record_problems = read_record(arguments.record)
    except ParseError as error:
        print("CHECK clock_gates: FAIL 1 faults: %s" % error)
        return 1
    for problem in netlist.problems:
        fault("unparsed lines", problem)
    for problem in record_problems:
        fault("unparsed record lines", problem)
    if not record:
        fault("empty record", "%s holds no register instance" % arguments.record)
    if arguments.min_bits < 1 or arguments.min_bits > arguments.max_bits:
        fault("bad arguments", "bit range %d..%d" % (arguments.min_bits, arguments.max_bits))

    # cells
    flops = []
    gates = []
    macros = 0
    by_name = {}
    for number, (cell, name, pins, standard) in enumerate(netlist.instances):
        by_name[name] = number
        if not standard:
            macros += 1
            continue
        base = base_name(cell)
        if base.startswith(FLOP_PREFIXES):
            if len(pins.get("CLK", [])) != 1:
                fault("unparsed lines", "flip-flop %s has no CLK connection" % name)
                continue
            flops.append(number)
        elif base.startswith("ICG"):
            missing = [pin for pin in GATE_PINS if len(pins.get(pin, [])) != 1]
            if missing:
                fault("unparsed lines", "gate %s has no %s connection" % (name, ", ".join(missing)))
                continue
            gates.append(number)
    tracer = Tracer(netlist)

    # gates and their nesting
    spare_gates = []
    gate_info = {}
    for number in gates:
        cell, name, pins, _ = netlist.instances[number]
        kind, detail = tracer.source(pins["CLK"][0])[:2]
        # spare cells keep their clock tied off until an ECO uses them: counted apart, checked for nothing
        if kind == "constant" and name.startswith(SPARE_PREFIX):
            spare_gates.append(number)
            continue
        gate_info[number] = {"name": name, "inferred": name.startswith(INFERRED_GATE), "clock": (kind, detail),
                             "parent": None, "flops": 0, "below": 0, "gates": 0, "se": "-"}
    for number, info in gate_info.items():
        kind, detail = info["clock"]
        if kind == "cell" and detail in gate_info:
            info["parent"] = detail
            gate_info[detail]["gates"] += 1
        elif kind not in ("port", "cell"):
            fault("gate clocks not traced", "gate %s: clock ends at %s" % (info["name"], tracer.describe(kind, detail)))

    def above(number):
        chain = []
        while number is not None and number not in chain:
            chain.append(number)
            number = gate_info[number]["parent"]
        return chain

    # flip-flops
    spare_flops = []
    behind = {}
    roots = {}
    for number in flops:
        cell, name, pins, _ = netlist.instances[number]
        kind, detail = tracer.source(pins["CLK"][0])[:2]
        if kind == "constant" and name.startswith(SPARE_PREFIX):
            spare_flops.append(number)
            continue
        if kind == "cell" and detail in gate_info:
            behind[number] = above(detail)
            gate_info[detail]["flops"] += 1
            for gate in behind[number]:
                gate_info[gate]["below"] += 1
            kind, detail = gate_info[behind[number][-1]]["clock"]
        else:
            behind[number] = []
        # a clock from other logic counts under that cell as its root; an open, tied or looped one is a fault
        root = tracer.describe(kind, detail)
        roots[root] = roots.get(root, 0) + 1
        if kind not in ("port", "cell"):
            fault("clocks not traced", "flip-flop %s: clock ends at %s" % (name, root))
    if not behind:
        fault("empty netlist", "no clocked flip-flop in %s" % arguments.netlist)

    # test enables
    off_scan = []
    for number, info in sorted(gate_info.items()):
        pins = netlist.instances[number][2]
        kind, detail, inversions, stages = tracer.source(pins["SE"][0])
        if kind == "port" and detail == SCAN_ENABLE and inversions % 2 == 0:
            info["se"] = "scan_en through %d cells" % stages
            continue
        if kind == "port" and detail == SCAN_ENABLE:
            info["se"] = "scan_en inverted %d times" % inversions
        else:
            info["se"] = tracer.describe(kind, detail)
        off_scan.append(number)
        fault("gates off scan_en", "%s: SE on %s" % (info["name"], info["se"]))

    # inferred gate sizes
    inferred = sorted(number for number, info in gate_info.items() if info["inferred"])
    outside = []
    for number in inferred:
        count = gate_info[number]["flops"]
        if count == 0 or not arguments.min_bits <= count <= arguments.max_bits:
            outside.append(number)
            fault("inferred gates out of range", "%s drives %d flip-flops" % (gate_info[number]["name"], count))

    # enable register bits
    recorded = set(record)
    unrecorded = [netlist.instances[number][1] for number in behind if netlist.instances[number][1] not in recorded]
    enable_names = [name for name in record if ENABLE_SUFFIX.search(name)]
    # flip-flops missing from the record still count by their names, so that a stale record hides none
    enable_names += [name for name in unrecorded if ENABLE_SUFFIX.search(name)]
    gated = 0
    ungated = []
    for name in enable_names:
        number = by_name.get(name)
        if number not in behind:
            fault("enable bits not found", "%s %s" % (name, "absent" if number is None else "is no clocked flip-flop"))
        elif any(gate_info[gate]["inferred"] for gate in behind[number]):
            gated += 1
        else:
            ungated.append(SYNTHESIS_SUFFIX.sub("", name))
    ungated_words = word_ranges(ungated)

    # ungated words that the listing names are misses written down with their reason; any other
    # ungated word is a fault, and so is a listed word that is gated or gone, so the listing stays true
    listed_words = set()
    if arguments.listed:
        with open(arguments.listed) as listing:
            for line in listing:
                line = line.split("#", 1)[0].strip()
                if line:
                    listed_words.add(line)
        if not listed_words:
            fault("empty listing", "%s names no register word" % arguments.listed)
    missed = 0
    for word, count in ungated_words:
        if word in listed_words:
            missed += count
        else:
            fault("enable bits ungated", "%s (%d bits)" % (word, count))
    for word in sorted(listed_words - {word for word, _ in ungated_words}):
        fault("listed words not ungated", word)
    absent = sum(1 for name in record if name not in by_name)

    # figures
    rtl = len(gate_info) - len(inferred)
    nested = sum(1 for info in gate_info.values() if info["parent"] is not None)
    print("netlist: %s, %d instances, %d macros" % (arguments.netlist, len(netlist.instances), macros))
    print("gates: %d (%d inferred, %d RTL), %d of them behind another gate; spare gates apart: %d"
          % (len(gate_info), len(inferred), rtl, nested, len(spare_gates)))
    print("flip-flops: %d; spare flip-flops apart: %d" % (len(behind), len(spare_flops)))
    print("clock roots: %s" % (", ".join("%s %d" % item for item in sorted(roots.items())) or "none"))
    print("record: %d registers, %d of them not in the netlist; %d flip-flops not in the record"
          % (len(record), absent, len(unrecorded)))
    print("enable register bits: %d" % len(enable_names))
    print("enable bits behind an inferred gate: %d" % gated)
    print("enable bits behind no inferred gate: %d in %d words, %d of them in listed words"
          % (len(ungated), len(ungated_words), missed))
    for word, _ in ungated_words:
        print("  ungated %s%s" % (word, " (listed)" if word in listed_words else ""))
    sizes = sorted(gate_info[number]["flops"] for number in inferred) or [0]
    print("inferred gates outside %d..%d flip-flops: %d (sizes %d to %d)"
          % (arguments.min_bits, arguments.max_bits, len(outside), sizes[0], sizes[-1]))
    for number in outside:
        print("  out of range %s %d" % (gate_info[number]["name"], gate_info[number]["flops"]))
    print("gates with SE off scan_en: %d" % len(off_scan))
    for number in off_scan:
        print("  off scan_en %s SE on %s" % (gate_info[number]["name"], gate_info[number]["se"]))
    listed = ("enable bits ungated", "inferred gates out of range", "gates off scan_en")
    for kind, texts in faults.items():
        if kind not in listed:
            for text in texts[:20]:
                print("  %s: %s" % (kind, text))
            if len(texts) > 20:
                print("  %s: %d more" % (kind, len(texts) - 20))

    # report
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write("# kind\tname\tcount\tdetail\n")
            for info in sorted(gate_info.values(), key=lambda info: info["name"]):
                parent = gate_info[info["parent"]]["name"] if info["parent"] is not None else "-"
                report.write("gate\t%s\t%d\t%s, %d flip-flops below, %d gates below, inside %s, SE on %s\n"
                             % (info["name"], info["flops"], "inferred" if info["inferred"] else "RTL",
                                info["below"], info["gates"], parent, info["se"]))
            for word, count in ungated_words:
                report.write("ungated\t%s\t%d\tenable bits behind no inferred gate\n" % (word, count))
            for kind, texts in faults.items():
                for text in texts:
                    report.write("fault\t%s\t1\t%s\n" % (kind, text))

    # verdict
    total = sum(len(texts) for texts in faults.values())
    seconds = time.time() - started
    if total:
        kinds = ", ".join("%s %d" % (kind, len(texts)) for kind, texts in faults.items())
        print("CHECK clock_gates: FAIL %d faults: %s (%.1f s)" % (total, kinds, seconds))
        return 1
    print("CHECK clock_gates: PASS %d gates (%d inferred, %d RTL) on scan_en, %d flip-flops, "
          "%d enable bits behind inferred gates of %d..%d flip-flops, %d ungated in listed words (%.1f s)"
          % (len(gate_info), len(inferred), rtl, len(behind), gated, arguments.min_bits,
             arguments.max_bits, missed, seconds))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("CHECK clock_gates: FAIL 1 faults: %s: %s" % (type(error).__name__, error))
        raise
