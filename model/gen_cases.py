#!/usr/bin/env python3
# vantaa-sse test-case generator

import argparse
import filecmp
import math
import os
import pathlib
import sys
import tempfile
import time

# Cap the BLAS threads before numpy loads, because it would take every core of a shared machine.
for _name in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_name, "4")

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import sse_model as model

CASES_DIR = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
INDEX = np.arange(256)


def say(text):
    print(text, flush=True)


# Signal sources

def noise(rng, sigma, blocks):
    shape = (blocks, 256)
    return rng.normal(0.0, sigma, shape) + 1j * rng.normal(0.0, sigma, shape)


def tone(frequency, amplitude, blocks, phase=0.0):
    n = np.arange(blocks * 256).reshape(blocks, 256)
    return amplitude * np.exp(1j * (2 * math.pi * frequency * n / 256 + phase))


def quantize(signal):
    i_part = np.clip(np.round(signal.real), -2048, 2047).astype(np.int64)
    q_part = np.clip(np.round(signal.imag), -2048, 2047).astype(np.int64)
    return i_part, q_part


def noise_level(sigma):
    """Mean S_k of complex noise with sigma per component."""
    return 2 * sigma * sigma / 256


def thresholds(base, spread):
    """A threshold table with a fixed ripple, so a wrong table address shows."""
    return [int(round(256 * (base + spread * (((37 * f) % 17) / 16 - 0.5)))) for f in range(256)]


# Sample stream

def make_stream(i_blocks, q_blocks, lead=0, restart_before=None, restart_length=0, seed=0):
    """Accepted samples (start, I, Q) for the given blocks.

    lead samples without smp_start come first, and a partial block of
    restart_length samples, cut short by smp_start, goes before block
    restart_before.
    """
    rng = np.random.default_rng(seed)
    stream = []
    for _ in range(lead):
        stream.append((0, int(rng.integers(-2048, 2048)), int(rng.integers(-2048, 2048))))
    for b in range(len(i_blocks)):
        if b == restart_before:
            for n in range(restart_length):
                stream.append((int(n == 0), int(rng.integers(-2048, 2048)), int(rng.integers(-2048, 2048))))
        for n in range(256):
            stream.append((int(n == 0), int(i_blocks[b][n]), int(q_blocks[b][n])))
    return stream


# Case files

def write_case(directory, name, config, stream, result, blocks):
    directory.mkdir(parents=True, exist_ok=True)
    with open(directory / f"{name}.regs.hex", "w") as out:
        for address, data in config.register_writes():
            out.write(f"{address:03x}{data:08x}\n")
    with open(directory / f"{name}.samples.hex", "w") as out:
        for start, i_sample, q_sample in stream:
            out.write(f"{(start << 24) | ((i_sample & 0xFFF) << 12) | (q_sample & 0xFFF):07x}\n")
    with open(directory / f"{name}.expect.hex", "w") as out:
        for word in result.words:
            out.write(f"{word:08x}\n")
    with open(directory / f"{name}.count.hex", "w") as out:
        out.write(f"{len(result.words):08x}\n")
    with open(directory / f"{name}.meta", "w") as out:
        out.write(f"blocks={blocks}\n")
        out.write(f"samples={len(stream)}\n")
        out.write(f"avg_log2={config.avg_log2}\n")
        out.write(f"report_all={int(config.report_all)}\n")
        if config.det_only:
            out.write(f"det_only={int(config.det_only)}\n")
        out.write(f"words={len(result.words)}\n")
        out.write(f"spectra={len(result.spectra)}\n")
        out.write(f"noise_floor=0x{model.pack(result.noise_floor[-1]):05x}\n")


def run(name, config, i_blocks, q_blocks, keep_weights=False, **stream_options):
    stream = make_stream(i_blocks, q_blocks, **stream_options)

    # check that the intake rules recover the intended blocks
    aligned = model.split_blocks(stream)
    assert len(aligned) == len(i_blocks), f"{name}: {len(aligned)} blocks aligned"
    for (i_got, q_got), i_want, q_want in zip(aligned, i_blocks, q_blocks):
        assert np.array_equal(i_got, i_want) and np.array_equal(q_got, q_want), f"{name}: misaligned"

    def progress(index, total):
        say(f"  {name}: block {index + 1} of {total}")

    result = model.run_engine(stream, config, keep_weights=keep_weights, progress=progress)
    return stream, result


def words_of(result, spectrum):
    return [w for w in result.words if (w >> 24) & 63 == spectrum]


def flags(word):
    return bool(word >> 31), bool((word >> 30) & 1)


def summary(name, result):
    detected = sum(1 for w in result.words if w >> 31)
    lines = sum(1 for w in result.words if (w >> 30) & 1)
    say(f"  {name}: {len(result.blocks)} blocks, {len(result.spectra)} spectra, "
        f"{len(result.words)} words, {detected} DET, {lines} LINE")


# Cases

def case_workload(rng):
    blocks = 10
    sigma = 150.0
    signal = noise(rng, sigma, blocks) + tone(40, 400.0, blocks) + tone(181.37, 250.0, blocks, 1.0)
    i_blocks, q_blocks = quantize(signal)
    config = model.standard_config(nf_init=noise_level(sigma), thr=thresholds(4.0, 1.0))
    stream, result = run("workload", config, i_blocks, q_blocks)
    for t in range(len(result.spectra)):
        det, _ = flags(words_of(result, t)[40])
        assert det, "workload: tone at bin 40 not detected"
    return config, stream, result


def case_carrier(rng):
    blocks = 2
    sigma = 100.0
    carrier = 20
    signal = noise(rng, sigma, blocks) + tone(carrier, 1200.0, blocks, 0.3)
    i_blocks, q_blocks = quantize(signal)
    config = model.standard_config(nf_init=noise_level(sigma), thr=thresholds(4.0, 1.0), report_all=False)
    stream, result = run("carrier", config, i_blocks, q_blocks, lead=5)

    # require DET and LINE on the carrier bin of every spectrum
    for t in range(len(result.spectra)):
        found = [w for w in words_of(result, t) if (w >> 16) & 255 == carrier]
        assert found, f"carrier: no report for bin {carrier} in spectrum {t}"
        assert flags(found[0]) == (True, True), f"carrier: flags {flags(found[0])} in spectrum {t}"
    return config, stream, result


def case_range(rng):
    full_scale = (1 + 1j) * (1j ** INDEX) * 2047
    i_blocks, q_blocks = quantize(np.stack((full_scale, np.zeros(256))))
    config = model.standard_config(nf_init=4.0, thr=thresholds(4.0, 1.0))
    stream, result = run("range", config, i_blocks, q_blocks)

    # report the exponents seen inside the loop
    for b, block in enumerate(result.blocks):
        say(f"  range: block {b} P = {block.power}, loop exponents {block.exponent_range}")
    quiet = sum(1 for x in result.spectra[0] if 0 < model.value(x) <= 2.0)
    zero = sum(1 for x in result.spectra[0] if x == model.ZERO)
    say(f"  range: {quiet} bins estimated in (0, 2], {zero} bins at zero, carrier bin "
        f"{model.value(result.spectra[0][64]):.0f}")
    assert quiet >= 32, "range: too few one-LSB bins"
    lowest = result.blocks[0].exponent_range[0]
    assert lowest < -31, "range: the loop's exponent never fell below -31"
    zero_words = words_of(result, 1)
    assert len(zero_words) == 256, "range: the zero block did not report every bin"
    assert all((w & 0xFFFF) == 0 and not w >> 30 for w in zero_words), "range: zero block not zero"
    return config, stream, result


def changed_by_next_variance(result, config, first_bin=85):
    """Count report values that change when later bins use the next block's B_k."""
    changed = 0
    for j in range(len(result.blocks) - 1):
        block = result.blocks[j]
        b_next = result.blocks[j + 1].b
        for f in range(first_bin, 256):
            s_f = [block.s[k][f] for k in range(4)]
            wrong = model.estimate_bin(s_f, b_next, config.lambdas, config.sqrt_lambdas)
            if model.store(wrong) != model.store(block.estimate[f]):
                changed += 1
    return changed


def case_step(rng):
    levels = [60.0, 600.0, 60.0, 600.0]
    signal = np.stack([noise(rng, s, 1)[0] for s in levels]) + tone(100, 300.0, len(levels))
    i_blocks, q_blocks = quantize(signal)
    config = model.standard_config(nf_init=noise_level(levels[0]), thr=thresholds(4.0, 1.0))
    stream, result = run("step", config, i_blocks, q_blocks)
    powers = [block.power for block in result.blocks]
    say(f"  step: block powers {powers}")
    changed = changed_by_next_variance(result, config)
    total = (len(result.blocks) - 1) * (256 - 85)
    say(f"  step: {changed} of {total} reports from bin 85 on change if the next block's B_k is used")
    assert changed > 100, "step: the level step does not show a variance mix-up"
    return config, stream, result


def check_white_weights(result, lambdas, tolerance=0.1, tapers=3):
    """Largest distance of the final weights from lambda_k, asserted for the first tapers."""
    assert result.blocks and all(len(block.weights) == 256 for block in result.blocks), "white: no weights"
    deviation = np.zeros(4)
    for block in result.blocks:
        weights = np.array(block.weights)
        deviation = np.maximum(deviation, np.abs(weights - lambdas).max(axis=0))
    for k in range(tapers):
        assert deviation[k] < tolerance, f"white: weight {k} off lambda by {deviation[k]:.3f}"
    return deviation


def case_white(rng):
    blocks = 2
    sigma = 200.0
    i_blocks, q_blocks = quantize(noise(rng, sigma, blocks))
    config = model.standard_config(nf_init=noise_level(sigma), thr=thresholds(4.0, 1.0))
    stream, result = run("white", config, i_blocks, q_blocks, keep_weights=True)
    lambdas = model.slepian()[1]
    deviation = check_white_weights(result, lambdas)
    mean = np.mean([np.mean(block.weights, axis=0) for block in result.blocks], axis=0)
    say(f"  white: lambda {np.round(lambdas, 4)}")
    say(f"  white: mean weights {np.round(mean, 4)}, largest deviation {np.round(deviation, 4)}")
    return config, stream, result


def case_average(rng):
    blocks = 8
    sigma = 100.0
    signal = (noise(rng, sigma, blocks) + tone(200, 500.0, blocks)
              + tone(33, 90.0, blocks, 2.0) + tone(77.5, 150.0, blocks, 0.7))
    i_blocks, q_blocks = quantize(signal)
    config = model.standard_config(nf_init=2 * noise_level(sigma), thr=thresholds(4.0, 1.0),
                                   avg_log2=2, report_all=False)
    stream, result = run("average", config, i_blocks, q_blocks, lead=3, restart_before=5, restart_length=90)
    floors = ", ".join(f"{model.value(x):.3f} (0x{model.pack(x):05x})" for x in result.noise_floor)
    say(f"  average: noise floor {floors}")
    assert len(result.spectra) == 2, "average: expected two spectra"
    assert result.noise_floor[1] != result.noise_floor[0], "average: noise floor did not move"
    assert any(w >> 31 for w in result.words), "average: no detection"
    return config, stream, result


def find_weak_block(config, weak_bin, target=4, amplitude=1900.0, seed=7):
    """A near-full-scale tone at bin 64 and a bin whose four eigencoefficients are all target + 0j.

    The weak bin is built from the tapers themselves, modulated to weak_bin, so
    each coefficient can be steered alone. The FFT's truncation moves them by a
    few LSB, so the steering is repeated from small random offsets until every
    taper lands exactly.
    """
    rng = np.random.default_rng(seed)
    h = config.tapers.astype(np.float64) / 32768.0
    carrier = amplitude * (1 + 1j) * (1j ** INDEX)
    shift = np.exp(2j * math.pi * weak_bin * INDEX / 256)
    c = np.zeros(4, dtype=complex)
    for attempt in range(50):
        for _ in range(8):
            i_part, q_part = quantize(carrier + (c @ h) * shift)
            x_re, x_im = model.window(i_part[None, :], q_part[None, :], config.tapers)
            y_re, y_im = model.fft(x_re, x_im)
            y = y_re[:, weak_bin] + 1j * y_im[:, weak_bin]
            if np.all(y == target):
                return i_part, q_part, attempt
            c += 16 * (target - y)
        c += rng.uniform(-8, 8, 4) + 1j * rng.uniform(-8, 8, 4)
    raise AssertionError("weak: no block with four equal S_k found")


def case_weak(rng):
    weak_bin = 192
    config = model.standard_config(nf_init=4.0, thr=thresholds(4.0, 1.0))
    i_block, q_block, attempts = find_weak_block(config, weak_bin)
    stream, result = run("weak", config, i_block[None, :], q_block[None, :], keep_weights=True)
    block = result.blocks[0]
    s_bin = [model.value(block.s[k][weak_bin]) for k in range(4)]
    estimate = model.value(block.estimate[weak_bin])
    sigma2 = block.power / 65536.0
    say(f"  weak: steered in {attempts + 1} attempts, P = {block.power} (2^{math.log2(block.power):.2f}), "
        f"sigma^2 = 2^{math.log2(sigma2):.2f} in S_k units")
    say(f"  weak: bin {weak_bin} S_k {s_bin}, estimate {estimate}, loop exponents {block.exponent_range}")
    say(f"  weak: final weights of bin {weak_bin} "
        + ", ".join(f"2^{math.log2(w):.1f}" for w in block.weights[weak_bin]))

    # an equal-S_k bin must come back within the reciprocal's and the last multiply's error
    bound = model.RECIP_ERROR_BOUND + 2.0 ** -10
    assert all(s == 16.0 for s in s_bin), "weak: S_k not all 16"
    assert abs(estimate / 16.0 - 1) < bound, f"weak: estimate {estimate} for S_k = 16"
    return config, stream, result


# Words that a stalled engine holds, judged but not taken: the queue and the output register
HELD_WORDS = 17


def line_only(word):
    return flags(word) == (False, True)


def check_det_only(off, on, everything):
    """The three DET_ONLY runs of one stream: REPORT_ALL 0 with DET_ONLY 0 and 1, and both at 1."""
    assert any(line_only(w) for w in off.words), "detonly: no bin flagged as a line and not detected"
    assert any(w >> 31 for w in on.words), "detonly: no detected bin"
    assert on.words == [w for w in off.words if w >> 31], "detonly: DET_ONLY 1 did not keep exactly the detected bins"
    assert len(everything.words) == 256 * len(everything.spectra), "detonly: REPORT_ALL 1 left bins out"
    assert [w for w in everything.words if w >> 30] == off.words, "detonly: REPORT_ALL 1 differs from DET_ONLY 0"
    assert off.noise_floor == on.noise_floor == everything.noise_floor, "detonly: the noise floor depends on DET_ONLY"


# REPORT_ALL and DET_ONLY of each case
DET_ONLY_SETTINGS = {"detonly_off": (False, False), "detonly_on": (False, True), "detonly_all": (True, True)}


def case_detonly(rng, report_all, det_only):
    blocks = 2
    sigma = 100.0
    signal = (noise(rng, sigma, blocks) + tone(100, 600.0, blocks, 0.4)
              + tone(150, 250.0, blocks, 1.1) + tone(200, 250.0, blocks, 2.3))
    i_blocks, q_blocks = quantize(signal)

    # detect a band of noise bins, and hold the tones at bins 150 and 200 below detection
    thr = thresholds(4.0, 1.0)
    thr[4:44] = [16] * 40
    thr[150] = thr[200] = 0xFFFF

    # run all three settings, since each case is checked against the others
    runs = {}
    for name, settings in DET_ONLY_SETTINGS.items():
        config = model.standard_config(nf_init=noise_level(sigma), thr=thr, report_all=settings[0],
                                       det_only=settings[1])
        runs[settings] = (config, *run(name, config, i_blocks, q_blocks))
    off, on, everything = (runs[settings][2] for settings in DET_ONLY_SETTINGS.values())
    check_det_only(off, on, everything)

    # require the tone at bin 100 detected and the two held ones flagged as lines alone
    for t in range(len(off.spectra)):
        found = {(w >> 16) & 255: flags(w) for w in words_of(off, t)}
        assert found.get(100) == (True, True), f"detonly: bin 100 gives {found.get(100)} in spectrum {t}"
        for f in (150, 200):
            assert found.get(f) == (False, True), f"detonly: bin {f} gives {found.get(f)} in spectrum {t}"

    # a line alone must follow the words that an engine stalled in spectrum 0 still holds
    late = [n for n, w in enumerate(off.words) if line_only(w) and (w >> 24) & 63 == 0 and n > HELD_WORDS]
    assert late, f"detonly: no line alone in spectrum 0 after word {HELD_WORDS}"
    return runs[(report_all, det_only)]


CASES = {
    "workload": (case_workload, 11),
    "carrier": (case_carrier, 12),
    "range": (case_range, 13),
    "step": (case_step, 14),
    "white": (case_white, 15),
    "average": (case_average, 16),
    "weak": (case_weak, 17),
}
for _name, _settings in DET_ONLY_SETTINGS.items():
    CASES[_name] = (lambda rng, settings=_settings: case_detonly(rng, *settings), 18)


def generate(directory, names):
    for name in names:
        builder, seed = CASES[name]
        began = time.time()
        say(f"case {name}")
        config, stream, result = builder(np.random.default_rng(seed))
        summary(name, result)
        write_case(directory, name, config, stream, result, len(result.blocks))
        say(f"  {name}: written in {time.time() - began:.1f} s")


def main():
    parser = argparse.ArgumentParser(description="Write the test cases of tests/cases.")
    parser.add_argument("cases", nargs="*", default=list(CASES), help="cases to write (all by default)")
    parser.add_argument("--out", type=pathlib.Path, default=CASES_DIR, help="output folder")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a scratch folder and compare with --out")
    args = parser.parse_args()

    unknown = [name for name in args.cases if name not in CASES]
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}")

    if not args.check:
        generate(args.out, args.cases)
        return 0

    # compare a fresh generation with the files in --out
    with tempfile.TemporaryDirectory() as scratch:
        fresh = pathlib.Path(scratch)
        generate(fresh, args.cases)
        failed = 0
        for path in sorted(fresh.iterdir()):
            kept = args.out / path.name
            if not kept.exists() or not filecmp.cmp(path, kept, shallow=False):
                say(f"FAIL {kept} differs from a fresh generation")
                failed += 1
        if failed:
            return 1
        say(f"PASS {len(list(fresh.iterdir()))} files match")
        return 0


if __name__ == "__main__":
    sys.exit(main())
