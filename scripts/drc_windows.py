#!/usr/bin/env python3
"""Run a KLayout DRC deck on chosen windows of a layout and list the markers that touch them.

Each window is written with every shape that reaches within 0.6 um of it, whole
and flat, so that no cut edge reads as a fault. Runs under KLayout's Python.
"""

import argparse
import concurrent.futures
import pathlib
import subprocess
import sys

import klayout.db as db

sys.path.insert(0, str(pathlib.Path(__file__).parent))
import drc_by_cause  # noqa: E402

MARGIN = 0.6


def cut(layout, top, window, path):
    part = db.Layout()
    part.dbu = layout.dbu
    cell = part.create_cell(top.name)
    zone = window.enlarged(MARGIN).to_itype(layout.dbu)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != drc_by_cause.DRAWN:
            continue
        region = db.Region(top.begin_shapes_rec_touching(index, zone))
        if not region.is_empty():
            cell.shapes(part.layer(info.layer, info.datatype)).insert(region)
    part.write(str(path))


def check(deck, path):
    report = path.with_suffix(".lyrdb")
    log = path.with_suffix(".log")
    with open(log, "w") as stream:
        done = subprocess.run(["klayout", "-b", "-r", str(deck), "-rd", f"in_gds={path}", "-rd", f"report_file={report}"],
                              stdout=stream, stderr=subprocess.STDOUT)
    if done.returncode != 0 or not report.exists():
        sys.exit(f"the deck failed on {path}: see {log}")
    return report


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("gds")
    parser.add_argument("deck")
    parser.add_argument("folder")
    parser.add_argument("--window", nargs=4, type=float, action="append", required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--top", default="cfr")
    parser.add_argument("-j", "--jobs", type=int, default=4)
    args = parser.parse_args()

    folder = pathlib.Path(args.folder).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.gds} has no cell {args.top}")
    windows = [db.DBox(*each) for each in args.window]
    paths = [folder / f"window{at}.gds" for at in range(len(windows))]
    for window, path in zip(windows, paths):
        cut(layout, top, window, path)
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        reports = list(pool.map(lambda path: check(args.deck, path), paths))

    lines = []
    for window, report in zip(windows, reports):
        found = [(rule, box) for rule, box in drc_by_cause.read_lyrdb(report) if box.touches(window)]
        lines += [f"{rule} {box.left:g} {box.bottom:g} {box.right:g} {box.top:g}\n" for rule, box in found]
        print(f"{report.name}: {len(found)} markers in {window}")
    (folder / "markers.txt").write_text("".join(lines))
    print(f"{len(lines)} markers in {len(windows)} windows: {folder / 'markers.txt'}")


if __name__ == "__main__":
    main()
