import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))

import model.cfr_model as cfr_model  # noqa: E402
from model.cfr_model import (  # noqa: E402
    EXCESS, SUBCARRIERS, Config, Stats, bitrev, find_peaks, frame_symbol, ifft, process_symbol,
    rnd, rotate_j, sat, split_symbols, time_order, twiddle, twiddle_direct)

# Rounding at twelve stages and the 2047/2048 gain of the table's C at angle zero keep the model
# within these distances of the exact transform when nothing saturates.
IFFT_MAX_ERROR = 12
IFFT_RMS_ERROR = 2.5


def test_rnd_ties():
    values = np.array([1, -1, 3, -3, 2, -2, 1, -1, 5, -5])
    shifts = np.array([1, 1, 1, 1, 2, 2, 2, 2, 1, 1])
    expected = [1, -1, 2, -2, 1, -1, 0, 0, 3, -3]
    assert [int(rnd(value, shift)) for value, shift in zip(values, shifts)] == expected
    assert int(rnd(32767, 4)) == 2048
    assert int(rnd(-32768, 4)) == -2048
    assert int(rnd(-4095, 1)) == -2048


def test_sat_edges():
    assert sat([2047, 2048, -2048, -2049, 4095, -4096], 12).tolist() == [2047, 2047, -2048, -2048, 2047, -2048]
    assert sat([32767, 32768, -32768, -32769], 16).tolist() == [32767, 32767, -32768, -32768]


def test_rotate_j_of_most_negative():
    re = np.zeros(4096, dtype=np.int64)
    im = np.full(4096, -2048, dtype=np.int64)
    stats = Stats()
    new_re, new_im = rotate_j(re, im, 4096, 0, stats)
    assert np.all(new_re[3072:] == 2047) and np.all(new_im[3072:] == 0)
    assert np.all(new_re[:3072] == 0) and np.all(new_im[:3072] == -2048)
    assert stats.clipped["ifft rotate j"] == 1024


def test_folded_table():
    angles = np.arange(4096)
    cosine, sine = twiddle(angles)
    direct_cosine, direct_sine = twiddle_direct(angles)

    # first octant is stored as rounded
    assert np.array_equal(cosine[:513], direct_cosine[:513])
    assert np.array_equal(sine[:513], direct_sine[:513])

    # unfolding negates the clamped 2047, so it reads -2047 where direct rounding gives -2048
    for folded, direct in ((cosine, direct_cosine), (sine, direct_sine)):
        differ = folded != direct
        assert np.all(direct[differ] == -2048) and np.all(folded[differ] == -2047)
        assert np.all(folded[direct == -2048] == -2047)
    assert np.count_nonzero(cosine != direct_cosine) == 29
    assert np.count_nonzero(sine != direct_sine) == 29

    # symmetry of the unfolded table
    assert np.array_equal(cosine, cosine[(-angles) % 4096])
    assert np.array_equal(sine, -sine[(-angles) % 4096])
    assert np.array_equal(cosine, sine[(angles + 1024) % 4096])


def test_ifft_against_numpy():
    rng = np.random.default_rng(7)
    for _ in range(20):
        x = rng.integers(-310, 311, (2, 4096))
        stats = Stats()
        out_re, out_im = ifft(x[0], x[1], stats)
        assert not any(stats.clipped.values())
        y_re, y_im = time_order(out_re, out_im)
        exact = np.fft.ifft(x[0] + 1j * x[1]) * 64
        error = np.concatenate([y_re - exact.real, y_im - exact.imag])
        assert np.max(np.abs(error)) <= IFFT_MAX_ERROR, np.max(np.abs(error))
        assert np.sqrt(np.mean(error ** 2)) <= IFFT_RMS_ERROR


def test_ifft_output_order():
    # a single bin gives a known phase ramp, so position q must hold y[bitrev12(q)]
    x_re = np.zeros(4096, dtype=np.int64)
    x_im = np.zeros(4096, dtype=np.int64)
    x_re[5] = 2047
    out_re, out_im = ifft(x_re, x_im)
    times = bitrev(np.arange(4096), 12)
    exact = 2047 / 64 * np.exp(2j * np.pi * 5 * times / 4096)
    assert np.max(np.abs(out_re - exact.real)) < 2 and np.max(np.abs(out_im - exact.imag)) < 2


def test_rotator_fault_hook():
    rng = np.random.default_rng(11)
    x = rng.integers(-600, 601, (2, 4096))
    assert cfr_model.rotator_fault is None
    plain = ifft(x[0], x[1])
    try:
        cfr_model.rotator_fault = lambda pair, value: value
        same = ifft(x[0], x[1])
        cfr_model.rotator_fault = lambda pair, value: value ^ 2 if pair == 4 else value
        faulty = ifft(x[0], x[1])
    finally:
        cfr_model.rotator_fault = None
    assert all(np.array_equal(a, b) for a, b in zip(plain, same))
    difference = np.concatenate([faulty[0] - plain[0], faulty[1] - plain[1]])
    assert 0 < np.count_nonzero(difference) and np.max(np.abs(difference)) == 1


def test_peak_finder_ties():
    out_re = np.zeros(4096, dtype=np.int64)
    out_im = np.zeros(4096, dtype=np.int64)
    out_re[[3, 5, 7, 9]] = [300, 400, 0, 400]
    out_im[[3, 5, 7, 9]] = [0, 0, 400, 0]
    out_re[11] = 100
    peaks = find_peaks(out_re, out_im, 100 * 100, 2)
    times = bitrev(np.array([5, 7]), 12).tolist()
    assert [(m, t) for m, t, _, _ in peaks] == [(160000, times[0]), (160000, times[1])]

    # a later and larger sample goes ahead of the ties, and m equal to the threshold is not listed
    out_re[4000] = 500
    peaks = find_peaks(out_re, out_im, 100 * 100, 3)
    assert [m for m, _, _, _ in peaks] == [250000, 160000, 160000]
    assert peaks[1][1] == times[0]
    assert find_peaks(out_re, out_im, 250000, 2) == []


def test_excess_table():
    assert EXCESS[:13].tolist() == [0] * 13 and EXCESS[13] > 0
    assert EXCESS[255] == 199 and np.all(np.diff(EXCESS) >= 0)


def test_framing():
    beats = [(index, -index, index % 4, 0) for index in range(3300)]
    beats[-1] = beats[-1][:3] + (1,)
    short = [(1, 1, 2, 0)] * 2999 + [(1, 1, 2, 1)]
    frames = split_symbols(beats + short)
    assert [received for _, _, received in frames] == [3276, 3000]
    assert frames[0][1][5] == (60 % 4)
    assert not np.any(frames[1][0][3000:]) and not np.any(frames[1][1][250:])
    assert np.all(frames[1][1][:250] == 2)


def test_symbol_rules():
    rng = np.random.default_rng(9)
    data = rng.integers(-9000, 9000, (SUBCARRIERS, 2))
    classes = rng.integers(0, 4, 273)

    # no weight leaves the grid as it came in
    result = process_symbol(data, classes, SUBCARRIERS, Config(0x019000, 0, 0, 0, 4))
    assert np.array_equal(result["iq"], data)
    assert np.array_equal(result["classes"], classes[np.arange(SUBCARRIERS) // 12])

    # a short symbol reads zero beyond the last subcarrier received
    loud = data * 3
    subcarriers, block_classes, received = frame_symbol([(int(i), int(q), 1, 0) for i, q in loud[:1000]])
    result = process_symbol(subcarriers, block_classes, received, Config(0x019000, 255, 255, 255, 2))
    assert not np.any(result["iq"][1000:]) and not np.any(result["classes"][1000:])
    assert np.any(result["iq"][:1000] != loud[:1000])
    assert [len(peaks) for peaks in result["peaks"]] == [2, 2]


if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        test()
        print(f"pass {test.__name__}")
    print(f"{len(tests)} tests passed")
