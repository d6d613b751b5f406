# vantaa-sse reference model

import math
import os
from dataclasses import dataclass, field
from functools import lru_cache

# Cap the BLAS threads before numpy loads, because it would take every core of a shared machine.
for _name in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_name, "4")

import numpy as np

E_MIN = -128
E_MAX = 127

ZERO = (0, 0)
ONE = (1024, 0)
TWO = (1024, 1)
NF_DECAY = (1920, -1)

RECIP_SEED = tuple((1 << 21) // (1040 + 32 * i) for i in range(32))

# The seed and Newton step reach 1.41 x 2^-10 (at m = 2006), so the bound
# checked here is 1.5 x 2^-10 rather than 2^-10.
RECIP_ERROR_BOUND = 3 * 2.0 ** -11


# Range monitor for the R1 assertions

class RangeMonitor:
    def __init__(self):
        self.reset()

    def reset(self):
        self.clips = 0
        self.lowest = None
        self.highest = None

    def note(self, e):
        if self.lowest is None or e < self.lowest:
            self.lowest = e
        if self.highest is None or e > self.highest:
            self.highest = e


monitor = RangeMonitor()


# Internal float format

def fix(m, e):
    if m == 0:
        return ZERO
    monitor.note(e)
    if e > E_MAX:
        monitor.clips += 1
        return (2047, E_MAX)
    if e < E_MIN:
        monitor.clips += 1
        return ZERO
    return (m, e)


def pack(x):
    m, e = x
    return ((e & 0xFF) << 11) | m


def unpack(word):
    m = word & 0x7FF
    e = (word >> 11) & 0xFF
    if e >= 128:
        e -= 256
    return (m, e)


def value(x):
    m, e = x
    return math.ldexp(m, e - 10)


def from_real(v):
    if v <= 0:
        return ZERO
    e = math.floor(math.log2(v))
    m = round(math.ldexp(v, 10 - e))
    if m >= 2048:
        m, e = 1024, e + 1
    elif m < 1024:
        m, e = 2 * m, e - 1
    return fix(m, e)


def is_valid(x):
    m, e = x
    if m == 0:
        return e == 0
    return 1024 <= m <= 2047 and E_MIN <= e <= E_MAX


# Operations

def to_float(u):
    if u < 0:
        raise ValueError("to_float takes an unsigned integer")
    if u == 0:
        return ZERO
    p = u.bit_length() - 1
    m = u >> (p - 10) if p >= 10 else u << (10 - p)
    return fix(m, p)


def scale(x, k):
    if x[0] == 0:
        return ZERO
    return fix(x[0], x[1] + k)


def mul(x, y):
    if x[0] == 0 or y[0] == 0:
        return ZERO
    q = x[0] * y[0]
    if q >= 1 << 21:
        return fix(q >> 11, x[1] + y[1] + 1)
    return fix(q >> 10, x[1] + y[1])


def fsum(terms):
    terms = [t for t in terms if t[0] != 0]
    if not terms:
        return ZERO
    e_max = max(t[1] for t in terms)
    s = 0
    for m, e in terms:
        shift = e_max - e
        if shift < 11:
            s += m >> shift
    p = s.bit_length() - 1
    return fix(s >> (p - 10), e_max + p - 10)


def add(x, y):
    return fsum((x, y))


def recip(x):
    m, e = x
    if m == 0:
        raise ZeroDivisionError("recip of zero")
    y0 = RECIP_SEED[(m >> 5) & 31]
    t = m * y0
    v = ((1 << 22) - t) >> 10
    y1 = (y0 * v) >> 11
    if y1 >= 1024:
        return fix(min(y1, 2047), -e - 1)
    return fix(2 * y1, -e - 2)


def recip_error(x):
    m, e = x
    r = recip(x)
    return abs(m * r[0] * 2.0 ** (e + r[1] - 20) - 1.0)


def gt(x, y):
    if x[0] == 0:
        return False
    if y[0] == 0:
        return True
    if x[1] != y[1]:
        return x[1] > y[1]
    return x[0] > y[0]


def store(x):
    m, e = x
    if m == 0 or e < 0:
        return 0
    if e > 31:
        return (31 << 10) | 1023
    return (e << 10) | (m >> 1)


def report_value(code):
    if code == 0:
        return 0.0
    return math.ldexp(code & 0x3FF, (code >> 10) - 9)


# Fixed point helpers

def sat16(v):
    return np.clip(v, -32768, 32767)


def bitrev8(n):
    return int(f"{n:08b}"[::-1], 2)


BITREV8 = np.array([bitrev8(n) for n in range(256)])


# Window and block power

def window(i_samples, q_samples, taper):
    s_i = np.asarray(i_samples, dtype=np.int64)
    s_q = np.asarray(q_samples, dtype=np.int64)
    h = np.asarray(taper, dtype=np.int64)
    return sat16((s_i * h) >> 11), sat16((s_q * h) >> 11)


def block_power(i_samples, q_samples):
    s_i = np.asarray(i_samples, dtype=np.int64)
    s_q = np.asarray(q_samples, dtype=np.int64)
    return int(np.sum(s_i * s_i + s_q * s_q))


# FFT

BETA = (0, 2, 1, 3)


def twiddle_table(stage):
    length = 1 << (7 - stage)
    size = 4 * length
    p = np.arange(256) % size
    t = (p % length) * np.array(BETA)[p // length]
    w_re = np.array([round(16384 * math.cos(2 * math.pi * k / size)) for k in t], dtype=np.int64)
    w_im = np.array([round(-16384 * math.sin(2 * math.pi * k / size)) for k in t], dtype=np.int64)
    return t != 0, w_re, w_im


TWIDDLES = {s: twiddle_table(s) for s in (1, 3, 5)}


def fft_stages(x_re, x_im, stages=8):
    """Return the pipeline-order output: position n holds bin bitrev8(n).

    Works on the last axis (256), so a batch of blocks can be given at once.
    """
    x_re = np.array(x_re, dtype=np.int64)
    x_im = np.array(x_im, dtype=np.int64)
    for s in range(stages):
        length = 1 << (7 - s)
        shape = x_re.shape[:-1] + (256 // (2 * length), 2, length)
        re = x_re.reshape(shape)
        im = x_im.reshape(shape)
        a_re, b_re = re[..., 0, :], re[..., 1, :]
        a_im, b_im = im[..., 0, :], im[..., 1, :]
        u_re, v_re = (a_re + b_re) >> 1, (a_re - b_re) >> 1
        u_im, v_im = (a_im + b_im) >> 1, (a_im - b_im) >> 1

        # rotate the second half of each lower span by -j
        if s % 2 == 0 and length >= 2:
            half = np.arange(length) >= length // 2
            rot_re = np.where(half, v_im, v_re)
            rot_im = np.where(half, sat16(-v_re), v_im)
            v_re, v_im = rot_re, rot_im

        x_re = np.stack((u_re, v_re), axis=-2).reshape(x_re.shape)
        x_im = np.stack((u_im, v_im), axis=-2).reshape(x_im.shape)

        if s in TWIDDLES:
            active, w_re, w_im = TWIDDLES[s]
            t_re = sat16((x_re * w_re - x_im * w_im) >> 14)
            t_im = sat16((x_re * w_im + x_im * w_re) >> 14)
            x_re = np.where(active, t_re, x_re)
            x_im = np.where(active, t_im, x_im)
    return x_re, x_im


def fft(x_re, x_im):
    """Return the transform in natural bin order."""
    y_re, y_im = fft_stages(x_re, x_im)
    order = np.argsort(BITREV8)
    return y_re[..., order], y_im[..., order]


# Slepian tapers

def slepian(n=256, nw=2.5, k=4):
    """Unit-energy DPSS tapers and their concentrations, largest first."""
    w = nw / n
    index = np.arange(n)
    diagonal = ((n - 1 - 2 * index) / 2.0) ** 2 * math.cos(2 * math.pi * w)
    off = index[1:] * (n - index[1:]) / 2.0
    matrix = np.diag(diagonal) + np.diag(off, 1) + np.diag(off, -1)
    _, vectors = np.linalg.eigh(matrix)
    tapers = vectors[:, ::-1][:, :k].T.copy()

    # fix the signs: even tapers sum positive, odd tapers start positive
    for order in range(k):
        if order % 2 == 0:
            sign = np.sign(tapers[order].sum())
        else:
            sign = np.sign(tapers[order][: n // 2].sum())
        tapers[order] *= sign
        tapers[order] /= np.sqrt(np.sum(tapers[order] ** 2))

    lag = index[:, None] - index[None, :]
    with np.errstate(divide="ignore", invalid="ignore"):
        kernel = np.where(lag == 0, 2 * w, np.sin(2 * math.pi * w * lag) / (math.pi * lag))
    concentrations = np.array([t @ kernel @ t for t in tapers])
    return tapers, concentrations


def quantize_tapers(tapers):
    """16-bit tapers with 15 fraction bits, keeping the exact (anti)symmetry."""
    h = np.round(tapers * 32768.0).astype(np.int64)
    h = np.clip(h, -32768, 32767)
    for order in range(h.shape[0]):
        mirror = h[order][::-1]
        if order % 2 == 0:
            h[order] = np.where(np.arange(h.shape[1]) < h.shape[1] // 2, h[order], mirror)
        else:
            h[order] = np.where(np.arange(h.shape[1]) < h.shape[1] // 2, h[order], -mirror)
    return h


# Engine configuration

@dataclass
class Config:
    tapers: np.ndarray
    lambdas: list
    sqrt_lambdas: list
    beta: list
    ft_u: list
    ft_left: tuple
    ft_right: tuple
    nf_init: tuple
    thr: list
    avg_log2: int = 0
    report_all: bool = True
    det_only: bool = False

    def taper_words(self):
        words = []
        for n in range(256):
            word = 0
            for k in range(4):
                word |= (int(self.tapers[k][n]) & 0xFFFF) << (16 * k)
            words.append(word)
        return words

    def ctrl(self):
        return 1 | (int(self.report_all) << 1) | (int(self.det_only) << 2) | ((self.avg_log2 & 7) << 4)

    def register_writes(self):
        """APB writes (byte address, data) that load this configuration and enable."""
        writes = [(0x00C, pack(self.nf_init))]
        for k in range(4):
            writes.append((0x010 + 4 * k, pack(self.lambdas[k])))
        for k in range(4):
            writes.append((0x020 + 4 * k, pack(self.sqrt_lambdas[k])))
        for k in range(4):
            writes.append((0x030 + 4 * k, pack(self.beta[k])))
        for k in range(4):
            writes.append((0x040 + 4 * k, self.ft_u[k] & 0xFFFF))
        writes.append((0x050, pack(self.ft_left)))
        writes.append((0x054, pack(self.ft_right)))
        for f in range(256):
            writes.append((0x400 + 4 * f, self.thr[f] & 0xFFFF))
        for n, word in enumerate(self.taper_words()):
            writes.append((0x800 + 8 * n, word & 0xFFFFFFFF))
            writes.append((0x804 + 8 * n, word >> 32))
        writes.append((0x004, self.ctrl()))
        return writes


F_TEST_LEVEL = 3 * (100 ** (1 / 3) - 1)


@lru_cache(maxsize=None)
def taper_constants(nw=2.5):
    """Quantized tapers and the programmed constants derived from them."""
    tapers, lambdas = slepian(nw=nw)

    # refuse tapers that sit on a rounding boundary, where another LAPACK could round the other way
    scaled = tapers * 32768.0
    assert np.min(np.abs(scaled - np.floor(scaled) - 0.5)) > 1e-6, "taper on a rounding boundary"
    h = quantize_tapers(tapers)
    energy = np.sum(h.astype(np.float64) ** 2, axis=1) / 2.0 ** 30
    sums = [int(x) for x in h.sum(axis=1)]

    # scale the DC sums by a power of two until they fit 16 bits
    shift = 0
    while max(abs(round(x / 2 ** shift)) for x in sums) > 32767:
        shift += 1
    u = [int(round(x / 2 ** shift)) for x in sums]
    return h, lambdas, energy, u, shift


def standard_config(nf_init=1.0, thr=None, avg_log2=0, report_all=True, det_only=False, f0=F_TEST_LEVEL, nw=2.5):
    h, lambdas, energy, u, _ = taper_constants(nw)
    if thr is None:
        thr = [1024] * 256
    return Config(
        tapers=h,
        lambdas=[from_real(x) for x in lambdas],
        sqrt_lambdas=[from_real(math.sqrt(x)) for x in lambdas],
        beta=[from_real((1 - x) * e) for x, e in zip(lambdas, energy)],
        ft_u=u,
        ft_left=from_real(3 + f0),
        ft_right=from_real(f0 * sum(x * x for x in u)),
        nf_init=nf_init if isinstance(nf_init, tuple) else from_real(nf_init),
        thr=list(thr),
        avg_log2=avg_log2,
        report_all=report_all,
        det_only=det_only,
    )


# Block processing

def eigencoefficients(i_samples, q_samples, tapers):
    """Y[k] for taper k: arrays (re, im) of shape (4, 256) in bin order."""
    x_re, x_im = window(np.asarray(i_samples)[None, :], np.asarray(q_samples)[None, :], tapers)
    return fft(x_re, x_im)


def eigenspectra(y_re, y_im):
    """S_k(f) as internal floats, indexed [k][f]."""
    power = y_re.astype(np.int64) ** 2 + y_im.astype(np.int64) ** 2
    return [[to_float(int(u)) for u in row] for row in power]


def b_terms(power, beta):
    sigma2 = scale(to_float(power), -16)
    return [mul(sigma2, b) for b in beta]


def estimate_bin(s, b, lambdas, sqrt_lambdas, weights=None, check=True):
    """Adaptive estimate S_hat of one bin from its four S_k."""
    clips = monitor.clips
    n = add(s[0], s[1])
    d = TWO
    w = [ZERO] * 4
    for _ in range(3):
        w = []
        p = []
        for k in range(4):
            a_k = mul(lambdas[k], n)
            b_k = mul(b[k], d)
            c_k = mul(sqrt_lambdas[k], n)
            t_k = add(a_k, b_k)
            if n[0] == 0 or t_k[0] == 0:
                w_k = ZERO
            else:
                r_k = recip(t_k)
                if check:
                    assert recip_error(t_k) < RECIP_ERROR_BOUND, f"recip error at {t_k}"
                g_k = mul(c_k, r_k)
                w_k = mul(g_k, g_k)
            w.append(w_k)
            p.append(mul(w_k, s[k]))
        n_next = fsum(p)
        d_next = fsum(w)
        if d_next[0] == 0:
            n, d = ZERO, ONE
        else:
            n = scale(n_next, -d_next[1])
            d = (d_next[0], 0)
    if check:
        assert is_valid(d), f"denominator {d}"
    estimate = mul(n, recip(d))
    if check:
        assert monitor.clips == clips, "exponent left [-128, 127] inside the loop"
    if weights is not None:
        weights.append([value(x) for x in w])
    return estimate


def ftest(y_re, y_im, s_sum, config):
    """Line flag of one bin from its four eigencoefficients (lists of 4 ints)."""
    a_i = sum(int(u) * int(y) for u, y in zip(config.ft_u, y_re))
    a_q = sum(int(u) * int(y) for u, y in zip(config.ft_u, y_im))
    f_i = to_float(abs(a_i))
    f_q = to_float(abs(a_q))
    fa = add(mul(f_i, f_i), mul(f_q, f_q))
    return gt(mul(fa, config.ft_left), mul(s_sum, config.ft_right))


@dataclass
class BlockResult:
    power: int
    b: list
    s: list
    estimate: list
    line: list
    weights: list = field(default_factory=list)
    exponent_range: tuple = (0, 0)


def process_block(i_samples, q_samples, config, keep_weights=False):
    y_re, y_im = eigencoefficients(i_samples, q_samples, config.tapers)
    s = eigenspectra(y_re, y_im)
    power = block_power(i_samples, q_samples)
    b = b_terms(power, config.beta)
    weights = [] if keep_weights else None

    # run the loop alone under the range monitor
    monitor.reset()
    estimate = []
    for f in range(256):
        s_f = [s[k][f] for k in range(4)]
        estimate.append(estimate_bin(s_f, b, config.lambdas, config.sqrt_lambdas, weights))
    exponent_range = (monitor.lowest, monitor.highest)

    line = []
    for f in range(256):
        s_sum = fsum([s[k][f] for k in range(4)])
        line.append(ftest(y_re[:, f], y_im[:, f], s_sum, config))
    return BlockResult(power, b, s, estimate, line, weights or [], exponent_range)


# Averaging, noise floor and reports

def report_word(det, line, seq, f, a):
    return (int(det) << 31) | (int(line) << 30) | ((seq & 63) << 24) | ((f & 255) << 16) | store(a)


def detect(averaged, lines, nf, config, seq):
    """Judge one averaged spectrum. Returns (report words, next noise floor, detections)."""
    words = []
    detections = []
    total = ZERO
    for f in range(256):
        a = averaged[f]
        threshold = scale(to_float(config.thr[f]), -8)
        det = gt(a, mul(threshold, nf))
        total = add(total, nf if det else a)
        detections.append(det)
        if config.report_all or det or (lines[f] and not config.det_only):
            words.append(report_word(det, lines[f], seq, f, a))
    nf_next = add(mul(nf, NF_DECAY), scale(total, -12))
    return words, nf_next, detections


def split_blocks(stream):
    """Block alignment of accepted samples (start, I, Q) after enable.

    Returns the list of complete blocks as (I array, Q array).
    """
    blocks = []
    fill = None
    for start, i_sample, q_sample in stream:
        if fill is None:
            if not start:
                continue
            fill = []
        elif start and fill:
            fill = []
        fill.append((i_sample, q_sample))
        if len(fill) == 256:
            blocks.append((np.array([v[0] for v in fill]), np.array([v[1] for v in fill])))
            fill = []
    return blocks


@dataclass
class EngineResult:
    words: list
    noise_floor: list
    blocks: list
    spectra: list
    detections: list


def run_engine(stream, config, keep_weights=False, progress=None):
    """Report words of an engine enabled once and never flushed."""
    blocks = split_blocks(stream)
    nf = config.nf_init
    floors = [nf]
    words = []
    results = []
    spectra = []
    detections = []
    count = 1 << config.avg_log2
    acc = [ZERO] * 256
    line = [False] * 256
    for index, (i_samples, q_samples) in enumerate(blocks):
        result = process_block(i_samples, q_samples, config, keep_weights)
        results.append(result)
        j = index % count
        for f in range(256):
            if j == 0:
                acc[f] = result.estimate[f]
                line[f] = result.line[f]
            else:
                acc[f] = add(acc[f], result.estimate[f])
                line[f] = line[f] or result.line[f]
        if progress:
            progress(index, len(blocks))
        if j == count - 1:
            averaged = [scale(x, -config.avg_log2) for x in acc]
            seq = len(spectra)
            spectrum_words, nf, detected = detect(averaged, line, nf, config, seq)
            words.extend(spectrum_words)
            spectra.append(averaged)
            detections.append(detected)
            floors.append(nf)
    return EngineResult(words, floors, results, spectra, detections)
