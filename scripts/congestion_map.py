#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib

SCALE = 2.0  # pixels per micron
VIOLATION = re.compile(
    r"violation type: (Horizontal|Vertical) congestion\s+srcs:[^\n]*\n\s+comment: capacity:(\d+) usage:(\d+) "
    r"congestion:(\d+)\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")


def fail(message):
    print(f"congestion_map: {message}", file=sys.stderr)
    sys.exit(1)


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        fail(f"no UNITS or DIEAREA in {path}")
    scale = float(units.group(1))
    width = int(die.group(3)) / scale
    height = int(die.group(4)) / scale
    macros = []
    for match in re.finditer(r"^\s*- \S+ (fake\w+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M):
        macros.append((match.group(1), int(match.group(2)) / scale, int(match.group(3)) / scale))
    if not macros:
        fail(f"no memories in {path}")
    return width, height, macros


def read_sizes(path):
    sizes = {}
    text = open(path).read()
    for match in re.finditer(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M | re.S):
        sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


def read_report(path):
    text = open(path).read()
    edges = [(kind, int(over), float(x0), float(y0), float(x1), float(y1))
             for kind, _, _, over, x0, y0, x1, y1 in VIOLATION.findall(text)]
    if text.count("violation type:") != len(edges):
        fail(f"{path}: {text.count('violation type:')} violations, {len(edges)} read")
    return edges


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="memory LEF, for the sizes")
    parser.add_argument("--report", required=True)
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    width, height, macros = read_def(args.def_file)
    sizes = {}
    for lef in args.lef:
        sizes.update(read_sizes(lef))
    edges = read_report(args.report)

    columns = int(width * SCALE) + 1
    lines = int(height * SCALE) + 1
    pixels = bytearray(b"\xff" * columns * lines * 3)

    def fill(x0, y0, x1, y1, colour):
        for row in range(max(0, int(y0 * SCALE)), min(lines, int(y1 * SCALE) + 1)):
            line = lines - 1 - row
            for column in range(max(0, int(x0 * SCALE)), min(columns, int(x1 * SCALE) + 1)):
                at = (line * columns + column) * 3
                pixels[at:at + 3] = bytes(colour)

    fill(0, 0, width, 0.5, (0, 0, 0))
    fill(0, height - 0.5, width, height, (0, 0, 0))
    fill(0, 0, 0.5, height, (0, 0, 0))
    fill(width - 0.5, 0, width, height, (0, 0, 0))
    for master, x, y in macros:
        if master not in sizes:
            fail(f"no size for {master}")
        size_x, size_y = sizes[master]
        fill(x, y, x + size_x, y + size_y, (200, 200, 200))
    for kind, over, x0, y0, x1, y1 in edges:
        shade = max(0, 100 - 50 * (over - 1))
        colour = (255, shade, shade) if kind == "Horizontal" else (shade, shade, 255)
        fill(x0 - 1, y0 - 1, x1 + 1, y1 + 1, colour)

    write_png(args.png, pixels, columns, lines)
    along_x = sum(edge[1] for edge in edges if edge[0] == "Horizontal")
    along_y = sum(edge[1] for edge in edges if edge[0] == "Vertical")
    print(f"congestion_map: {args.png}: {len(edges)} edges, {along_x} tracks over along x, {along_y} along y")


if __name__ == "__main__":
    main()
