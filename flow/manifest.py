#!/usr/bin/env python3
"""The manifest of the hand-off views:
manifest.py VIEWS_DIR DATABASE... --corners C... --modes M... [--stamps DIR]

Writes VIEWS_DIR/cfr_manifest.txt: the commit of the working tree, whether the inputs that
the flow's stage stamps record are still as the layout was built, the sha256 of the
databases that the views come from, and the sha256, size and corner or mode of each view.
"""
import argparse
import glob
import hashlib
import os
import re
import subprocess
import sys

SOURCES = ["rtl", "constraints", "flow", "tools", "Makefile"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    return subprocess.run(["git", *args], check=True, capture_output=True, text=True).stdout


def stamp_state(folder):
    stamps = sorted(path for path in glob.glob(os.path.join(folder, "*.sha256"))
                    if os.path.basename(path) != "views.sha256")
    if not stamps:
        return f"stamps none in {folder}"
    changed = []
    for stamp in stamps:
        stage = os.path.basename(stamp)[:-len(".sha256")]
        with open(stamp) as text:
            for line in text:
                digest, path = line.split(maxsplit=1)
                path = path.strip()
                if not os.path.isfile(path) or sha256(path) != digest:
                    changed.append(f"{path} ({stage})")
    names = " ".join(os.path.basename(stamp)[:-len(".sha256")] for stamp in stamps)
    if not changed:
        return f"stamps {names}: every input as the layout was built"
    return f"stamps {names}: changed since the layout was built: " + " ".join(changed)


def liberty_corner(path):
    with open(path) as liberty:
        head = liberty.read(4096)
    values = {}
    for name in ("nom_voltage", "nom_temperature"):
        match = re.search(rf"{name}\s*:\s*(-?[\d.]+)", head)
        if not match:
            sys.exit(f"manifest: no {name} in {path}")
        values[name] = float(match.group(1))
    return f"{values['nom_voltage']:g}V {values['nom_temperature']:g}C"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("views")
    parser.add_argument("databases", nargs="+")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--stamps")
    args = parser.parse_args()

    views = [("cfr.gds", "-"), ("cfr.lef", "-"), ("cfr.v", "-"), ("cfr_pins.txt", "-")]
    views += [(f"cfr_{corner}.{kind}", corner) for corner in args.corners for kind in ("lib", "spef")]
    views += [(f"cfr_{mode}.sdc", mode) for mode in args.modes]
    for name, _ in views:
        if not os.path.isfile(os.path.join(args.views, name)):
            sys.exit(f"manifest: {name} missing in {args.views}")

    commit = git("rev-parse", "HEAD").strip()
    changed = git("status", "--porcelain", "--untracked-files=no", "--", *SOURCES)
    state = "clean" if not changed else "with uncommitted changes: " + " ".join(
        line[3:] for line in changed.splitlines())

    lines = ["# hand-off views of cfr, written by flow/manifest.py in make views",
             f"commit {commit} {state}"]
    if args.stamps:
        lines.append(stamp_state(args.stamps))
    for database in args.databases:
        lines.append(f"source {os.path.basename(database)} {sha256(database)}")
    lines.append("# file sha256 bytes corner_or_mode [supply temperature]")
    for name, where in views:
        path = os.path.join(args.views, name)
        if name.endswith(".lib"):
            where += " " + liberty_corner(path)
        lines.append(f"{name} {sha256(path)} {os.path.getsize(path)} {where}")
    with open(os.path.join(args.views, "cfr_manifest.txt"), "w") as manifest:
        manifest.write("\n".join(lines) + "\n")
    print(f"manifest: {len(views)} views at commit {commit[:12]}, {state.split(':')[0]}")


if __name__ == "__main__":
    main()
