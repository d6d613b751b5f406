#!/usr/bin/env python3
# vantaa-sse reference model tests

import dataclasses
import math
import os
import pathlib
import random
import sys
from fractions import Fraction

for _name in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_name, "4")

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import gen_cases
import sse_model as model


def exact(x):
    m, e = x
    return Fraction(m) * Fraction(2) ** (e - 10)


def random_float(rng, low=-40, high=40):
    return (rng.randint(1024, 2047), rng.randint(low, high))


def must_fail(check, *args):
    """Run a check on a bad input and require it to reject it."""
    try:
        check(*args)
    except AssertionError:
        return
    raise AssertionError(f"{check.__name__} accepted a bad input")


# Checks shared by the tests

def check_truncated(result, reference, bound):
    """result must lie in (reference (1 - bound), reference]."""
    assert result <= reference, f"{float(result)} above {float(reference)}"
    assert result > reference * (1 - bound), f"{float(result)} too far below {float(reference)}"


def check_fft(transform, trials=200, limit=4.0):
    rng = np.random.default_rng(3)
    magnitude = rng.uniform(0, 8000, (trials, 256))
    phase = rng.uniform(0, 2 * math.pi, (trials, 256))
    x_re = np.floor(magnitude * np.cos(phase)).astype(np.int64)
    x_im = np.floor(magnitude * np.sin(phase)).astype(np.int64)
    y_re, y_im = transform(x_re, x_im)
    reference = np.fft.fft(x_re + 1j * x_im, axis=-1) / 256
    error = max(np.abs(y_re - reference.real).max(), np.abs(y_im - reference.imag).max())
    assert error < limit, f"FFT differs from numpy by {error:.2f} LSB"
    return error


def check_equal_bin(estimate, s, bound):
    error = abs(model.value(estimate) / model.value(s) - 1)
    assert error < bound, f"equal-S_k bin {model.value(s)} gave {model.value(estimate)}"
    return error


# Tests

def test_format():
    for x in [model.ZERO, (1024, 0), (2047, 127), (1024, -128), (1536, -3)]:
        assert model.unpack(model.pack(x)) == x
    assert model.pack((2047, -1)) == (0xFF << 11) | 2047
    assert model.fix(1500, 128) == (2047, 127)
    assert model.fix(1500, -129) == model.ZERO
    assert model.from_real(1.0) == model.ONE
    assert model.from_real(15 / 16) == model.NF_DECAY
    assert model.store((1500, 5)) == (5 << 10) | 750
    assert model.store((1500, -1)) == 0
    assert model.store((1500, 40)) == (31 << 10) | 1023
    assert model.gt((1025, 3), (1024, 3)) and not model.gt((1024, 3), (1024, 3))
    assert model.gt((1024, -2), model.ZERO) and not model.gt(model.ZERO, model.ZERO)
    assert model.gt((1024, 4), (2047, 3)) and not model.gt((2047, -5), (1024, -4))


def test_to_float():
    rng = random.Random(1)
    for u in [1, 2, 3, 1023, 1024, 2047, 2048, 2 ** 31] + [rng.randint(1, 2 ** 34) for _ in range(2000)]:
        x = model.to_float(u)
        assert model.is_valid(x)
        check_truncated(exact(x), Fraction(u), Fraction(1, 1024))
    assert model.to_float(0) == model.ZERO


def test_mul():
    rng = random.Random(2)
    for _ in range(5000):
        x, y = random_float(rng), random_float(rng)
        z = model.mul(x, y)
        assert model.is_valid(z)
        check_truncated(exact(z), exact(x) * exact(y), Fraction(1, 1024))
    assert model.mul(model.ZERO, (1500, 3)) == model.ZERO


def test_sum():
    rng = random.Random(3)
    for _ in range(5000):
        n = rng.choice((2, 4))
        terms = [random_float(rng, -8, 8) if rng.random() > 0.2 else model.ZERO for _ in range(n)]
        z = model.fsum(terms)
        reference = sum(exact(t) for t in terms)
        if reference == 0:
            assert z == model.ZERO
            continue
        assert model.is_valid(z)
        check_truncated(exact(z), reference, Fraction(n, 1024))


def test_recip():
    worst = 0.0
    for m in range(1024, 2048):
        for e in (-20, 0, 33):
            r = model.recip((m, e))
            assert model.is_valid(r)
            product = exact((m, e)) * exact(r)
            assert product <= 1, f"recip({m}, {e}) above 1/x"
            worst = max(worst, float(1 - product))
    assert worst < model.RECIP_ERROR_BOUND
    print(f"  recip: largest relative error {worst * 1024:.3f} x 2^-10")


def test_fft():
    error = check_fft(model.fft)
    print(f"  fft: largest difference from numpy.fft.fft / 256 is {error:.2f} LSB")

    # single tones land on their own bin
    for f in (0, 1, 37, 128, 200, 255):
        z = 30000 * np.exp(2j * math.pi * f * np.arange(256) / 256)
        y_re, y_im = model.fft(np.round(z.real), np.round(z.imag))
        assert int(np.argmax(y_re ** 2 + y_im ** 2)) == f


def literal_fft(x_re, x_im):
    """The FFT written out sample by sample, as the arithmetic is stated."""
    x = [(int(a), int(b)) for a, b in zip(x_re, x_im)]

    def sat(v):
        return max(-32768, min(32767, v))

    for s in range(8):
        length = 2 ** (7 - s)
        for n in range(256):
            if n & length:
                continue
            a, b = x[n], x[n + length]
            u = ((a[0] + b[0]) >> 1, (a[1] + b[1]) >> 1)
            v = ((a[0] - b[0]) >> 1, (a[1] - b[1]) >> 1)
            if s % 2 == 0 and length >= 2 and n % length >= length // 2:
                v = (v[1], sat(-v[0]))
            x[n], x[n + length] = u, v
        if s in (1, 3, 5):
            size = 4 * length
            for n in range(256):
                p = n % size
                t = (p % length) * (0, 2, 1, 3)[p // length]
                if t == 0:
                    continue
                w = (round(16384 * math.cos(2 * math.pi * t / size)),
                     round(-16384 * math.sin(2 * math.pi * t / size)))
                x[n] = (sat((x[n][0] * w[0] - x[n][1] * w[1]) >> 14),
                        sat((x[n][0] * w[1] + x[n][1] * w[0]) >> 14))
    y = [x[model.bitrev8(k)] for k in range(256)]
    return np.array([v[0] for v in y]), np.array([v[1] for v in y])


def test_fft_matches_literal_form():
    rng = np.random.default_rng(4)
    x_re = rng.integers(-32768, 32768, (6, 256))
    x_im = rng.integers(-32768, 32768, (6, 256))
    x_re[0], x_im[0] = -32768, -32768
    y_re, y_im = model.fft(x_re, x_im)
    for trial in range(len(x_re)):
        l_re, l_im = literal_fft(x_re[trial], x_im[trial])
        assert np.array_equal(l_re, y_re[trial]) and np.array_equal(l_im, y_im[trial])


def bad_fft(x_re, x_im):
    """The FFT with the twiddle quadrants in natural order instead of 0, 2, 1, 3."""
    saved = model.TWIDDLES.copy()
    model.BETA = (0, 1, 2, 3)
    model.TWIDDLES.update({s: model.twiddle_table(s) for s in (1, 3, 5)})
    try:
        return model.fft(x_re, x_im)
    finally:
        model.BETA = (0, 2, 1, 3)
        model.TWIDDLES.update(saved)


def test_fft_check_rejects_wrong_twiddles():
    must_fail(check_fft, bad_fft)
    check_fft(model.fft)


def test_zero_block():
    config = model.standard_config(nf_init=1.0)
    result = model.process_block(np.zeros(256, int), np.zeros(256, int), config)
    assert result.power == 0
    assert all(x == model.ZERO for x in result.estimate)
    assert not any(result.line)


def test_equal_bins():
    # truncation in N' and D' can reach about 5 and 4 x 2^-10, so allow 2^-7 in general
    config = model.standard_config()
    rng = random.Random(4)
    worst = 0.0
    for _ in range(1500):
        s = (rng.randint(1024, 2047), rng.randint(0, 31))
        b = model.b_terms(rng.randint(0, 2 ** 31), config.beta)
        estimate = model.estimate_bin([s] * 4, b, config.lambdas, config.sqrt_lambdas)
        worst = max(worst, check_equal_bin(estimate, s, 2.0 ** -7))

    # a power of two comes back within the reciprocal's and the last multiply's error
    b = model.b_terms(2 ** 31 - 1, config.beta)
    for e in (0, 4, 20):
        estimate = model.estimate_bin([(1024, e)] * 4, b, config.lambdas, config.sqrt_lambdas)
        check_equal_bin(estimate, (1024, e), model.RECIP_ERROR_BOUND + 2.0 ** -10)
    print(f"  equal S_k: largest relative error {worst * 1024:.3f} x 2^-10")


def test_equal_bin_check_rejects_corrupt_value():
    config = model.standard_config()
    s = (1024, 4)
    estimate = model.estimate_bin([s] * 4, model.b_terms(2 ** 30, config.beta), config.lambdas, config.sqrt_lambdas)
    check_equal_bin(estimate, s, 2 * 2.0 ** -10)
    must_fail(check_equal_bin, (estimate[0] - 4, estimate[1]), s, 2 * 2.0 ** -10)


def test_ftest_matches_real_arithmetic():
    config = model.standard_config()
    rng = np.random.default_rng(5)
    f0 = model.F_TEST_LEVEL
    u = np.array(config.ft_u, dtype=np.float64)
    checked = 0
    for _ in range(3000):
        y_re = rng.integers(-300, 300, 4)
        y_im = rng.integers(-300, 300, 4)
        if rng.random() < 0.5:
            line = rng.normal(0, 0.01) + 1j * rng.normal(0, 0.01)
            y = np.round(line * u + (y_re + 1j * y_im) * 0.05)
            y_re, y_im = y.real.astype(int), y.imag.astype(int)
        power = y_re.astype(np.int64) ** 2 + y_im.astype(np.int64) ** 2
        if power.sum() == 0:
            continue
        a = np.sum(u * (y_re + 1j * y_im))
        denominator = np.sum(u * u) * power.sum() - abs(a) ** 2
        f = math.inf if denominator <= 0 else 3 * abs(a) ** 2 / denominator
        s_sum = model.fsum([model.to_float(int(p)) for p in power])
        flag = model.ftest(y_re, y_im, s_sum, config)

        # skip values within the format's rounding of the threshold
        if abs(f / f0 - 1) > 0.01:
            assert flag == (f > f0), f"F = {f:.3f} gave flag {flag}"
            checked += 1
    assert checked > 1000
    print(f"  F-test: {checked} random bins agree with the real-valued test")


def test_white_weights_check_rejects_wrong_beta():
    config = model.standard_config()
    rng = np.random.default_rng(6)
    i_part, q_part = gen_cases.quantize(gen_cases.noise(rng, 200.0, 1))
    stream = gen_cases.make_stream(i_part, q_part)
    lambdas = model.slepian()[1]
    good = model.run_engine(stream, config, keep_weights=True)
    gen_cases.check_white_weights(good, lambdas)

    # B_k 256 times too large, as sigma^2 taken as the raw block sum would make it
    config.beta = [model.scale(b, 8) for b in config.beta]
    bad = model.run_engine(stream, config, keep_weights=True)
    must_fail(gen_cases.check_white_weights, bad, lambdas)


def test_intake():
    block = [(0, n, -n) for n in range(256)]
    junk = [(0, 5, 5)] * 7
    aligned = [(1,) + block[0][1:]] + block[1:]
    partial = [(1, 9, 9)] + [(0, 9, 9)] * 40

    # discard before smp_start, restart in mid-block, no start needed after a full block
    stream = junk + partial + aligned + block + partial[:10]
    blocks = model.split_blocks(stream)
    assert len(blocks) == 2
    for i_part, q_part in blocks:
        assert list(i_part) == list(range(256)) and list(q_part) == [-n for n in range(256)]


def test_averaging_and_reports():
    config = model.standard_config(nf_init=2.0, avg_log2=1, report_all=False)
    rng = np.random.default_rng(8)
    signal = gen_cases.noise(rng, 20.0, 4) + gen_cases.tone(10, 300.0, 4)
    i_part, q_part = gen_cases.quantize(signal)
    result = model.run_engine(gen_cases.make_stream(i_part, q_part), config)
    assert len(result.spectra) == 2 and len(result.noise_floor) == 3
    for t, spectrum in enumerate(result.spectra):
        first, second = result.blocks[2 * t], result.blocks[2 * t + 1]
        for f in range(256):
            assert spectrum[f] == model.scale(model.add(first.estimate[f], second.estimate[f]), -1)
    for word in result.words:
        assert word >> 31 or (word >> 30) & 1
        assert (word >> 24) & 63 in (0, 1) and not (word >> 15) & 1


def test_det_only_reports():
    rng = np.random.default_rng(9)
    signal = gen_cases.noise(rng, 20.0, 2) + gen_cases.tone(10, 300.0, 2) + gen_cases.tone(60, 100.0, 2)
    i_part, q_part = gen_cases.quantize(signal)
    stream = gen_cases.make_stream(i_part, q_part)
    thr = [1024] * 256
    thr[60] = 0xFFFF
    results = []
    for report_all, det_only in ((False, False), (False, True), (True, True)):
        config = model.standard_config(nf_init=2.0, thr=thr, report_all=report_all, det_only=det_only)
        assert config.ctrl() == 1 | (report_all << 1) | (det_only << 2)
        results.append(model.run_engine(stream, config))
    gen_cases.check_det_only(*results)

    # a line alone left in the DET_ONLY stream must be refused
    off, on, everything = results
    must_fail(gen_cases.check_det_only, off, dataclasses.replace(on, words=off.words), everything)


def main():
    tests = [(name, fn) for name, fn in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for name, fn in tests:
        print(f"{name} ...", flush=True)
        try:
            fn()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}", flush=True)
        else:
            print(f"PASS {name}", flush=True)
    print(f"{len(tests) - failed} of {len(tests)} passed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
