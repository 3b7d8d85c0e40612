#!/usr/bin/env python3
"""Write the vectors of the cancellation-loop unit benches into build/unit/loop."""

import argparse
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model.cfr_model import (  # noqa: E402
    FIRST_BIN, GRID_SIZE, coefficients, find_peaks, ifft, output_times, rnd, sat, tone, tone_sum,
)


# packing

def pack(fields):
    """Concatenate (value, width) pairs, the first pair in the high bits."""
    word = 0
    for value, width in fields:
        word = (word << width) | (int(value) & ((1 << width) - 1))
    return word


def pack_vector(values, width):
    """Entry 0 in the low bits."""
    return pack((value, width) for value in reversed(list(values)))


def write_hex(path, words, width):
    digits = (width + 3) // 4
    path.write_text("".join(f"{word:0{digits}x}\n" for word in words))


def write_bench(folder, name, stimulus, stimulus_width, expected, expected_width):
    write_hex(folder / f"{name}_stim.hex", stimulus, stimulus_width)
    write_hex(folder / f"{name}_expect.hex", expected, expected_width)
    write_hex(folder / f"{name}_count.hex", [len(stimulus), len(expected)], 32)


# peak finder

def random_samples(rng, size, kind):
    if kind == "ties":
        choices = np.array([(3, 4), (4, 3), (-3, 4), (0, -5), (5, 0), (-4, -3),
                            (6, 8), (-8, 6), (10, 0), (0, 10), (1, 2), (2, -1)])
        pick = choices[rng.integers(0, len(choices), size)]
        scale = rng.choice([1, 16, 200], size)[:, None]
        return pick[:, 0] * scale[:, 0], pick[:, 1] * scale[:, 0]
    if kind == "extreme":
        values = np.array([-2048, 2047, -2047, 0, 1, -1])
        return values[rng.integers(0, len(values), size)], values[rng.integers(0, len(values), size)]
    if kind == "small":
        return rng.integers(-64, 64, size), rng.integers(-64, 64, size)
    return rng.integers(-2048, 2048, size), rng.integers(-2048, 2048, size)


def peak_frames(rng, count, ifft_frames):
    frames = []
    for kind, threshold in [("ties", 20), ("ties", 24), ("ties", 25), ("ties", 1000),
                            ("small", 2000), ("small", 8000), ("small", (1 << 24) - 1)]:
        for _ in range(4):
            size = int(rng.integers(1, 300))
            frames.append((*random_samples(rng, size, kind), threshold))
    for _ in range(8):
        frames.append((*random_samples(rng, int(rng.integers(1, 200)), "extreme"),
                       int(rng.choice([0, 1, 2 * 2048 * 2048 - 1, 2 * 2048 * 2048, (1 << 24) - 1]))))
    for _ in range(4):
        frames.append((np.zeros(0, dtype=np.int64), np.zeros(0, dtype=np.int64), 0))
    for _ in range(count):
        frames.append(sparse_frame(rng))
    for _ in range(count):
        size = int(rng.integers(1, 1500))
        threshold = int(rng.choice([rng.integers(204800, 409601), rng.integers(0, 1 << 24)]))
        frames.append((*random_samples(rng, size, "full"), threshold))
    for _ in range(ifft_frames):
        frames.append((*ifft_frame(rng), int(rng.integers(204800, 409601))))
    rng.shuffle(frames)
    return frames


def sparse_frame(rng):
    """Samples at or below the threshold with a few candidates among them."""
    threshold = int(rng.integers(204800, 409601))
    size = int(rng.integers(1, 400))
    re, im = random_samples(rng, size, "full")
    magnitude = re * re + im * im
    keep = magnitude <= threshold
    re, im = re[keep], im[keep]
    for _ in range(int(rng.integers(0, 6))):
        position = int(rng.integers(0, len(re) + 1))
        if rng.random() < 0.7:
            sample = (int(np.sqrt(threshold)) + int(rng.integers(1, 300)), int(rng.integers(-20, 20)))
        else:
            sample = (0, int(np.sqrt(threshold)))
        re = np.insert(re, position, sample[0])
        im = np.insert(im, position, sample[1])
    if rng.random() < 0.5:
        # a sample exactly at the threshold is no candidate
        root = int(np.sqrt(threshold))
        threshold = root * root
        re = np.insert(re, 0, -root)
        im = np.insert(im, 0, 0)
    return re, im, threshold


def ifft_frame(rng):
    """Detection IFFT output of a random grid at or somewhat above the nominal level."""
    level = rng.uniform(1, 2.5)
    grid = sat(np.round(rng.normal(0, 4582 * level, (2, GRID_SIZE))), 16)
    grid[:, 1638:2458] = 0
    feed = sat(rnd(grid, 4), 12)
    return ifft(feed[0], feed[1])


def peak_vectors(rng, P, frame_count, ifft_frames):
    times = output_times()
    stimulus = []
    expected = []
    threshold = 0
    for re, im, frame_threshold in peak_frames(rng, frame_count, ifft_frames):
        # the threshold holds until the last sample has been compared, then changes within the gap
        gap = int(rng.choice([0, 0, 1, 3]))
        if frame_threshold != threshold:
            gap = max(gap, 8)
        for step in range(gap):
            if step == gap // 2:
                threshold = frame_threshold
            stimulus.append(pack([(0, 4), (0, 4), (0, 4), (threshold, 24), (0, 12), (0, 12), (0, 12)]))
        threshold = frame_threshold
        # clear alone a cycle ahead, or with the first sample; a frame without samples is checked at its clear
        lead = bool(rng.integers(0, 2)) or len(re) == 0
        if lead:
            stimulus.append(pack([(int(len(re) == 0), 4), (1, 4), (0, 4), (threshold, 24), (0, 12), (0, 12), (0, 12)]))
        density = rng.choice([1.0, 0.7])
        position = 0
        while position < len(re):
            valid = rng.random() < density
            clear = position == 0 and not lead and valid
            last = valid and position == len(re) - 1
            word = [(int(last), 4), (int(clear), 4), (int(valid), 4), (threshold, 24)]
            if valid:
                word += [(re[position], 12), (im[position], 12), (times[position], 12)]
                position += 1
            else:
                word += [(rng.integers(0, 4096), 12), (rng.integers(0, 4096), 12), (0, 12)]
            stimulus.append(pack(word))
        peaks = find_peaks(re, im, threshold, P)
        entries = peaks + [(0, 0, 0, 0)] * (P - len(peaks))
        expected.append(pack([
            (pack_vector([1] * len(peaks) + [0] * (P - len(peaks)), 1), P),
            (pack_vector([entry[0] for entry in entries], 24), 24 * P),
            (pack_vector([entry[1] for entry in entries], 12), 12 * P),
            (pack_vector([entry[2] for entry in entries], 12), 12 * P),
            (pack_vector([entry[3] for entry in entries], 12), 12 * P),
        ]))
    return stimulus, expected


# excess unit

def consistent_peak(rng, index):
    """A sample whose magnitude falls in the table entry index (256 for the top)."""
    while True:
        target = int(rng.integers(index << 15, (index + 1) << 15)) if index < 256 else 2 * 2048 * 2048
        re = int(rng.integers(-2048, 2048)) if index < 256 else -2048
        rest = target - re * re
        if rest < 0:
            continue
        im = int(round(np.sqrt(rest))) * int(rng.choice([-1, 1]))
        im = min(max(im, -2048), 2047)
        magnitude = re * re + im * im
        if magnitude >> 15 == index:
            return magnitude, re, im


def excess_vectors(rng, P, case_count):
    lists = []
    indexes = list(range(257))
    rng.shuffle(indexes)
    while indexes:
        entries = []
        for _ in range(min(P, len(indexes))):
            magnitude, re, im = consistent_peak(rng, indexes.pop())
            entries.append((magnitude, int(rng.integers(0, 4096)), re, im))
        lists.append(entries)
    for _ in range(case_count):
        size = int(rng.integers(0, P + 1))
        entries = []
        for _ in range(size):
            re, im = (int(v) for v in rng.choice([-2048, -2047, -1, 0, 1, 2047], 2)) \
                if rng.random() < 0.2 else (int(v) for v in rng.integers(-2048, 2048, 2))
            magnitude = re * re + im * im if rng.random() < 0.8 else int(rng.integers(0, 1 << 24))
            entries.append((magnitude, int(rng.integers(0, 4096)), re, im))
        lists.append(entries)

    width = 4 + P + 60 * P
    stimulus = []
    expected = []

    def list_word(start, valid, entries):
        return pack([
            (start, 4),
            (pack_vector(valid, 1), P),
            (pack_vector([entry[0] for entry in entries], 24), 24 * P),
            (pack_vector([entry[1] for entry in entries], 12), 12 * P),
            (pack_vector([entry[2] for entry in entries], 12), 12 * P),
            (pack_vector([entry[3] for entry in entries], 12), 12 * P),
        ])

    def junk():
        return [tuple(int(v) for v in rng.integers(0, [1 << 24, 4096, 4096, 4096])) for _ in range(P)]

    for entries in lists:
        # empty entries carry stale data, which must not leak into a coefficient
        valid = [1] * len(entries) + [0] * (P - len(entries))
        padded = entries + junk()[len(entries):]
        hold = 16
        stimulus.append(list_word(1, valid, padded))
        stimulus += [list_word(0, valid, padded)] * (hold - 1)
        for _ in range(int(rng.integers(0, 4))):
            stimulus.append(list_word(0, list(rng.integers(0, 2, P)), junk()))
        coefs = coefficients(entries, P)
        expected.append(pack([
            (pack_vector([coef[0] for coef in coefs], 12), 12 * P),
            (pack_vector([coef[1] for coef in coefs], 12), 12 * P),
            (pack_vector([coef[2] for coef in coefs], 12), 12 * P),
        ]))
    return stimulus, width, expected


# tone generator

SATURATING = [(2047, 2047), (-2048, -2048), (2047, -2048), (-2048, 2047), (-2048, 0), (0, 2047)]
TIMES = [1, 4095, 0, 2, 1024, 2048, 2049, 3, 410, 1638]


def tone_vectors(rng, pass_count):
    stimulus = []
    expected = []

    def cycle(scan_en=0, enable=1, clear=0, load=0, valid=0, first=0, order=0, coef=(0, 0, 0)):
        stimulus.append(pack([(scan_en, 4), (enable, 4), (clear, 4), (load, 4), (valid, 4),
                              (first, 4), (order, 4), (coef[0], 12), (coef[1], 12), (coef[2], 12)]))

    coef = (0, 0, 0)
    for _ in range(8):
        cycle(enable=0)
    for number in range(pass_count):
        # new coefficient, by load or clear, with the gate open or closed
        action = rng.choice(["load", "load", "load", "clear", "keep"]) if number > 2 else "load"
        enable = int(rng.integers(0, 2))
        if action == "load":
            if number <= 2 or rng.random() < 0.3:
                pair = SATURATING[number % len(SATURATING)]
            else:
                pair = tuple(int(v) for v in rng.integers(-2048, 2048, 2))
            time = TIMES[number] if number < len(TIMES) else int(rng.integers(0, 4096))
            coef = (pair[0], pair[1], time)
            cycle(enable=enable, load=1, coef=coef)
        elif action == "clear":
            coef = (0, 0, 0)
            cycle(enable=enable, clear=1, coef=tuple(int(v) for v in rng.integers(0, 4096, 3)))
        for _ in range(int(rng.integers(0, 4))):
            cycle(enable=1)

        order = number % 2 if number < 2 else int(rng.integers(0, 2))
        full = GRID_SIZE if order == 0 else 3276
        length = full if number < 2 else int(rng.choice([full, int(rng.integers(1, 600))]))
        bins = (np.arange(length) + (FIRST_BIN if order else 0)) % GRID_SIZE
        tone_re, tone_im = tone(coef[0], coef[1], coef[2], bins)
        expected += [pack([(re, 12), (im, 12)]) for re, im in zip(tone_re, tone_im)]
        density = rng.choice([1.0, 0.8])
        sent = 0
        while sent < length:
            valid = int(rng.random() < density)
            cycle(valid=valid, first=int(valid and sent == 0), order=order if valid else int(rng.integers(0, 2)))
            sent += valid

        # drain with the gate open, then idle with it closed
        for _ in range(32):
            cycle(enable=1)
        for _ in range(int(rng.integers(0, 16))):
            cycle(scan_en=int(rng.integers(0, 2)), enable=0)
    return stimulus, expected


# tone sum

def sum_vectors(rng, P, chunk_count):
    stimulus = []
    expected = []
    for chunk in range(chunk_count):
        length = 64
        coefs = []
        # every generator at the same full-scale coefficient drives the sum to its limits
        pair = SATURATING[chunk % 2]
        time = int(rng.integers(1, 4096))
        for _ in range(P):
            if chunk % 4 < 2:
                coefs.append((pair[0], pair[1], time))
            else:
                coefs.append((*(int(v) for v in rng.integers(-2048, 2048, 2)), int(rng.integers(0, 4096))))
        bins = rng.integers(0, GRID_SIZE, length)
        weights = rng.choice([0, 1, 128, 255, *rng.integers(0, 256, 4)], length)
        tones = [tone(coef_re, coef_im, time, bins) for coef_re, coef_im, time in coefs]
        delta_re, delta_im = tone_sum(coefs, bins, weights)
        for n in range(length):
            stimulus.append(pack([
                (weights[n], 8),
                (pack_vector([part[0][n] for part in tones], 12), 12 * P),
                (pack_vector([part[1][n] for part in tones], 12), 12 * P),
            ]))
            expected.append(pack([(delta_re[n], 16), (delta_im[n], 16)]))
    return stimulus, 8 + 24 * P, expected


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", type=Path, default=ROOT / "build" / "unit" / "loop")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--quick", action="store_true", help="fewer cases")
    args = parser.parse_args()
    scale = 1 if args.quick else 4
    rng = np.random.default_rng(args.seed)

    folder = args.output / "tone"
    folder.mkdir(parents=True, exist_ok=True)
    stimulus, expected = tone_vectors(rng, 6 * scale)
    write_bench(folder, "tone", stimulus, 64, expected, 24)

    for P in (2, 3, 4):
        folder = args.output / f"p{P}"
        folder.mkdir(parents=True, exist_ok=True)
        stimulus, expected = peak_vectors(rng, P, 10 * scale, scale // 2 + 1)
        write_bench(folder, "peak", stimulus, 72, expected, 61 * P)
        stimulus, width, expected = excess_vectors(rng, P, 100 * scale)
        write_bench(folder, "excess", stimulus, width, expected, 36 * P)
        stimulus, width, expected = sum_vectors(rng, P, 30 * scale)
        write_bench(folder, "sum", stimulus, width, expected, 32)


if __name__ == "__main__":
    main()
