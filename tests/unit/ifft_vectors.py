#!/usr/bin/env python3
"""Input frames and expected output of the detection IFFT for tests/unit/ifft_tb.sv."""

import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT))

from model.cfr_model import GRID_SIZE, Stats, bitrev, ifft, twiddle  # noqa: E402

SATURATION_POINTS = ["ifft bf2i", "ifft rotate j", "ifft bf2ii", "ifft twiddle"]


def uniform(rng):
    return rng.integers(-2048, 2048, (2, GRID_SIZE))


def nominal(rng):
    """Carrier bins at the nominal feed level, guard bins zero."""
    values = np.clip(np.round(rng.normal(0, 286, (2, GRID_SIZE))), -2048, 2047).astype(np.int64)
    values[:, 1638:2458] = 0
    return values


def extremes(rng):
    return rng.choice([-2048, 2047], (2, GRID_SIZE))


def impulse(bin_index, re, im):
    values = np.zeros((2, GRID_SIZE), dtype=np.int64)
    values[:, bin_index] = (re, im)
    return values


def constant(re, im):
    values = np.empty((2, GRID_SIZE), dtype=np.int64)
    values[0] = re
    values[1] = im
    return values


def turn_limit(rng):
    """Drives the first BF2I to -2048 in the quarter that is turned by +j."""
    values = uniform(rng)
    values[1, 1024:2048] = -2048
    values[1, 3072:4096] = 2047
    return values


def frames(seed):
    rng = np.random.default_rng(seed)
    return [
        ("uniform", uniform(rng)),
        ("nominal", nominal(rng)),
        ("impulse at bin 0", impulse(0, -2048, 2047)),
        ("impulse at bin 1234", impulse(1234, 2047, -2048)),
        ("all -2048", constant(-2048, -2048)),
        ("all 2047", constant(2047, 2047)),
        ("full-scale signs", extremes(rng)),
        ("turn limit", turn_limit(rng)),
        ("uniform", uniform(rng)),
        ("nominal", nominal(rng)),
    ]


def word(re, im):
    return f"{(int(im) & 0xFFF) << 12 | (int(re) & 0xFFF):06x}"


def float_check(values, out_re, out_im):
    """The fixed-point result must stay near the exact transform for a nominal frame."""
    exact = np.fft.ifft(values[0] + 1j * values[1]) * GRID_SIZE / 64
    exact = exact[bitrev(np.arange(GRID_SIZE), 12)]
    error = np.sqrt(np.mean(np.abs(exact - (out_re + 1j * out_im)) ** 2))
    if error > 4:
        raise SystemExit(f"model differs from the exact IFFT by {error:.1f} rms")
    return error


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", type=pathlib.Path, default=ROOT / "build" / "unit" / "ifft")
    args = parser.parse_args()
    args.output.mkdir(parents=True, exist_ok=True)

    inputs = []
    expected = []
    clipped = dict.fromkeys(SATURATION_POINTS, 0)
    for index, (name, values) in enumerate(frames(args.seed)):
        stats = Stats()
        out_re, out_im = ifft(values[0], values[1], stats)
        inputs += [word(re, im) for re, im in zip(values[0], values[1])]
        expected += [word(re, im) for re, im in zip(out_re, out_im)]
        counts = {point: stats.clipped.get(point, 0) for point in SATURATION_POINTS}
        for point, count in counts.items():
            clipped[point] += count
        note = ""
        if name == "nominal":
            note = f", {float_check(values, out_re, out_im):.1f} rms from exact"
        saturated = ", ".join(f"{point} {count}" for point, count in counts.items())
        print(f"frame {index}: {name}, saturated {saturated}{note}")

    missed = [point for point, count in clipped.items() if count == 0]
    if missed:
        raise SystemExit(f"no frame saturates at {', '.join(missed)}")

    cosine, sine = twiddle(np.arange(GRID_SIZE))
    table = [word(s, c) for c, s in zip(cosine, sine)]

    (args.output / "frames.hex").write_text(f"{len(inputs) // GRID_SIZE:x}\n")
    (args.output / "input.hex").write_text("\n".join(inputs) + "\n")
    (args.output / "expected.hex").write_text("\n".join(expected) + "\n")
    (args.output / "twiddle.hex").write_text("\n".join(table) + "\n")


if __name__ == "__main__":
    main()
