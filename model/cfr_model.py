from dataclasses import dataclass

import numpy as np

GRID_SIZE = 4096
SUBCARRIERS = 3276
BLOCKS = 273
FIRST_BIN = 2458
CLIP_LEVEL = 640
A_SQUARED = CLIP_LEVEL * CLIP_LEVEL


def rnd(value, shift):
    value = np.asarray(value, dtype=np.int64)
    return (value + (1 << (shift - 1)) - (value < 0)) >> shift


def sat(value, width, stats=None, point=None):
    value = np.asarray(value, dtype=np.int64)
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    if stats is not None:
        stats.saturated(point, int(np.count_nonzero((value < low) | (value > high))))
    return np.clip(value, low, high)


def round_real(value):
    value = np.asarray(value, dtype=np.float64)
    return (np.sign(value) * np.floor(np.abs(value) + 0.5)).astype(np.int64)


def bitrev(value, bits):
    value = np.asarray(value, dtype=np.int64)
    result = np.zeros_like(value)
    for bit in range(bits):
        result |= ((value >> bit) & 1) << (bits - 1 - bit)
    return result


# twiddle table

def octant_table():
    angle = 2 * np.pi * np.arange(513) / GRID_SIZE
    cosine = sat(round_real(2048 * np.cos(angle)), 12)
    sine = sat(round_real(2048 * np.sin(angle)), 12)
    return cosine, sine


OCTANT_COS, OCTANT_SIN = octant_table()


# C and S of the angle 2 pi k / 4096, unfolded from the first octant
def twiddle(k):
    k = np.asarray(k, dtype=np.int64) % GRID_SIZE
    quadrant = k >> 10
    offset = k & 1023
    upper = offset > 512
    mirror = np.where(upper, 1024 - offset, offset)
    cosine = np.where(upper, OCTANT_SIN[mirror], OCTANT_COS[mirror])
    sine = np.where(upper, OCTANT_COS[mirror], OCTANT_SIN[mirror])
    cosine, sine = (
        np.select([quadrant == 0, quadrant == 1, quadrant == 2], [cosine, -sine, -cosine], sine),
        np.select([quadrant == 0, quadrant == 1, quadrant == 2], [sine, cosine, -sine], -cosine),
    )
    return cosine, sine


def twiddle_direct(k):
    angle = 2 * np.pi * (np.asarray(k, dtype=np.int64) % GRID_SIZE) / GRID_SIZE
    return sat(round_real(2048 * np.cos(angle)), 12), sat(round_real(2048 * np.sin(angle)), 12)


# detection ifft

def stage_names():
    names = ["feed"]
    for pair in range(6):
        names += [f"bf2i {2 * pair + 1}", f"rotate j {2 * pair + 1}", f"bf2ii {2 * pair + 2}"]
        if pair < 5:
            names.append(f"twiddle {2 * pair + 2}")
    return names


STAGE_NAMES = stage_names()


# largest magnitude before every saturation point, clip counts and IFFT output power
class Stats:
    def __init__(self):
        self.largest = {}
        self.clipped = {}
        self.power = 0
        self.sample_count = 0
        self.largest_sample = 0

    def saturated(self, point, count):
        self.clipped[point] = self.clipped.get(point, 0) + count

    def observe(self, stage, *values):
        largest = max(int(np.max(np.abs(value))) for value in values)
        self.largest[stage] = max(self.largest.get(stage, 0), largest)

    def samples(self, re, im):
        self.power += int(np.sum(re * re + im * im))
        self.sample_count += len(re)
        self.largest_sample = max(self.largest_sample, int(np.max(np.abs(re))), int(np.max(np.abs(im))))

    def rms(self):
        return np.sqrt(self.power / max(self.sample_count, 1))

    def widest_stage(self):
        return max(value for stage, value in self.largest.items() if stage != "feed")


def butterfly_halving(re, im, size, pair, stats=None):
    re = re.reshape(-1, 2, size // 2)
    im = im.reshape(-1, 2, size // 2)
    new_re = rnd(np.stack([re[:, 0] + re[:, 1], re[:, 0] - re[:, 1]], axis=1), 1)
    new_im = rnd(np.stack([im[:, 0] + im[:, 1], im[:, 0] - im[:, 1]], axis=1), 1)
    if stats is not None:
        stats.observe(f"bf2i {2 * pair + 1}", new_re, new_im)
    return (sat(new_re, 12, stats, "ifft bf2i").reshape(GRID_SIZE),
            sat(new_im, 12, stats, "ifft bf2i").reshape(GRID_SIZE))


def rotate_j(re, im, size, pair, stats=None):
    re = re.reshape(-1, size).copy()
    im = im.reshape(-1, size).copy()
    last_re = re[:, 3 * size // 4:].copy()
    last_im = im[:, 3 * size // 4:]
    if stats is not None:
        stats.observe(f"rotate j {2 * pair + 1}", last_im)
    re[:, 3 * size // 4:] = sat(-last_im, 12, stats, "ifft rotate j")
    im[:, 3 * size // 4:] = last_re
    return re.reshape(GRID_SIZE), im.reshape(GRID_SIZE)


def butterfly_plain(re, im, size, pair, stats=None):
    re = re.reshape(-1, 2, size // 4)
    im = im.reshape(-1, 2, size // 4)
    new_re = np.stack([re[:, 0] + re[:, 1], re[:, 0] - re[:, 1]], axis=1)
    new_im = np.stack([im[:, 0] + im[:, 1], im[:, 0] - im[:, 1]], axis=1)
    if stats is not None:
        stats.observe(f"bf2ii {2 * pair + 2}", new_re, new_im)
    return (sat(new_re, 12, stats, "ifft bf2ii").reshape(GRID_SIZE),
            sat(new_im, 12, stats, "ifft bf2ii").reshape(GRID_SIZE))


# fault hook for tests: None, or a function (pair, re * C) that returns the value used in its place
rotator_fault = None


def rotate_twiddle(re, im, size, pair, stats=None):
    quarter = size // 4
    re = re.reshape(-1, 4, quarter)
    im = im.reshape(-1, 4, quarter)
    exponent = np.outer([0, 2, 1, 3], np.arange(quarter))  # r * bitrev2(q)
    cosine, sine = twiddle(exponent * (GRID_SIZE // size))
    re_cosine = re * cosine
    if rotator_fault is not None:
        re_cosine = rotator_fault(pair, re_cosine)
    new_re = rnd(re_cosine - im * sine, 11)
    new_im = rnd(re * sine + im * cosine, 11)
    if stats is not None:
        stats.observe(f"twiddle {2 * pair + 2}", new_re, new_im)
    return (sat(new_re, 12, stats, "ifft twiddle").reshape(GRID_SIZE),
            sat(new_im, 12, stats, "ifft twiddle").reshape(GRID_SIZE))


# output position q holds y[bitrev12(q)], a trace list collects (stage, re, im) after every stage
def ifft(x_re, x_im, stats=None, trace=None):
    re = np.array(x_re, dtype=np.int64).reshape(GRID_SIZE)
    im = np.array(x_im, dtype=np.int64).reshape(GRID_SIZE)
    steps = [butterfly_halving, rotate_j, butterfly_plain, rotate_twiddle]
    names = iter(STAGE_NAMES[1:])
    for pair in range(6):
        size = GRID_SIZE >> (2 * pair)
        for step in steps[:3] if pair == 5 else steps:
            re, im = step(re, im, size, pair, stats)
            if trace is not None:
                trace.append((next(names), re, im))
    return re, im


def output_times():
    return bitrev(np.arange(GRID_SIZE), 12)


def time_order(out_re, out_im):
    re = np.empty(GRID_SIZE, dtype=np.int64)
    im = np.empty(GRID_SIZE, dtype=np.int64)
    times = output_times()
    re[times] = out_re
    im[times] = out_im
    return re, im


# peak finder

# entries (m, t, re, im), largest first, earlier arrival ahead on ties
def find_peaks(out_re, out_im, threshold, count=2):
    out_re = np.asarray(out_re, dtype=np.int64)
    out_im = np.asarray(out_im, dtype=np.int64)
    magnitude = out_re * out_re + out_im * out_im
    candidates = np.nonzero(magnitude > threshold)[0]
    order = np.argsort(-magnitude[candidates], kind="stable")
    chosen = candidates[order[:count]]
    times = output_times()
    return [(int(magnitude[q]), int(times[q]), int(out_re[q]), int(out_im[q])) for q in chosen]


# excess unit

def excess_table():
    index = np.arange(256)
    level = 1 - CLIP_LEVEL / np.sqrt((index + 0.5) * 32768)
    return np.minimum(255, round_real(256 * np.maximum(0, level)))


EXCESS = excess_table()


# (c_re, c_im, t) per list entry, zero for empty entries
def coefficients(peaks, count=2, stats=None):
    result = []
    for magnitude, time, re, im in peaks:
        factor = EXCESS[min(magnitude >> 15, 255)]
        result.append((
            int(sat(rnd(re * factor, 8), 12, stats, "coefficient")),
            int(sat(rnd(im * factor, 8), 12, stats, "coefficient")),
            time,
        ))
    result += [(0, 0, 0)] * (count - len(result))
    return result


# tones and tone sum

def tone(coef_re, coef_im, time, bins, stats=None):
    phase = (np.asarray(bins, dtype=np.int64) * time) % GRID_SIZE
    cosine, sine = twiddle(phase)
    tone_re = sat(rnd(coef_re * cosine + coef_im * sine, 11), 12, stats, "tone")
    tone_im = sat(rnd(coef_im * cosine - coef_re * sine, 11), 12, stats, "tone")
    return tone_re, tone_im


def tone_sum(coefs, bins, weights, stats=None):
    total_re = np.zeros(len(bins), dtype=np.int64)
    total_im = np.zeros(len(bins), dtype=np.int64)
    for coef_re, coef_im, time in coefs:
        tone_re, tone_im = tone(coef_re, coef_im, time, bins, stats)
        total_re += tone_re
        total_im += tone_im
    delta_re = sat(rnd(total_re * weights, 10), 16, stats, "tone sum")
    delta_im = sat(rnd(total_im * weights, 10), 16, stats, "tone sum")
    return delta_re, delta_im


# symbol processing

@dataclass
class Config:
    threshold: int = 0x064000
    weight_unused: int = 255
    weight_qpsk: int = 64
    weight_16qam: int = 32
    iterations: int = 4

    def iteration_count(self):
        return min(max(self.iterations, 1), 4)

    def weights(self):
        return np.array([self.weight_unused, self.weight_qpsk, self.weight_16qam, 0], dtype=np.int64)

    def word(self):
        return (self.threshold << 28 | self.weight_unused << 20 | self.weight_qpsk << 12
                | self.weight_16qam << 4 | self.iterations)

    @classmethod
    def from_word(cls, word):
        return cls((word >> 28) & 0xFFFFFF, (word >> 20) & 0xFF, (word >> 12) & 0xFF,
                   (word >> 4) & 0xFF, word & 7)


def subcarrier_of_bin():
    return (np.arange(GRID_SIZE) - FIRST_BIN) % GRID_SIZE


def bin_of_subcarrier():
    return (np.arange(SUBCARRIERS) + FIRST_BIN) % GRID_SIZE


def cancel(grid_re, grid_im, coefs, weights, live, stats=None):
    bins = np.arange(GRID_SIZE)
    delta_re, delta_im = tone_sum(coefs, bins, weights, stats)
    new_re = sat(grid_re - delta_re, 16, stats, "cancel")
    new_im = sat(grid_im - delta_im, 16, stats, "cancel")
    return np.where(live, new_re, 0), np.where(live, new_im, 0)


def feed(grid_re, grid_im, stats=None):
    x_re = rnd(grid_re, 4)
    x_im = rnd(grid_im, 4)
    if stats is not None:
        stats.observe("feed", x_re, x_im)
    return sat(x_re, 12, stats, "feed"), sat(x_im, 12, stats, "feed")


# subcarriers (3276, 2) of I and Q, the 273 block classes, subcarriers received
def process_symbol(subcarriers, classes, received, config, P=2, stats=None):
    subcarriers = np.asarray(subcarriers, dtype=np.int64).reshape(SUBCARRIERS, 2)
    received = min(int(received), SUBCARRIERS)
    started = np.arange(BLOCKS) * 12 < received
    block_class = np.where(started, np.asarray(classes, dtype=np.int64), 0)

    # bin map
    subcarrier = subcarrier_of_bin()
    live = subcarrier < received
    bin_class = np.where(live, block_class[np.minimum(subcarrier, SUBCARRIERS - 1) // 12], 0)
    weights = config.weights()[bin_class]

    grid_re = np.zeros(GRID_SIZE, dtype=np.int64)
    grid_im = np.zeros(GRID_SIZE, dtype=np.int64)
    kept = np.arange(SUBCARRIERS) < received
    grid_re[bin_of_subcarrier()] = np.where(kept, subcarriers[:, 0], 0)
    grid_im[bin_of_subcarrier()] = np.where(kept, subcarriers[:, 1], 0)

    # iterations
    coefs = [(0, 0, 0)] * P
    peak_lists = []
    coef_lists = []
    for _ in range(config.iteration_count()):
        grid_re, grid_im = cancel(grid_re, grid_im, coefs, weights, live, stats)
        x_re, x_im = feed(grid_re, grid_im, stats)
        out_re, out_im = ifft(x_re, x_im, stats)
        if stats is not None:
            stats.samples(out_re, out_im)
        peaks = find_peaks(out_re, out_im, config.threshold, P)
        coefs = coefficients(peaks, P, stats)
        peak_lists.append(peaks)
        coef_lists.append(coefs)

    # output pass
    out_re, out_im = cancel(grid_re, grid_im, coefs, weights, live, stats)
    order = bin_of_subcarrier()
    output = np.stack([out_re[order], out_im[order]], axis=1)
    out_class = np.where(np.arange(SUBCARRIERS) < received,
                         block_class[np.arange(SUBCARRIERS) // 12], 0)
    return {
        "iq": output,
        "classes": out_class,
        "peaks": peak_lists,
        "coefficients": coef_lists,
    }


# stream framing

# beats (i, q, user, last) to symbols (subcarriers, classes, received)
def split_symbols(beats):
    symbols = []
    current = []
    dropping = False
    for beat in beats:
        if dropping:
            dropping = not beat[3]
            continue
        current.append(beat)
        if beat[3] or len(current) == SUBCARRIERS:
            dropping = not beat[3]
            symbols.append(frame_symbol(current))
            current = []
    return symbols


def frame_symbol(beats):
    received = len(beats)
    subcarriers = np.zeros((SUBCARRIERS, 2), dtype=np.int64)
    classes = np.zeros(BLOCKS, dtype=np.int64)
    for index, (re, im, user, _) in enumerate(beats):
        subcarriers[index] = (re, im)
        if index % 12 == 0:
            classes[index // 12] = user
    return subcarriers, classes, received


# case files

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def signed16(value):
    return value - ((value & 0x8000) << 1)


def read_case(directory, name):
    words = read_hex(f"{directory}/{name}.in.hex")
    beats = [(signed16(word & 0xFFFF), signed16((word >> 16) & 0xFFFF), (word >> 32) & 3, (word >> 34) & 1)
             for word in words]
    configs = [Config.from_word(word) for word in read_hex(f"{directory}/{name}.cfg.hex")]
    return split_symbols(beats), configs


# report

CASES = ["workload", "iterations", "thresholds", "classes", "saturate", "longshort", "commit", "ties"]


def papr(iq):
    grid = np.zeros(GRID_SIZE, dtype=complex)
    grid[bin_of_subcarrier()] = iq[:, 0] + 1j * iq[:, 1]
    power = np.abs(np.fft.ifft(grid)) ** 2
    if power.mean() == 0:
        return float("nan")
    return 10 * np.log10(power.max() / power.mean())


def loaded_16qam(symbols=8, seed=16):
    rng = np.random.default_rng(seed)
    levels = np.array([-3, -1, 1, 3]) * 1449
    return [(levels[rng.integers(0, 4, (SUBCARRIERS, 2))], np.full(BLOCKS, 2), SUBCARRIERS)
            for _ in range(symbols)]


def report(directory):
    sets = {name: read_case(directory, name) for name in CASES}
    sets["16qam"] = (loaded_16qam(), [Config()] * 8)
    stage_table = {}

    print("crest factor in dB (mean over symbols), IFFT output rms, largest output and intermediate value")
    print(f"{'case':12s} {'before':>7s} {'P=2':>7s} {'P=3':>7s} {'P=4':>7s}   rms  output   stage  headroom")
    for name, (symbols, configs) in sets.items():
        before = np.nanmean([papr(iq) for iq, _, _ in symbols])
        after = []
        for count in (2, 3, 4):
            stats = Stats()
            results = [process_symbol(iq, classes, received, config, count, stats)
                       for (iq, classes, received), config in zip(symbols, configs)]
            after.append(np.nanmean([papr(result["iq"]) for result in results]))
            if count == 2:
                stage_table[name] = stats
        stats = stage_table[name]
        headroom = 20 * np.log10(2047 / stats.widest_stage())
        print(f"{name:12s} {before:7.2f} {after[0]:7.2f} {after[1]:7.2f} {after[2]:7.2f} "
              f"{stats.rms():5.0f} {stats.largest_sample:7d} {stats.widest_stage():7d} {headroom:6.1f} dB")

    print()
    print("largest magnitude before saturation at each IFFT stage, P=2")
    print(f"{'stage':12s}" + "".join(f"{name:>11s}" for name in stage_table))
    for stage in STAGE_NAMES:
        print(f"{stage:12s}" + "".join(f"{stats.largest.get(stage, 0):11d}" for stats in stage_table.values()))

    print()
    print("saturated values, P=2")
    points = ["feed", "ifft bf2i", "ifft rotate j", "ifft bf2ii", "ifft twiddle", "coefficient", "tone",
              "tone sum", "cancel"]
    print(f"{'point':14s}" + "".join(f"{name:>11s}" for name in stage_table))
    for point in points:
        print(f"{point:14s}" + "".join(f"{stats.clipped.get(point, 0):11d}" for stats in stage_table.values()))


if __name__ == "__main__":
    import argparse
    import pathlib

    parser = argparse.ArgumentParser()
    parser.add_argument("--report", action="store_true")
    parser.add_argument("--cases", default=str(pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"))
    arguments = parser.parse_args()
    if arguments.report:
        report(arguments.cases)
    else:
        parser.print_help()
