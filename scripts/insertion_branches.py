#!/usr/bin/env python3
"""insertion_branches.py NETLIST INSERTION.rpt: clock arrival at each sink, grouped by the gates on its clock path"""

import re
import statistics
import sys

sys.path.insert(0, sys.path[0])
from check_clock_gates import Netlist, ParseError, Tracer, base_name  # noqa: E402

SINK = re.compile(r"^pin (\S+)/(\w+) (\S+)$")
RISE = re.compile(r"^\(clk_core \^\) r ([0-9.]+):([0-9.]+) ")


def gate_kind(name):
    if name.startswith("clockgate$"):
        return "register gate"
    if ".u_sram." in name:
        return "memory gate"
    return "unit gate"


def main():
    netlist_path, report_path = sys.argv[1:3]
    netlist = Netlist(netlist_path)
    netlist.read()
    if netlist.problems:
        sys.exit("insertion_branches: %d unparsed lines in %s, first: %s"
                 % (len(netlist.problems), netlist_path, netlist.problems[0]))
    tracer = Tracer(netlist)
    by_name = {instance[1]: instance for instance in netlist.instances}

    arrivals = []
    sink = None
    with open(report_path) as report:
        for line in report:
            match = SINK.match(line.strip())
            if match:
                sink = match.groups()
                continue
            match = RISE.match(line.strip())
            if match and sink:
                arrivals.append((sink, float(match.group(2))))
                sink = None
    if not arrivals:
        sys.exit("insertion_branches: no clk_core sink in %s" % report_path)

    groups = {}
    for (name, pin, cell), late in arrivals:
        instance = by_name.get(name)
        if instance is None or pin not in instance[2]:
            sys.exit("insertion_branches: %s/%s not in %s" % (name, pin, netlist_path))
        kinds = []
        net = instance[2][pin][0]
        while True:
            kind, detail, _, _ = tracer.source(net)
            if kind != "cell":
                break
            gate_cell, gate_name, gate_pins, _ = netlist.instances[detail]
            if not base_name(gate_cell).startswith("ICG"):
                sys.exit("insertion_branches: %s/%s is clocked through %s" % (name, pin, gate_name))
            kinds.append(gate_kind(gate_name))
            net = gate_pins["CLK"][0]
        if kind != "port":
            sys.exit("insertion_branches: clock of %s/%s starts at %s %s" % (name, pin, kind, detail))
        sink_kind = "memory pin" if cell.startswith("fake") else "register"
        branch = " and ".join(reversed(kinds)) if kinds else "no gate"
        groups.setdefault((sink_kind, branch), []).append(late)

    print("sink\tbranch\tsinks\tleast_ps\tmean_ps\tlatest_ps")
    for (sink_kind, branch), values in sorted(groups.items()):
        print("%s\t%s\t%d\t%.1f\t%.1f\t%.1f" % (sink_kind, branch, len(values), min(values),
                                                statistics.mean(values), max(values)))


if __name__ == "__main__":
    try:
        main()
    except ParseError as error:
        sys.exit("insertion_branches: %s" % error)
