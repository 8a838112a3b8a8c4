# Model self-check

import cmath
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import puccoon_model as model

UNITY = [(0xFFFF, 0x1000), (0x8000, 0x2000), (0x4000, 0x4000), (0x1000, 0xFFFF)]


def float_dft(t):
    n_points = len(t)
    return [sum(complex(*t[n]) * cmath.exp(-2j * cmath.pi * n * k / n_points) for n in range(n_points)) / 8
            for k in range(n_points)]


def largest_error(bins, reference):
    return max(max(abs(b[0] - r.real), abs(b[1] - r.imag)) for b, r in zip(bins, reference))


def random_vector(rng, size, limit):
    return [(rng.randint(-limit, limit), rng.randint(-limit, limit)) for _ in range(size)]


# Check the arithmetic

def test_twiddles_match_table():
    table = [(131072, 0), (92682, -92682), (0, -131072), (-92682, -92682)]
    assert model.Arithmetic(8).twiddles[:4] == table, model.Arithmetic(8).twiddles[:4]


def test_fft_impulse():
    arithmetic = model.Arithmetic(8)
    for amplitude in (8000, -131068, 131068):
        t = [(amplitude, -amplitude // 2)] + [(0, 0)] * 7
        bins = arithmetic.transform(t)
        error = largest_error(bins, float_dft(t))
        assert error <= 2, (amplitude, bins, error)


def test_fft_constant():
    arithmetic = model.Arithmetic(8)
    for value in ((1000, 0), (-65536, 40000), (131068, -131068)):
        bins = arithmetic.transform([value] * 8)
        assert abs(bins[0][0] - value[0]) <= 1 and abs(bins[0][1] - value[1]) <= 1, bins
        assert all(abs(b[0]) <= 1 and abs(b[1]) <= 1 for b in bins[1:]), bins


def test_fft_tone():
    arithmetic = model.Arithmetic(8)
    for k in range(8):
        t = [(round(60000 * cmath.exp(2j * cmath.pi * k * n / 8).real),
              round(60000 * cmath.exp(2j * cmath.pi * k * n / 8).imag)) for n in range(8)]
        bins = arithmetic.transform(t)
        assert abs(bins[k][0] - 60000) <= 2 and abs(bins[k][1]) <= 2, (k, bins)
        assert all(model.magnitude(b) <= 3 for j, b in enumerate(bins) if j != k), (k, bins)


def test_transforms_match_float():
    rng = random.Random(11)
    for sweeps in (6, 7, 8):
        arithmetic = model.Arithmetic(sweeps)
        worst = 0
        for _ in range(2000):
            t = random_vector(rng, sweeps, 65535)
            worst = max(worst, largest_error(arithmetic.transform(t), float_dft(t)))
        limit = 2 if sweeps == 8 else 1
        assert worst <= limit, (sweeps, worst)


def test_butterfly_saturates():
    w = model.Arithmetic(8).twiddles
    upper, lower = model.butterfly((131068, -131068), (-131068, 131068), w[1])
    assert upper == (0, 0) and lower == (0, -131072), (upper, lower)
    upper, lower = model.butterfly((131071, 131071), (131071, 131071), w[0])
    assert upper == (131071, 131071) and lower == (0, 0), (upper, lower)
    t = [(0, 0)] * 8
    t[1] = (131068, -131068)
    t[5] = (-131068, 131068)
    bins = model.Arithmetic(8).transform(t)
    assert largest_error(bins, float_dft(t)) > 10000, bins


def test_taper_rounding():
    assert model.taper((1, -1), 0x2000) == (1, 0)
    assert model.taper((1, -1), 0x1FFF) == (0, 0)
    rng = random.Random(7)
    for _ in range(5000):
        x = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
        w = rng.randint(0, 0xFFFF)
        expected = tuple(int((value * w + 8192) // 16384) for value in x)
        assert model.taper(x, w) == expected, (x, w)


def test_magnitude():
    rng = random.Random(3)
    for _ in range(5000):
        z = (rng.randint(-131072, 131071), rng.randint(-131072, 131071))
        exact = abs(complex(*z))
        if exact == 0:
            continue
        ratio = model.magnitude(z) / exact
        assert 0.999 <= ratio <= 1.12, (z, ratio)


def test_rebuild_with_no_bin_removed():
    rng = random.Random(5)
    for sweeps in (6, 7, 8):
        arithmetic = model.Arithmetic(sweeps)
        for weight, gain in UNITY:
            for _ in range(300):
                window = random_vector(rng, sweeps, 30000)
                bins = arithmetic.bins_of(window, [weight] * sweeps)
                y = arithmetic.rebuild(bins, [False] * sweeps, gain)
                expected = complex(*window[-1]) * sweeps / 8
                limit = 1 + 5 * gain / 16384
                assert abs(y[0] - expected.real) <= limit and abs(y[1] - expected.imag) <= limit, \
                    (sweeps, weight, window[-1], y)


def test_rebuild_removes_bins():
    arithmetic = model.Arithmetic(8)
    window = [(4000, 0)] * 7 + [(4000 + 20000, 0)]
    bins = arithmetic.bins_of(window, [0xFFFF] * 8)
    rose = [k != 0 for k in range(8)]
    y = arithmetic.rebuild(bins, rose, 0x1000)
    assert abs(y[0] - 4000 - 20000 / 8) <= 3 and abs(y[1]) <= 3, y
    assert arithmetic.rebuild(bins, [True] * 8, 0xFFFF) == (0, 0)


def test_reset_gain_gives_unity():
    rng = random.Random(9)
    assert [model.reset_gain(sweeps) for sweeps in (6, 7, 8)] == [0x1555, 0x1249, 0x1000]
    for sweeps in (6, 7, 8):
        arithmetic = model.Arithmetic(sweeps)
        for _ in range(300):
            # keep the FFT's twiddled differences below saturation
            window = random_vector(rng, sweeps, 15000)
            bins = arithmetic.bins_of(window, [0xFFFF] * sweeps)
            y = arithmetic.rebuild(bins, [False] * sweeps, model.reset_gain(sweeps))
            assert abs(y[0] - window[-1][0]) <= 3 and abs(y[1] - window[-1][1]) <= 3, (sweeps, window[-1], y)


def test_gain_saturates():
    arithmetic = model.Arithmetic(8)
    bins = arithmetic.bins_of([(30000, -30000)] * 8, [0xFFFF] * 8)
    assert arithmetic.rebuild(bins, [False] * 8, 0xFFFF) == (32767, -32768)


# Check the whole chip

def sweep_lines(cells, value=lambda cell: (100 + cell, -50)):
    lines = []
    for cell in range(cells):
        i, q = value(cell)
        lines.append((1 if cell == 0 else 0, 1, i & 0xFFFF, q & 0xFFFF))
    return lines


def idle(count):
    return [(0, 0, 0, 0)] * count


def configured(length):
    return [(0, model.OP_WRITE, model.ADDR_CTRL, 1), (0, model.OP_WRITE, model.ADDR_LENGTH, length),
            (0, model.OP_WRITE, model.ADDR_CMD, model.CMD_COMMIT)]


def final_reads(stim):
    cycle = len(stim) - 1
    return [(cycle, model.OP_READ, address, None) for address in sorted(model.COUNTERS)] + \
           [(cycle, model.OP_READ, model.ADDR_STATUS, None)]


def read_values(result):
    return {event.address: event.data for event in result.events if event.op == model.OP_READ}


def test_framing_and_counters():
    stim = idle(40) + [(0, 1, 5, 5)] * 3 + idle(10)
    stim += sweep_lines(16) + sweep_lines(20) + [(1, 0, 0, 0)] + [(1, 0, 0, 0)] + sweep_lines(9)
    stim += [(1, 0, 0, 0)] + [(0, 1, 7, 7)] * 16 + idle(model.END_IDLE)
    result = model.run(stim, configured(16) + final_reads(stim))
    values = read_values(result)
    assert values[model.ADDR_CNT_DROP] == 3
    assert values[model.ADDR_CNT_SWEEP] == 6
    assert values[model.ADDR_CNT_BLANK] == 2
    assert values[model.ADDR_CNT_SHORT] == 1
    assert values[model.ADDR_CNT_LONG] == 4
    assert values[model.ADDR_STATUS] == model.FLAG_DROP | model.FLAG_SHORT | model.FLAG_LONG
    sweeps = [word for word in result.expect if (word >> 33) & 1]
    assert len(sweeps) == 6 and len(result.expect) == 16 + 20 + 2 + 9 + 1 + 16
    assert sweeps[2] == 1 << 33


def test_reset_values_by_window():
    for sweeps in (6, 7, 8):
        chip = model.Chip(sweeps)
        assert chip.read(model.ADDR_WINDOW) == sweeps
        assert chip.read(model.ADDR_GAIN) == model.reset_gain(sweeps)
        chip.write(model.ADDR_WINDOW, 0xFFFF)
        chip.write(model.ADDR_GAIN, 0x2000)
        chip.write(model.ADDR_CMD, model.CMD_COMMIT | model.CMD_CNT_CLEAR)
        chip.entry(0, 1, 0, (0, 0))
        chip.soft_reset()
        assert chip.read(model.ADDR_WINDOW) == sweeps
        assert chip.read(model.ADDR_GAIN) == 0x2000 and chip.active.gain == 0x2000
        chip.chip_reset()
        assert chip.read(model.ADDR_GAIN) == model.reset_gain(sweeps)
        assert chip.active.gain == model.reset_gain(sweeps)
    assert model.Chip().read(model.ADDR_WINDOW) == 6


def test_first_sweeps_pass_and_hit_is_cancelled():
    for sweeps in (6, 7, 8):
        stim = idle(40)
        for index in range(sweeps + 2):
            hit = index == sweeps
            stim += sweep_lines(24, lambda cell: (20000 if hit and cell == 12 else 300, 0))
        stim += idle(model.END_IDLE)
        result = model.run(stim, configured(24) + final_reads(stim), sweeps)
        flagged = [(entry.sweep_index, entry.cell) for entry in result.entries if entry.flagged]
        assert flagged == [(sweeps + 1, 12)], (sweeps, flagged)
        assert all(entry.passed for entry in result.entries if entry.sweep_index < sweeps)
        assert not any(entry.passed for entry in result.entries
                       if entry.sweep_index >= sweeps and 8 <= entry.cell < 24)
        assert read_values(result)[model.ADDR_CNT_FLAGGED] == 1


def test_unknown_history_after_length_increase():
    stim = idle(40)
    for _ in range(9):
        stim += sweep_lines(16)
    events = configured(16)
    stim += idle(150)
    events.append((len(stim), model.OP_WRITE, model.ADDR_LENGTH, 32))
    events.append((len(stim), model.OP_WRITE, model.ADDR_CMD, model.CMD_COMMIT))
    stim += idle(250)
    stim += sweep_lines(32) + idle(model.END_IDLE)
    events += final_reads(stim)
    result = model.run(stim, events)
    last = [entry for entry in result.entries if entry.sweep_index == 10]
    assert [entry.cell for entry in last if entry.dont_care] == list(range(16, 32))
    assert model.ADDR_CNT_FLAGGED not in read_values(result)


def test_timing_rules_refuse_bad_stimulus():
    stim = idle(40) + sweep_lines(16) + idle(model.END_IDLE)
    try:
        model.run(stim, [(30, model.OP_WRITE, model.ADDR_CMD, model.CMD_COMMIT)])
    except model.TimingError:
        pass
    else:
        raise AssertionError("a commit 10 cycles before a sweep start was accepted")
    try:
        model.run(stim[:-1], [])
    except model.TimingError:
        pass
    else:
        raise AssertionError("a stimulus without the idle tail was accepted")


def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_")]
    passed = failed = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:
            failed += 1
            print("FAIL %s: %s: %s" % (name, type(error).__name__, error))
        else:
            passed += 1
            print("ok   %s" % name)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
