import numpy as np

GRID_SIZE = 4096
SUBCARRIERS = 3276
BLOCKS = 273
FIRST_BIN = 2458
CLIP_LEVEL = 640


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


def twiddle(k):
    """C and S of the angle 2*pi*k/4096 from the first octant by symmetry."""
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

STAGE_NAMES = []
for _pair in range(6):
    STAGE_NAMES += [f"bf2i {2 * _pair + 1}", f"rotate j {2 * _pair + 1}", f"bf2ii {2 * _pair + 2}"]
    if _pair < 5:
        STAGE_NAMES.append(f"twiddle {2 * _pair + 2}")
del _pair


class Stats:
    """Largest magnitude seen before each saturation and the saturation counts."""

    def __init__(self):
        self.largest = {}
        self.clipped = {}

    def saturated(self, point, count):
        self.clipped[point] = self.clipped.get(point, 0) + count

    def observe(self, stage, *values):
        largest = max(int(np.max(np.abs(value))) for value in values)
        self.largest[stage] = max(self.largest.get(stage, 0), largest)


def ifft(x_re, x_im, stats=None):
    """Detection IFFT in output (bit-reversed) order: position q holds y[bitrev12(q)]."""
    re = np.array(x_re, dtype=np.int64).reshape(GRID_SIZE)
    im = np.array(x_im, dtype=np.int64).reshape(GRID_SIZE)

    for pair in range(6):
        size = GRID_SIZE >> (2 * pair)
        half = size // 2
        quarter = size // 4
        re = re.reshape(-1, size)
        im = im.reshape(-1, size)

        # bf2i, halving
        sum_re = rnd(re[:, :half] + re[:, half:], 1)
        sum_im = rnd(im[:, :half] + im[:, half:], 1)
        diff_re = rnd(re[:, :half] - re[:, half:], 1)
        diff_im = rnd(im[:, :half] - im[:, half:], 1)
        if stats is not None:
            stats.observe(f"bf2i {2 * pair + 1}", sum_re, sum_im, diff_re, diff_im)
        re = sat(np.concatenate([sum_re, diff_re], axis=1), 12, stats, "ifft bf2i")
        im = sat(np.concatenate([sum_im, diff_im], axis=1), 12, stats, "ifft bf2i")

        # trivial rotation by +j
        last_re = re[:, 3 * quarter:].copy()
        last_im = im[:, 3 * quarter:]
        if stats is not None:
            stats.observe(f"rotate j {2 * pair + 1}", last_im)
        re[:, 3 * quarter:] = sat(-last_im, 12, stats, "ifft rotate j")
        im[:, 3 * quarter:] = last_re

        # bf2ii in each half
        re = re.reshape(-1, 2, 2, quarter)
        im = im.reshape(-1, 2, 2, quarter)
        sum_re = re[:, :, 0] + re[:, :, 1]
        sum_im = im[:, :, 0] + im[:, :, 1]
        diff_re = re[:, :, 0] - re[:, :, 1]
        diff_im = im[:, :, 0] - im[:, :, 1]
        if stats is not None:
            stats.observe(f"bf2ii {2 * pair + 2}", sum_re, sum_im, diff_re, diff_im)
        re = sat(np.stack([sum_re, diff_re], axis=2), 12, stats, "ifft bf2ii")
        im = sat(np.stack([sum_im, diff_im], axis=2), 12, stats, "ifft bf2ii")

        # twiddle rotation
        if pair < 5:
            re = re.reshape(-1, 4, quarter)
            im = im.reshape(-1, 4, quarter)
            exponent = np.outer([0, 2, 1, 3], np.arange(quarter))
            cosine, sine = twiddle(exponent << (2 * pair))
            new_re = rnd(re * cosine - im * sine, 11)
            new_im = rnd(re * sine + im * cosine, 11)
            if stats is not None:
                stats.observe(f"twiddle {2 * pair + 2}", new_re, new_im)
            re = sat(new_re, 12, stats, "ifft twiddle")
            im = sat(new_im, 12, stats, "ifft twiddle")

        re = re.reshape(GRID_SIZE)
        im = im.reshape(GRID_SIZE)

    return re, im


def output_times():
    return bitrev(np.arange(GRID_SIZE), 12)


def time_order(out_re, out_im):
    """Reorder IFFT output into time order, y[t]."""
    re = np.empty(GRID_SIZE, dtype=np.int64)
    im = np.empty(GRID_SIZE, dtype=np.int64)
    times = output_times()
    re[times] = out_re
    im[times] = out_im
    return re, im
