#!/usr/bin/env python3
import re
import statistics
import sys

KINDS = {
    "inv": ("INV", ["A"], "Y"),
    "nand2": ("NAND2", ["A", "B"], "Y"),
    "nor2": ("NOR2", ["A", "B"], "Y"),
    "and2": ("AND2", ["A", "B"], "Y"),
    "or2": ("OR2", ["A", "B"], "Y"),
    "tielo": ("TIELO", [], "L"),
    "ao21": ("AO21", ["A1", "A2", "B"], "Y"),
    "oa21": ("OA21", ["A1", "A2", "B"], "Y"),
    "xor2": ("XOR2", ["A", "B"], "Y"),
    "buf": ("BUF", ["A"], "Y"),
    "dff": ("DFFHQN", ["CLK", "D"], "QN"),
}
SPARE = re.compile(r"spare_(\d+)_(\d+)_(\w+)$")
PLACED = re.compile(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def statements(lines, section):
    text = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("END " + section):
            return
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    units = 1000
    cells = {}
    connections = {}
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                for text in statements(lines, "COMPONENTS"):
                    fields = text.split()
                    if SPARE.match(fields[1]):
                        cells[fields[1]] = (fields[2], text)
            elif line.startswith("NETS "):
                # routing follows the pins as options, so only the text before the first one counts
                for text in statements(lines, "NETS"):
                    pins = text.split(" + ", 1)[0]
                    if "spare_" in pins:
                        connections[pins.split()[1]] = PIN.findall(pins)
    return units, cells, connections


def clusters_of(units, cells, connections):
    clusters = {}
    faults = []
    for name, (master, text) in cells.items():
        row, column, kind = SPARE.match(name).groups()
        if kind not in KINDS:
            faults.append(f"{name}: unknown kind {kind}")
            continue
        if not master.startswith(KINDS[kind][0]):
            faults.append(f"{name} is a {master}, not a {KINDS[kind][0]}")
        placed = PLACED.search(text)
        if not placed:
            faults.append(f"{name} is not placed")
            continue
        location = (int(placed.group(1)) / units, int(placed.group(2)) / units)
        clusters.setdefault((int(row), int(column)), {})[kind] = location

    pins = {}
    for net, members in connections.items():
        for instance, pin in members:
            pins[(instance, pin)] = net
    for (row, column), kinds in sorted(clusters.items()):
        cluster = f"spare_{row}_{column}"
        tie = f"{cluster}_low"
        missing = [kind for kind in KINDS if kind not in kinds]
        if missing:
            faults.append(f"{cluster} lacks {', '.join(missing)}")
        for kind in kinds:
            instance = f"{cluster}_{kind}"
            _, inputs, output = KINDS[kind]
            for pin in inputs:
                net = pins.get((instance, pin))
                if net != tie:
                    faults.append(f"{instance} {pin} is on {net or 'no net'}, not {tie}")
            net = pins.get((instance, output))
            if kind == "tielo" and net != tie:
                faults.append(f"{instance} {output} drives {net or 'no net'}, not {tie}")
            elif kind != "tielo" and net:
                faults.append(f"{instance} {output} drives {net}")
        for instance, pin in connections.get(tie, []):
            if not instance.startswith(cluster + "_"):
                faults.append(f"{tie} also reaches {instance} {pin}")
    for (instance, pin), net in sorted(pins.items()):
        match = SPARE.match(instance)
        if match and match.group(3) in KINDS:
            _, inputs, output = KINDS[match.group(3)]
            if pin not in inputs and pin != output:
                faults.append(f"{instance} {pin} is on {net}")
    return clusters, faults


def pitch(clusters, axis):
    steps = []
    for (row, column), kinds in clusters.items():
        neighbour = (row, column + 1) if axis == 0 else (row + 1, column)
        if neighbour in clusters:
            steps.append(min(kinds.values())[axis] - min(clusters[neighbour].values())[axis])
    return abs(statistics.median(steps)) if steps else None


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: spare_list.py DEF OUT.rst")
    units, cells, connections = read_def(sys.argv[1])
    if not cells:
        sys.exit(f"spare_list: no spare cell in {sys.argv[1]}")
    clusters, faults = clusters_of(units, cells, connections)
    if faults:
        for fault in faults[:20]:
            print(f"spare_list: {fault}", file=sys.stderr)
        count = f"{len(faults)} fault" if len(faults) == 1 else f"{len(faults)} faults"
        sys.exit(f"spare_list: {count} in the spare cells of {sys.argv[1]}")

    x_pitch, y_pitch = pitch(clusters, 0), pitch(clusters, 1)
    grid = "on a grid of " + " by ".join(f"{step:.2f} um" if step else "unknown" for step in (x_pitch, y_pitch))
    rows = [("Cluster", "x (um)", "y (um)", "Cells")]
    for (row, column), kinds in sorted(clusters.items()):
        x, y = min(kinds.values())
        held = ", ".join(kind for kind in KINDS if kind in kinds)
        rows.append((f"spare_{row}_{column}", f"{x:.3f}", f"{y:.3f}", held))
    widths = [max(len(line[index]) for line in rows) for index in range(4)]
    rule = "  ".join("=" * width for width in widths)
    table = [rule, "  ".join(text.ljust(width) for text, width in zip(rows[0], widths)).rstrip(), rule]
    table += ["  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in rows[1:]]
    table.append(rule)

    with open(sys.argv[2], "w") as out:
        out.write(".. generated by scripts/spare_list.py from the final DEF; do not edit\n\n")
        out.write(f"{len(clusters)} spare clusters hold {len(cells)} cells {grid}.\n\n")
        out.write("\n".join(table) + "\n")


if __name__ == "__main__":
    main()
