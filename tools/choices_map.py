#!/usr/bin/env python3
"""tools/choices_map.py RELEASE PATCHED OUT

Second try at the activation change's reference synthesis (runs/equiv-choices.rst): the
operators of the patched run whose identity (the first two words of a line of gatesyn's
report_choices) is new, but which stand where the release run has an operator of the same
shape, take the release line's times, prices and forms under the new identity. Lines are
aligned by shape (every field but the identity, the times and the prices); the cover line
stays as the patched run wrote it. OUT is then given
to tools/synth_like.tcl in place of the release choices.
"""
import difflib
import sys


def read(path):
    with open(path) as source:
        return [line.rstrip("\n") for line in source if line.strip()]


def identity(line):
    return " ".join(line.split()[:2])


def shape(line):
    parts = line.split(" / ")
    if line.startswith("cover "):
        return line
    if len(parts) < 5 or len(parts[0].split()) != 3:
        sys.exit(f"choices_map: unparsed line: {line[:80]}")
    return " / ".join([parts[0].split()[2]] + parts[2:3] + parts[4:])


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    release, patched = read(sys.argv[1]), read(sys.argv[2])
    matcher = difflib.SequenceMatcher(None, [shape(l) for l in release], [shape(l) for l in patched], autojunk=False)
    mapped = list(patched)
    count = 0
    for tag, i1, i2, j1, j2 in matcher.get_opcodes():
        if tag != "equal":
            continue
        for old, new in zip(range(i1, i2), range(j1, j2)):
            if identity(release[old]) != identity(patched[new]):
                mapped[new] = identity(patched[new]) + release[old][len(identity(release[old])):]
                count += 1
    with open(sys.argv[3], "w") as out:
        out.write("\n".join(mapped) + "\n")
    operators = sum(1 for line in patched if not line.startswith("cover "))
    print(f"choices_map: {count} of {operators} operators take the release line of the same place and shape")


if __name__ == "__main__":
    main()
