vantaa-sse implementation plan
==============================

The vantaa-sse block is the multitaper spectrum sensing engine of the spectrum-access monitor chip.
It takes 12-bit I/Q samples from the digital front end in blocks of 256, windows each block with four
Slepian tapers, transforms each windowed block with one 256-point pipelined FFT, combines the four
eigenspectra with Thomson's adaptive weights, runs a harmonic F-test on each bin, averages the combined
spectrum over a programmed number of blocks, and compares each bin against its own threshold times a
running noise floor. Reports leave on a 32-bit stream. The block also carries the chip's 128-bit
raw-IQ capture bus through two register stages.

The block is built in IHP SG13G2 at 137.5 MHz (7.2727 ns) and implemented flat, as one level ``sse``
with top module ``sse``. Ports, registers, reports and the TAP are specified in the interface document
(vantaa-sse interface); this document specifies the function bit by bit, and the floorplan, clocking,
power grid and test structures.

Data path
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Memories
     - Rate
   * - Sample intake, ping-pong buffer
     - ``sse_input``
     - ``u_in_ram0``, ``u_in_ram1`` (256x32)
     - one sample a cycle when offered
   * - Taper multiply, block power
     - ``sse_window``
     - ``u_taper_ram`` (256x64, four 16-bit tapers a word)
     - one sample a cycle
   * - 256-point radix-2\ :sup:`2` SDF FFT
     - ``sse_fft``
     - ``u_fft_dl0``, ``u_fft_dl1`` (two-port 256x32, the 128 and 64 delay lines)
     - 256 cycles a taper, 1,024 a block
   * - Eigencoefficient store
     - ``sse_eigen_store``
     - ``u_eig_ram_B_T`` (256x32, bank B = 0, 1, taper T = 0 to 3)
     - the FFT fills one bank while the loop reads the other
   * - Adaptive weighting
     - ``sse_weight_loop`` with ``LANES`` x ``sse_weight_lane``
     - none
     - ``LANES`` taper terms a cycle
   * - Harmonic F-test
     - ``sse_ftest``
     - none
     - one bin a cycle
   * - Block averaging
     - ``sse_average``
     - ``u_avg_ram`` (256x32)
     - read-modify-write a bin
   * - Detection and reports
     - ``sse_detect``
     - ``u_thr_ram`` (256x16)
     - 32-bit report stream

A block moves through the engine as follows. ``sse_input`` writes 256 samples into a free input bank.
Once the bank is full and a bank of the eigencoefficient store is free, ``sse_window`` reads the input
bank four times, once a taper, and feeds the FFT one windowed sample a cycle. During the first pass it
also sums the block power P. The FFT output is written at the bit-reversed address, so each taper RAM
holds its bin values in natural order. When all four tapers are written, the bank is handed to the
weighting loop together with its P. The loop reads each bin's four eigencoefficients once a group,
iterates three times, and hands each bin's estimate to ``sse_average``, which accumulates it in
``u_avg_ram``. On the last block of an average, ``sse_detect`` compares each averaged bin with its
threshold and queues a report.

Throughput
~~~~~~~~~~

At ``LANES`` = 2 the loop takes 256 bins x 4 tapers x 3 iterations / 2 = 1,536 cycles a block and sets
the rate, because the four FFT passes take 1,024 cycles. The engine then sustains 137.5 MHz / 1,536 x 256
= 22.9 MS/s against the front end's 20 MS/s. At ``LANES`` = 4 the loop takes 768 cycles and the FFT sets
the rate at 34 MS/s. The RTL supports ``LANES`` = 2 and 4. ``LANES`` = 3 would split the four taper terms
of a bin unevenly over cycles, and the RTL refuses it at elaboration.

Number formats
--------------

Samples and fixed-point values
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Samples are 12-bit two's complement, I in ``smp_data[23:12]`` and Q in ``smp_data[11:0]``. Tapers are
16-bit two's complement with 15 fraction bits. The FFT carries 16-bit two's complement I and Q.
In what follows, ``>>>`` is an arithmetic right shift (rounding toward minus infinity), ``>>`` a
logical one, and ``sat16(v)`` limits v to the range -32,768 to 32,767.

Internal floating point
~~~~~~~~~~~~~~~~~~~~~~~

The weighting loop, F-test, averager and detector use one internal format with an 11-bit mantissa
m and an 8-bit two's complement exponent e. Its value is m x 2^(e-10). A non-zero value has m in
[1024, 2047], so it lies in [2^e, 2^(e+1)). Zero has m = 0, and is always written with e = 0. Packed in 19
bits, e is in bits 18:11 and m in bits 10:0. The register file, ``u_avg_ram`` and the programmed
constants use this packing.

The format keeps the 10-bit mantissa of the reference design (Wideband spectrum sensing processor for
cognitive radios, section IV-B) and adds one guard bit, so every multiply is 11 bits by 11 bits. The
exponent is wider than that design's 5 bits, because weights, products and sums inside the loop span
far more than 32 octaves (see `Exponent range`_).

Every result passes through ``fix``: an exponent above 127 saturates to m = 2047, e = 127, and an
exponent below -128 gives zero.

Report format
~~~~~~~~~~~~~

Reports carry a 15-bit value with a 10-bit mantissa M and a 5-bit unsigned exponent E, as in the
reference design: value M x 2^(E-9), M in [512, 1023], zero all zero. An internal value x converts as
``store(x)``: zero, or e below 0, gives 0; e above 31 gives E = 31, M = 1,023; otherwise E = e and
M = m >> 1.

Operations
~~~~~~~~~~

All operations truncate, and all operands of sums are non-negative.

``to_float(u)``, u an unsigned integer
  Zero gives zero. Otherwise p = floor(log2 u), m = u >> (p-10) when p >= 10 and u << (10-p) when p < 10,
  and e = p.

``scale(x, k)``
  Zero stays zero. Otherwise e + k, through ``fix``.

``mul(x, y)``
  Zero if either is zero. Otherwise q = m_x m_y. If q >= 2^21, m = q >> 11 and e = e_x + e_y + 1; else
  m = q >> 10 and e = e_x + e_y. Then ``fix``.

``sum(x_1 .. x_n)``, n = 2 or 4
  Zero terms are dropped, and a sum of no terms is zero. e_max is the largest exponent left. Each
  mantissa is shifted right by e_max - e_i (an 11-bit value shifted by 11 or more is 0), and the
  shifted mantissas are added exactly. With p = floor(log2 s) (10 to 12), m = s >> (p-10) and
  e = e_max + p - 10. Then ``fix``. A two-input add is ``sum`` with n = 2.

``recip(x)``, x non-zero
  A 32-entry seed table is indexed by i = m[9:5]: Y0(i) = floor(2^21 / (1,040 + 32 i)), which lies
  between 1,032 and 2,016. One Newton-Raphson step follows (Wideband spectrum sensing processor for
  cognitive radios, section IV-C): T = m Y0 (22 bits), V = (2^22 - T) >> 10 (12 bits), and
  Y1 = (Y0 V) >> 11. Then m_r = min(Y1, 2047) and e_r = -e - 1 when Y1 >= 1024, or m_r = 2 Y1 and
  e_r = -e - 2 when Y1 < 1024 (for every mantissa Y1 lies in [1024, 2047], so neither limit is
  reached). Then ``fix``. The result is never above 1/x, and its relative error is below
  1.5 x 2^-10 (largest 1.41 x 2^-10, at m = 2,006).

``gt(x, y)``
  True when x is non-zero and either y is zero, e_x > e_y, or e_x = e_y and m_x > m_y.

Window and block power
----------------------

For taper k (0 to 3) and sample n, with s = I or Q of sample n and h = h_k(n), the FFT input is
``sat16((s h) >>> 11)``, for I and Q alike. ``u_taper_ram`` word n holds h_3(n), h_2(n), h_1(n),
h_0(n) from bit 63 down, 16 bits each. A taper normalised to unit energy and held with 15 fraction
bits therefore enters the FFT with a gain of 16.

The block power is P = sum over n of (I_n^2 + Q_n^2), the raw samples' energy, as a 32-bit unsigned
integer (at most 256 x 2^23 = 2^31). It is taken during the first taper pass.

FFT
---

The FFT is a decimation-in-frequency radix-2\ :sup:`2` single-path delay feedback pipeline with eight
radix-2 stages s = 0 to 7. Stage s works on pairs L_s = 2^(7-s) apart (128, 64, ..., 1), so its delay
line holds L_s words. The two longest delay lines are the two-port macros, and the other six (63
words of 32 bits, 2,016 flip-flops) are registers.

The arithmetic is defined on the array x(0..255) of one taper pass, in input order. Stage s takes
each n whose bit 7-s is 0, with a = x(n) and b = x(n + L_s), and forms

* u = (a + b) >>> 1 and v = (a - b) >>> 1, for I and Q separately;
* for even s, where n mod L_s >= L_s / 2, v becomes -j v, that is (v_Q, sat16(-v_I));
* x(n) = u and x(n + L_s) = v.

After stages 1, 3 and 5, every x(n) is multiplied by a twiddle factor. With the block size
B = 4 L_s, p = n mod B, quadrant q = p div L_s and r = p mod L_s, the exponent is t = r beta(q), where
beta(0..3) = 0, 2, 1, 3. For t = 0 the value is kept as it is. Otherwise, with
W = (round(16,384 cos(2 pi t / B)), round(-16,384 sin(2 pi t / B))),

* re = sat16((x_I W_I - x_Q W_Q) >>> 14);
* im = sat16((x_I W_Q + x_Q W_I) >>> 14).

After stage 7, x(n) is the transform's bin bitrev8(n), where bitrev8 reverses the eight address bits.
Each butterfly halves its result, so the transform is scaled by 1/256 in total and cannot overflow
while every input's magnitude stays below 2^15, which the window guarantees:
Y_k(f) is about (1/256) sum_n x_k(n) e^(-2 pi j f n / 256).

Eigencoefficients and sigma^2
-----------------------------

Bank word f of taper k holds Y_k(f), Q in bits 15:0 and I in bits 31:16. The loop forms the eigenspectrum
S_k(f) = to_float(Y_I^2 + Y_Q^2), at most 2^31.

sigma^2 is the block's variance in the units of S_k. With unit-energy tapers held with 15 fraction
bits, the window's gain of 16 and the FFT's 1/256 give S_k = (1/256) \|sum_n s_n H_k(n)\|^2, whose mean
for white noise is (1/256) P / 256. So sigma^2 = P x 2^-16 x E_h, where E_h is the taper energy (1.0
for unit-energy tapers). The exponent offset -16 is fixed, and the constant is folded into the
programmed value beta_k = (1 - lambda_k) E_h, so that

  B_k = mul(scale(to_float(P), -16), beta_k)

is formed once a block. The FFT's first pass of block n+1 ends while the loop still works on block n,
so P is held per bank in the eigencoefficient store, and the loop keeps two sets of B_k: the set in
use and the set being formed from the next bank's P, which takes over when that bank's bin 0 enters
the loop.

Adaptive weighting
------------------

The loop carries each bin's estimate as a numerator N and a denominator D (Percival and Walden's
adaptive multitaper estimate). lambda_k, sqrt(lambda_k) and beta_k are programmed constants (register
file). For each bin:

1. Start: N = sum(S_0, S_1) and D = 2 (m = 1024, e = 1).
2. Three iterations. For each taper k:

   * a_k = mul(lambda_k, N), b_k = mul(B_k, D), c_k = mul(sqrt(lambda_k), N);
   * t_k = sum(a_k, b_k);
   * where N or t_k is zero, w_k = 0; otherwise g_k = mul(c_k, recip(t_k)) and w_k = mul(g_k, g_k);
   * p_k = mul(w_k, S_k).

   Then N' = sum(p_0, p_1, p_2, p_3) and D' = sum(w_0, w_1, w_2, w_3). Where D' is zero, the bin
   continues with N = 0 and D = 1 (m = 1024, e = 0). Otherwise N = scale(N', -e_D') and D = D' with
   e = 0, so that D lies in [1, 2) and N in the range of S.
3. Estimate: S_hat = mul(N, recip(D)).

So w_k = lambda_k N^2 / (lambda_k N + B_k D)^2, and the weight is unchanged by scaling N and D together.
An all-zero block gives an all-zero spectrum, and a bin whose S_0 and S_1 are both zero returns zero.
With the constants of real tapers (lambda_k from 2^-30 to 1, sqrt(lambda_k) its square root, and
beta_k = (1 - lambda_k) E_h with E_h from 0.5 to 2), a bin whose S_k are all equal returns that value
to within 7.5 x 2^-10 whatever the block power, and to within 1.5 x 2^-10 when the value is a power of
two. Constants that saturate the weights break this rule.

Exponent range
~~~~~~~~~~~~~~

S_k spans 2^0 to 2^31, and sigma^2 reaches 2^15 in a full-scale block, so B_k reaches 2^15 x beta_k.
The smallest weights belong to taper 3 in quiet bins beside a strong block: with sigma^2 = 2^14.8 and
S_k = 16, w_3 is about 2^-13, and bins whose estimate falls well below one LSB take it to about 2^-44.
With a full-scale carrier and quiet bins in one block (model case ``range``), every exponent formed in
the loop lies between -44 and 22. A 5-bit exponent would flush such weights and products to zero
before the renormalisation, so the loop keeps 8 bits, and only ``store`` returns to 5 bits.

Loop timing
~~~~~~~~~~~

The loop keeps 4 x ``LANES`` bins in flight, so each bin returns to the loop's entry every 16 cycles.
Bins are taken in groups of 4 x ``LANES`` consecutive bins. A group passes three times round the
16-cycle ring (48 cycles), and the next group follows at once, so 256 bins take 256 / (4 x ``LANES``)
x 48 cycles. The stage table is given under `Loop stage table`_.

Loop stage table
~~~~~~~~~~~~~~~~

Cycles in the first table are counted from the cycle in which a bin's first half is held in the
entry registers, which hold N, D, the lanes' S_k and the lanes' lambda_k and sqrt(lambda_k). At
``LANES`` = 2 a bin enters in two halves on consecutive cycles, tapers 0 and 1 first and tapers 2 and
3 second, so a lane stage gives one cycle for each half. At ``LANES`` = 4 a bin enters whole. No
register stage holds more than one 11 x 11 multiply or one floating-point add with its
normalisation.

.. list-table:: Recurrence
   :header-rows: 1

   * - Step
     - Registers
     - ``LANES`` = 2
     - ``LANES`` = 4
   * - Entry of N, D, S_k and the taper constants
     - ``entry_num``, ``entry_den``, ``entry_spectrum``, ``lane_lambda``, ``lane_sqrt_lambda``
     - 0, 1
     - 0
   * - a_k = mul(lambda_k, N), b_k = mul(B_k, D), c_k = mul(sqrt(lambda_k), N)
     - ``prod_a``, ``prod_b``, ``prod_c``
     - 1, 2
     - 1
   * - t_k = sum(a_k, b_k)
     - ``total``
     - 2, 3
     - 2
   * - Seed Y0 and V = (2^22 - m Y0) >> 10
     - ``seed``, ``step``
     - 3, 4
     - 3
   * - recip(t_k) from Y1 = (Y0 V) >> 11
     - ``inverse``
     - 4, 5
     - 4
   * - g_k = mul(c_k, recip(t_k)), or 0 where t_k is 0
     - ``gain``
     - 5, 6
     - 5
   * - w_k = mul(g_k, g_k)
     - ``square``
     - 6, 7
     - 6
   * - p_k = mul(w_k, S_k)
     - ``term``, ``weight``
     - 7, 8
     - 7
   * - First half's p_k and w_k held
     - ``term_hold``, ``weight_hold``
     - 8
     - none
   * - Largest exponents of N' and D'
     - ``top_term_exp``, ``top_weight_exp``
     - 9
     - 8
   * - N' and D' aligned, added and normalised
     - ``norm_num``, ``norm_den``
     - 10
     - 9
   * - N = scale(N', -e_D'), D in [1, 2), or N = 0 and D = 1
     - ``pair_num[0]``, ``pair_den[0]``
     - 11
     - 10
   * - Pair waiting for its bin
     - ``pair_num[1..]``, ``pair_den[1..]``
     - 12 to 15
     - 11 to 15
   * - Pair back in the entry registers
     - ``entry_num``, ``entry_den``
     - 16
     - 16

The return latency is 16 cycles at both ``LANES`` values, exactly one turn of the ring. The new pair
is ready in cycle 11 at ``LANES`` = 2 and in cycle 10 at ``LANES`` = 4, and must be offered to the
entry in cycle 15, so the recurrence has 4 and 5 cycles of slack. You can therefore add up to that many
register stages to the recurrence by shortening the pair's delay line, and the ring length does not
change. The S_k of each half leave the lane with p_k and return to the entry through 8 registers.
The assertion ``a_round_trip`` in ``sse_weight_loop`` checks in simulation that every pair reaches the
entry in the cycle in which its bin comes round again.

The read side and the outputs are timed from the cycle r in which ``rd_en`` is high for the bin. The
macros read at the end of cycle r, and the eigencoefficient store registers their outputs, so the
bin's four words are on ``rd_data_re`` and ``rd_data_im`` in cycle r + 2. The loop registers them at
the end of that cycle, with no logic in front but the load enable.

.. list-table:: Read side and outputs
   :header-rows: 1

   * - Step
     - ``LANES`` = 2
     - ``LANES`` = 4
   * - ``rd_en``, ``rd_addr``
     - r
     - r
   * - ``rd_data_re``, ``rd_data_im`` from the store
     - r + 2
     - r + 2
   * - Data register
     - r + 3
     - r + 3
   * - Squares of I and Q
     - r + 4, r + 5
     - r + 4
   * - S_k = to_float(Y_I^2 + Y_Q^2)
     - r + 5, r + 6
     - r + 5
   * - Entry, N = sum(S_0, S_1) and D = 2 (cycle 0 above)
     - r + 6, r + 7
     - r + 6
   * - Largest exponent of the F-test sum
     - r + 7
     - r + 6
   * - ``ft_valid`` with the coefficients and ``ft_sum_s``
     - r + 8
     - r + 7
   * - Final pair out of the ring (cycle 48 above)
     - r + 54
     - r + 54
   * - Seed and V of recip(D)
     - r + 55
     - r + 55
   * - recip(D)
     - r + 56
     - r + 56
   * - ``est_valid`` with S_hat = mul(N, recip(D))
     - r + 57
     - r + 57
   * - ``rd_release`` after bin 255
     - r + 3
     - r + 3

A group of 4 x ``LANES`` bins is read one bin every 4 / ``LANES`` cycles, and groups start 48 cycles
apart. The first group of a bank starts only once ``rd_bank_valid`` has been high for three cycles
since the last ``rd_release``, because B_k is formed from ``rd_power`` one taper a cycle in the
meantime. In steady state the next bank is valid long before its first group is due, so the groups
of consecutive blocks follow each other without a gap.

Harmonic F-test
---------------

The F-test tests each bin for a line component (Thomson's harmonic F-test). With the programmed taper
DC values U_k (16-bit two's complement, the sums of h_k(n) divided by one common power of two so that
they fit, which leaves the test unchanged, and zero for the odd tapers), the
regression on a line component is

  A_I = sum_k U_k Y_{k,I}, A_Q = sum_k U_k Y_{k,Q}  (exact integers),

and F = (K-1) \|A\|^2 / (sum_k U_k^2 x sum_k \|Y_k\|^2 - \|A\|^2) with K = 4. A bin is flagged as a line when F
exceeds a threshold F_0. Rearranged so that no division is needed, the bin is flagged when

  gt(mul(fa, f_left), mul(SY, f_right))

with fa = sum(mul(to_float(abs A_I), to_float(abs A_I)), mul(to_float(abs A_Q), to_float(abs A_Q))),
SY = sum(S_0, S_1, S_2, S_3), f_left = K - 1 + F_0 and f_right = F_0 sum_k U_k^2 (both programmed).
The F-test takes a bin's four eigencoefficients when the loop first reads the bin.

Averaging
---------

An average covers 2^A blocks, where A is ``CTRL.AVG_LOG2`` (0 to 7). ``u_avg_ram`` word f holds the
running sum in bits 18:0 and the OR of the bin's line flags in bit 31. On block j of an average,
j = 0 writes acc = S_hat and line = flag, and later blocks write acc = sum(acc, S_hat) and
line = line OR flag. On the last block, j = 2^A - 1, the averaged value is a(f) = scale(acc, -A),
and it goes to detection with its line flag. The F-test takes A once a block, as the block's bin 0
reaches its last stage, and passes it with each bin's first and last flags, so every bin of a block
is judged, accumulated and scaled under the same A. A write of ``AVG_LOG2`` in mid-block applies from
the next block, and the block count carries on, so at most one spectrum mixes two lengths and it
holds only blocks of the current average.

Noise floor and detection
-------------------------

The noise floor NF is an internal float, set to ``NF_INIT`` when the engine is enabled. Averaged
spectrum t is judged against NF_t bin by bin:

* the threshold T(f) is 16 bits unsigned with 8 fraction bits (``u_thr_ram``), so
  thr(f) = scale(to_float(T(f)), -8);
* the bin is detected when gt(a(f), mul(thr(f), NF_t));
* M = sum(M, d(f)) in bin order from M = 0, with d(f) = NF_t for a detected bin and a(f) otherwise.

After bin 255, NF_(t+1) = sum(mul(NF_t, 15/16), scale(M, -12)), where 15/16 is m = 1920, e = -1, and
-12 divides by 256 bins and by 16. Detected bins thus count at the old floor, so a strong carrier does
not raise it. The floor rises only through undetected bins and does not rise while every bin is
detected. ``NF_INIT`` must therefore lie above the noise level divided by the smallest threshold, and
after a rise of the noise beyond the thresholds the engine must be enabled again with a new
``NF_INIT``. ``NOISE_FLOOR`` reads NF.

Reports
-------

For each bin of an averaged spectrum, the detector queues a report word (vantaa-sse interface,
Report stream): every bin when ``CTRL.REPORT_ALL`` is 1, otherwise only bins that are detected or
flagged as lines. With ``CTRL.DET_ONLY`` set and ``REPORT_ALL`` clear, it queues only detected bins, so
a bin flagged as a line but not detected gives no report. The push term is thus
``j5_valid`` and (``REPORT_ALL`` or detected or (line and not ``DET_ONLY``)), read from the register in
the cycle that judges the bin, so a write of either bit applies from the bin judged in the ``clk``
cycle after the write is served. The report word's fields, the noise floor, ``SEQ``, ``SPECTRA`` and
the queue's flow control do not depend on the bit. ``ID`` reads 0x5353_0101 from release 1.4, whose
low byte, the revision, tells a block with ``DET_ONLY`` (0x01) from one without (0x00).

The report queue holds two groups of reports behind the output register at ``LANES`` = 2 (16 words)
and four groups at ``LANES`` = 4 (64 words). The loop starts a group of bins only when the queue has
room for every report that the groups already started can still produce, so back-pressure on the
report stream stalls the engine at a group boundary and never drops a report. At four lanes a group
starts every 64 cycles while up to four groups still owe reports, and a smaller queue would hold the
loop below the FFT's rate (1,162 cycles a block with 32 words and 1,632 with 16, against 1,024 with
64, in simulation of the workload).

Sample intake
-------------

``smp_ready`` is high while the engine runs and an input bank is free. After ``rst_n``, after the engine
is enabled, and after MBIST, samples are accepted and discarded until one arrives with ``smp_start``
high; that sample is written at address 0. An accepted sample with ``smp_start`` high in mid-block
discards the partial block and restarts the fill at address 0 of the same bank. After sample 255 the
bank is full; the next accepted sample goes to the other bank at address 0 whether or not
``smp_start`` is high, and a sample with ``smp_start`` high is expected there.

Halting, MBIST and tables
-------------------------

Clearing ``CTRL.ENABLE`` and an MBIST start both flush the data path: ``smp_ready`` drops in the next
cycle, and all work in flight is discarded, the partial average included. A report word already
offered on ``rpt_data`` stays there until it is taken. An MBIST start takes the macros 4 cycles after the
flush. The table windows are open only while the engine is disabled and not in MBIST.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 6.6666 ns from release 1.5 (7.2727 ns up to release 1.4); 40 ns in shift
     - data path, capture bus, MBIST, register file
   * - ``pclk``
     - 20 ns (40 ns in shift)
     - APB interface
   * - ``tck``
     - 50 ns
     - TAP

The three clocks are asynchronous to one another in every mode but shift, where the tester drives
``clk`` and ``pclk`` from one 25 MHz source. Each domain has its own active-low reset, asserted
asynchronously and released through a two-stage reset synchronizer in its own domain, except
``trst_n``, which acts on the TAP asynchronously when asserted and when released (IEEE 1149.1 holds TMS
high while it rises, so the controller leaves Test-Logic-Reset on the first rising ``tck`` edge). In the
scan modes ``scan_mode`` bypasses the synchronizers.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - all three at speed
   * - ``shift``
     - 1
     - 1
     - ``clk`` and ``pclk`` one 40 ns clock with two trees, lockup latches timed
   * - ``capture``
     - 1
     - 0
     - ``clk`` 6.6666 ns (7.2727 ns up to release 1.4), ``pclk`` 20 ns
   * - ``mbist``
     - 0
     - 0
     - the macros' BIST enable held at 1 by case analysis
   * - ``tap``
     - 0
     - 0
     - ``tck`` 50 ns with the data path running

Clock gating
~~~~~~~~~~~~

Most of the block's power goes into clocking registers that hold no live data: outside the 15
MBIST collars no register clock was gated up to release 1.1, so every data-path register took every
``clk`` edge in every mode. From release 1.2 the data path's clock is gated by the kit's integrated
clock gate ``sg13g2_slgcp_1``. It is a latch-based gate with its test control ahead of the latch:
the latch takes ``GATE`` or ``SCE`` while ``CLK`` is low, and ``GCLK`` follows ``CLK`` while the latch
holds 1. Both ``GATE`` and ``SCE`` therefore have setup and hold to the rising edge at ``CLK``.

.. list-table:: Clock gates
   :header-rows: 1

   * - Registers
     - Gates
     - Enable
   * - FFT input register and the data of each of the eight stages (delay lines, butterfly and
       twiddle registers)
     - 1 in the RTL (``u_fft.u_data_gate``)
     - ``running``: a taper is entering, or part of one is still inside (``!flush && (fft_in_valid
       || busy != 0)``)
   * - Weighting loop data stages: read, square, S\ :sub:`k` and F-test terms; ring entry of each
       lane; sums and pairs; estimate
     - 5 in the RTL (``u_front_gate``, ``g_lane[j].u_gate``, ``u_sum_gate``,
       ``u_estimate_gate``)
     - ``busy``: a bin is anywhere in the loop
   * - Window's taper, product, energy and output registers
     - 1 in the RTL (``u_window.u_data_gate``)
     - a block is being read or is in the window's pipeline (``active`` or any ``valid`` bit)
   * - F-test regression, amplitude, square, power and left-hand side stages
     - 1 in the RTL (``u_ftest.u_data_gate``)
     - a bin is at the input of any of these stages (``ft_valid``, ``s1_enter`` or ``s1_valid`` to
       ``s4_valid``)
   * - Data stages inside each weighting lane
     - 1 a lane (``u_lane.u_gate``)
     - a value is at the lane's input or in any of its first six stages, which are the inputs of
       its seven stages
   * - Registers that the RTL writes with an enable, in sets of at least eight bits
     - inferred by synthesis
     - the RTL's own enable
   * - MBIST collars' compare registers (unchanged)
     - 15 in the RTL
     - ``bist_en``

The capture bus's two stages, every control register (valid bits, counters, states) and the power
register and B\ :sub:`k` chain of the loop stay on the free-running clock. B\ :sub:`k` must be formed
before a bank's first bin enters the ring, so that chain runs while the loop is empty.

A gated register has no reset, and its contents matter only beside a valid bit that lives on the
free-running clock. Each gated stage loads in every cycle while its enable is high, and holds while
it is low, where it would otherwise load zeros or stale data. An idle spell follows a drain or a
flush, and the FFT restarts its position counters at zero after every idle spell, so whatever the
spell leaves in a stage is overwritten before the next live frame reaches that stage. In the loop and
the lanes every valid bit is part of the enable, so no live value is ever held.

Each gate's enable holds the valid bit at the input of every stage that it drives, so a stage loads
in every cycle in which a live value arrives. The window starts a block only while the FFT is idle or
in the cycle after the previous taper's last sample (``fft_idle`` and ``at_end`` in its start
condition), and the FFT asserts that a taper enters whole from position zero, so the FFT never
advances through a gap between two blocks with live data inside.

In normal operation the FFT gate is open while a taper passes through, and the loop and lane gates
while bins are in the loop. A flush or a reset clears the valid bits on the free-running clock,
asynchronously for a reset, so both act with the gates closed, and the gates close in the cycle after.
An MBIST start flushes the data path before the sequencer takes the macros, so ``running`` and
``busy`` are low and every data-path gate stays closed for the whole march, while the collars' gates
open with ``BIST_EN``.

Every gate's ``SCE`` takes ``scan_en``: the RTL connects it for the gates that it places, and the
floorplan stage connects it for the gates that synthesis infers, which synthesis ties low. Shift
therefore clocks every flop. In capture ``scan_en`` is 0 and each gate follows its functional enable,
which comes from scan flops and so is loaded by the shift. ``scan_en`` is held at 0 by case analysis in
``func``, ``capture``, ``mbist`` and ``tap``. In ``shift`` it is an input timed with its 16 ns budget,
so its arrival at every scan flop's ``SCE`` and at every gate's ``SCE`` is checked there at every
corner. The tester changes ``scan_en`` only while ``clk`` and ``pclk`` are low between shift pulses,
and starts the capture pulses no earlier than one shift period after it falls.

The enable must settle before the rising edge at the gate's ``CLK`` pin, which comes earlier than the
edge at its registers by the delay of the tree behind the gate, and must hold past that edge. Static
timing checks both as clock gating checks on every gate in every mode and corner. The tree builder
builds a tree behind each gate and balances the gated leaves against the free-running ones, and the
gates are placed beside the registers that they drive. It aims the leaves at 0.12 ns of slew at the
registers' clock pins (slow corner, nominal wires), inside sign-off's limit of 0.15 ns at the typical
corner; its own aim from the libraries gave 85 ps and larger leaf buffers.

A gate's branch leaves the ``clk`` tree near its root, so launch and capture share only the first
buffers, and the 5% timing derates put an early arrival at a gated register about 0.17 ns before a
late one at a free-running register of the same nominal latency. The F-test's products run from its
free-running half-rate phase register into registers behind its gate, and in release 1.2 these were
the worst setup paths (+0.102 ns, run F6). The tree script therefore puts delay buffers before the
clock pin of the gates listed in ``CTS_DELAY_GATES`` (the F-test's data gate) until the mean early
arrival at the gate's registers reaches the latency midpoint of ``clk``. One buffer does it.

Crossings
~~~~~~~~~

Every APB access crosses into the ``clk`` domain through a four-phase request and acknowledge
handshake over two-stage synchronizers. Address, data and command are held in flip-flops without
reset, loaded only while both sides are idle, and stable while the request is up.

Each domain keeps a copy of the other domains' resets that it must react to: ``clk`` of the ``pclk``
reset and of ``trst_n``, ``pclk`` of ``rst_n``, and ``tck`` of the ``clk`` reset. A copy is an
``sse_sync`` that the other reset clears at once, so that even a short reset is caught, followed by
two reset-free stages of the receiving clock. Decision logic reads only the last stage, so every
register of a domain sees one value of the copy at each edge, and a reset that falls inside a setup
window cannot split a decision. The copy falls two edges of the receiving clock after the reset
asserts and rises four edges after the reset's own synchronizer releases. The reset-free stages hold
the copy's value through the receiving domain's own reset.

The ``clk`` side clears its handshake state synchronously while its copy of ``preset_n`` is low, and
a request that it accepts in the two cycles before the copy falls is served whole, so a write either
completes whole or never starts. A ``preset_n`` clears the request itself, so the ``clk`` side re-arms
on the low request and needs no other reset of its armed flag. The ``pclk`` side answers
``apb_pslverr`` without a wait state while its copy of ``rst_n`` is low. The TAP's MBIST request
crosses the same way into ``clk``, and MBIST starts only on a request that rises while both domains
are out of reset.

Status returns to ``tck`` as held data qualified by a synchronized done flag. The TAP copies the fail
bits once, as its synchronized done rises, and shows ``DONE`` only after done has stayed high for three
more ``tck`` edges. ``rst_n`` clears done and the fail bits together at any phase of ``tck``, so a
copy that it tears is taken on an edge after which done is seen low within two edges, and is never
shown. After ``rst_n`` a read shows either the last result whole or ``DONE`` 0. Every crossing is
bounded with ``set_max_delay -ignore_clock_latency`` of the destination period and
``set_false_path -hold``.

Test
----

Scan is eight chains over every flop outside the TAP, the capture-bus stages included, balanced to
within 1% and stitched in placement order after the first global placement. A lockup latch
(``sg13g2_dllrq_1``) sits wherever a chain passes between the ``clk`` and ``pclk`` trees. Clock gates
take ``scan_en`` on their test enable.

MBIST runs March C- (10N) on all 15 macros at once through their BIST ports, with one solid data
background: up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); down(r0). The sequencer
broadcasts the element, address and background, and each macro's collar drives its macro and
compares its own read data. The two-port macros run the march on port A, and port B reads the same
word in every read cycle, so a fault on either read path is seen. Port B's write path is not used by
the engine and is not tested. ``MEN`` and ``BIST_MEN`` are low for one cycle on each side of each
``BIST_EN`` change. 256 words at 10 operations take 2,560 cycles, and a run takes 2,571 ``clk`` cycles
from the synchronized start to ``DONE``. A table access that the ``clk`` side of the APB interface
takes no later than the start cycle is served, and the sequencer waits for it before it takes the
macros, which normally leaves exactly 4 cycles after the flush. A table access taken later finds
``MBIST_BUSY`` set and is refused with ``apb_pslverr``. A served access completes before the march,
which then overwrites it, so the register file holds both tables' loaded flags clear for as long as
MBIST is busy and ``TABLES_INVALID`` stays set until both entry 255 words are written after the run.

Size
----

The first synthesis of the whole block at ``LANES`` = 2 (run S1) gave 70,039 cells,
10,807 of them registers, and 1,085,800 um\ :sup:`2` of standard cells beside the macros' 858,214
um\ :sup:`2`. The requirements planned about 33,000 placed cells as an estimate until trial synthesis.
``LANES`` = 2 is the smallest value in the accepted range and so the nearest to that estimate, and at
``LANES`` = 4 the loop alone grows from about 24,700 to 39,300 cells. The planned size is therefore
corrected to about 70,000 synthesized cells, and the design is neither padded nor cut to reach a
figure.

.. list-table:: Cells by unit, synthesis with the units kept apart (run H1)
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um\ :sup:`2`)
   * - ``sse_weight_loop`` with two lanes
     - 23,493
     - 349,153
   * - ``sse_fft``
     - 21,359
     - 335,688
   * - ``sse_ftest``
     - 8,877
     - 101,247
   * - ``sse_detect``
     - 4,978
     - 80,231
   * - ``sse_window``
     - 2,807
     - 39,798
   * - ``sse_apb``
     - 2,864
     - 51,229
   * - ``sse_average``
     - 1,771
     - 31,432
   * - MBIST sequencer and 15 collars
     - 1,947
     - 53,888
   * - the rest (input, eigencoefficient store, TAP, capture bus, synchronizers)
     - 1,930
     - 46,471
   * - Total
     - 70,026
     - 1,089,137

The cell count is about 1.6 times the 45,000 cells that the design review estimated, while the area is
close to its 1.0 mm\ :sup:`2`, because the kit has no full adder and its multipliers and normalisers are built
from many small cells. Registers are about 45% of the loop's and half of the FFT's area. The F-test's
exact four-term regression sums are most of its size.

Floorplan
---------

The core is a 3:2 rectangle, long side west-east, sized once at the RTL freeze for 53% starting
utilization with the macros. The frozen netlist's 1,085,824 um\ :sup:`2` of cells and the macros'
858,214 um\ :sup:`2` need 3.668 mm\ :sup:`2` at 53%. A 3:2 rectangle of that area is 2,345.5 x
1,563.7 um, which rounds down to 4,886 sites of 0.48 um and 413 rows of 3.78 um, a core of 2,345.28 x
1,561.14 um (53.1%). A margin of 21 sites (10.08 um) and 3 rows (11.34 um) gives a die of 2,365.44 x
1,583.82 um, or 3.746 mm\ :sup:`2`.

.. list-table:: Outline
   :header-rows: 1

   * - Setting
     - Lower left (um)
     - Upper right (um)
   * - ``DIE_AREA``
     - 0, 0
     - 2,365.44, 1,583.82
   * - ``CORE_AREA``
     - 10.08, 11.34
     - 2,355.36, 1,572.48

The flow settings hold these numbers, so the outline, the signal pins, the supply pins and the power
sources of the sign-off configuration stay where a chip top expects them when the netlist changes.
The floorplan stops if the starting utilization rises over 55%. The floorplan check holds the layout
to the frozen outline and the sign-off configuration's sources to the supply pins, and prints the
starting and final utilization that the README reports. Every macro and pin position is computed
from the outline.

.. list-table::
   :header-rows: 1

   * - Place
     - Macros, west to east
     - Orientation, pin edge
   * - North row, along the north edge
     - ``u_in_ram0``, ``u_taper_ram``, APB pin gap, ``u_avg_ram``, ``u_thr_ram``
     - R0, pins south
   * - South row, along the south edge
     - ``u_in_ram1``, ``u_fft_dl0``, ``u_fft_dl1``, TAP and scan pin gap
     - MX, pins north
   * - Centre, upper row
     - ``u_eig_ram_0_0`` to ``u_eig_ram_0_3``
     - R0, pins south
   * - Centre, lower row
     - ``u_eig_ram_1_0`` to ``u_eig_ram_1_3``
     - MX, pins north

No macro is rotated by 90 degrees, because the macros' Metal4 supply bars must cross the horizontal
Metal5 straps. Channels between macros are at least 40 um, and soft placement blockages keep logic out
of them. The weighting lanes and the F-test sit in the channel between the two centre rows, so the
eight read buses stay short. The window and the FFT sit in the west part of the core between the
input RAMs, the taper RAM and the delay-line macros, and the averager and detector at the east end.

Samples enter at the middle of the west edge and reports leave at the middle of the east edge. The
capture bus enters the west edge at the height of the north logic band, crosses it, and leaves the east
edge at the same height. Its two stages are held in placement regions centred at one third and two
thirds of the core width, so each of the three segments has a third of the width (about 780 um) and a
whole cycle for wire and buffers. APB pins are on the north edge in the gap of the north row, and the
TAP and scan pins on the south edge in the gap of the south row. Signals use Metal1 to Metal5.

Power grid
----------

The grid uses TopMetal1 for vertical straps and TopMetal2 for horizontal ones, Metal1 followpins,
and Metal5 straps over every SRAM across its Metal4 supply bars (``VDD!``, ``VDDARRAY!`` and ``VSS!``,
with ``VDDARRAY!`` on ``VDD``). Each rail has six TopMetal2 pins, three on the north edge and three on
the south edge, at one sixth, one half and five sixths of the width. These are the only feed points.

The load is estimated from the placed netlist at the typical corner with an activity of 0.15 on every
net and the macros' own power tables: about 160 mW, of which the macros take 64 mW and the register
clock pins most of the rest. MBIST on all 15 macros at once takes about 15 x 5.2 mW for the macros
(37.7 uW/MHz each at 137.5 MHz) and the idle clock load of the registers, about 140 mW. These
estimates sized the grid. The own drop check now prices both loads from simulation, and on release 1.1
MBIST came to 160.8 mW and the workload's busy window to 144.9 mW (run P2). At 1.25 times 160 mW and
1.2 V, each rail carries about 170 mA, and the drop at that current must stay within 2% (24 mV).

Current enters at the north and south edges and flows toward the middle of the core on the TopMetal1
straps. A strap loaded evenly over its length l from one end drops I R / 2, so with straps of width w
at pitch p the drop to the middle is I rho l p / (4 W w), with rho = 0.021 ohm for TopMetal1, l = 780
um and W = 2,345 um. Along the edges, each feed pin serves about 390 um of TopMetal2 on either side
(rho = 0.0145 ohm), and the drop there is (I / 12) rho 390 / (2 w) for each of the two directions.

.. list-table:: Estimated static drop at 170 mA a rail
   :header-rows: 1

   * - Straps (width at 100 um pitch)
     - TopMetal1 to the middle
     - TopMetal2 along the edge
     - Total
   * - 4 um
     - 7.3 mV
     - 10.0 mV
     - 17.3 mV
   * - 8 um
     - 3.6 mV
     - 5.0 mV
     - 8.6 mV

The 8 um straps leave 15.4 mV of the 24 mV for the via stacks and the Metal1 rails, and they
are above every signal layer, so they cost no routing tracks but the via stacks at their crossings with
the followpins. The grid therefore uses 8 um straps at a 100 um pitch on both top layers. The
sign-off drop at the workload and the project's own MBIST drop at 1.25 times its load are measured on
the routed layout.

Via stacks on the rails
~~~~~~~~~~~~~~~~~~~~~~~

A row draws its current from its two Metal1 rails, and a rail reaches the top grid only through a via
stack from Metal1 up to a TopMetal1 strap of its net. The straps of one net are 100 um apart, so in the
open core no point of a rail lies more than 50 um from a stack. Beside a macro, over which a strap
drops no stack, and at the west and east core edges, a rail can end much farther from its first stack
(up to 92 um in release 1.1).

A rail fed at one end and loaded evenly with j amperes a micron drops r j L\ :sup:`2` / 2 at the
distance L from the stack, where r is its resistance a micron. Between two stacks the same holds with L
half their distance. So a rail may run at most L = sqrt(2 dV / (r j)) from a stack, which is 60 um with
the values below. The grid script holds every rail to that distance (``PDN_RAIL_REACH``). If you change
the straps, the rows' load or the drop budget, derive the distance again from these three values and
change ``PDN_RAIL_REACH`` and the floorplan check's ``RAIL_REACH`` together.

.. list-table:: Values of the rail reach, at 1.25 times the MBIST load
   :header-rows: 1

   * - Value
     - Figure
     - Source
   * - Rail resistance r
     - 3.1 ohm/um
     - The platform's RC setting for Metal1 (8.55 ohm/um at 0.16 um) on the 0.44 um rail, which is what
       the drop check's solver takes. The technology LEF's 0.135 ohm/sq would give 0.31 ohm/um.
   * - Current of a dense row's rail j
     - 1.08 uA/um
     - The 99th percentile of the 50 um stretches of the ``VDD`` rails of release 1.1, 54 uA (the median
       stretch carries 10 uA), from the cells' power under the drop check's load (run G2). A rail feeds
       the rows on both its sides.
   * - The rail's share of the drop dV
     - 6 mV
     - The block aims at 1.0% (12 mV) for its own drop, and the top metals and stacks took up to 5.8 mV
       in release 1.1, at the cells beside a stack (run G2).

Where a column of neighbouring rails runs farther than 60 um from a stack, the grid script lays an
8 um TopMetal1 piece over it, on the site nearest the middle of the far part that keeps 5 um from the
other rail's top-metal shapes and the layers' spacing below. The piece gets a stack on each of those
rails, a copy of the grid's own stacks, and a TopVia2 array on each TopMetal2 strap of its rail that it
crosses, or runs on to the nearest one. The TopMetal2 straps stop at the outermost TopMetal1 strap of
their rail, so a strap that ends short of a piece is drawn on to it. The floorplan log lists every
piece. In run G2 they are these:

.. list-table:: TopMetal1 pieces over rails far from the grid (run G2)
   :header-rows: 1

   * - Rail
     - x (um)
     - y (um)
     - Stacks
     - Rows
   * - ``VDD``
     - 1,261.76 to 1,269.76
     - 1,449.63 to 1,574.37
     - 17
     - APB gap, west end beside ``u_taper_ram``
   * - ``VDD``
     - 2,254.88 to 2,262.88
     - 459.27 to 584.01
     - 17
     - east of ``u_eig_ram_1_3``
   * - ``VDD``
     - 2,254.88 to 2,262.88
     - 950.67 to 1,075.41
     - 17
     - east of ``u_eig_ram_0_3``
   * - ``VSS``
     - 13.76 to 21.76
     - 137.97 to 1,449.63
     - 174
     - west core edge, 13 TopMetal2 straps drawn on from x = 81.08 um
   * - ``VSS``
     - 417.92 to 425.92
     - 463.05 to 587.79
     - 17
     - west of ``u_eig_ram_1_0``
   * - ``VSS``
     - 417.92 to 425.92
     - 954.45 to 1,079.19
     - 17
     - west of ``u_eig_ram_0_0``
   * - ``VSS``
     - 449.12 to 457.12
     - 145.53 to 169.34
     - 1
     - one rail beside ``u_fft_dl0``
   * - ``VSS``
     - 1,646.72 to 1,654.72
     - 1,453.41 to 1,570.59
     - 16
     - APB gap, east end beside ``u_avg_ram``
   * - ``VSS``
     - 1,917.92 to 1,925.92
     - 9.45 to 149.31
     - 19
     - east of ``u_fft_dl1``
   * - ``VSS``
     - 2,346.08 to 2,354.08
     - 9.45 to 1,449.63
     - 191
     - east core edge, 14 TopMetal2 straps drawn on from x = 2,289.08 um

The pieces add 486 stacks to the grid's 7,519. Each stack blocks Metal2 to Metal5 along 8 um of its
rail, like every other stack of the grid, and the router finished run G2 with no violation.

``make check`` fails when a point of a rail lies farther than 60 um from a stack that reaches
TopMetal2 through TopMetal1, and it names the rail and the distance. It runs on the placed layout, and
``make signoff`` runs it on the final one. The rule assumes evenly spread current. One large clock
buffer (``sg13g2_buf_16`` draws up to 46 uA at 1.25 times the MBIST load) at the end of a 60 um stretch
would still drop 8.6 mV on its own, so the drop check stays the judge of the drop.

Supply pins at the die edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid script draws each rail's six pins at the die edge when it builds the grid at the floorplan
(``flow/supply_pins.tcl``, sourced by ``flow/pdn.tcl``, settings ``GRID_PIN_*``), so every stage from
the floorplan on carries them. Release 1.1 drew the same shapes on the routed layout in a grid ECO
stage, which the flow no longer has.

On the south edge the grid's outermost TopMetal2 strap is ``VDD`` (11.34 to 19.34 um) and the next is
``VSS`` (61.34 to 69.34 um). On the north edge the outermost is ``VSS`` (1,561.34 to 1,569.34 um) and
the next ``VDD`` (1,511.34 to 1,519.34 um). A chip top meets the block on TopMetal2 from outside the
die, so the pins are drawn as follows:

- Every pin is a TopMetal2 stub 20 um wide from its die edge to the far side of its own rail's
  strap, and the pin is the whole stub.
- The inner rail's stub passes the outer strap through a gap cut in it, 5 um clear of both cut ends
  (the recommended spacing of TopMetal2 lines over 5 um wide; the rule's minimum is 2 um).
- The gap lies beside one of the outer rail's TopMetal1 straps. A TopMetal1 jumper of the outer rail
  runs from that strap under the gap, 8 um high like the strap above it, and rejoins the far cut end
  by an 8 x 8 um TopVia2 array, so that current still runs along the outer strap past the gap. The
  jumper keeps 3 um from the inner rail's next TopMetal1 strap (the rule asks 1.64 um).
- The outer rail's pin lies 50 um from the inner one, so that each pair straddles one sixth, one half
  or five sixths of the core width.

Near one sixth of the width on the south edge, for example (x to the east, y up, in um; ``=`` is
TopMetal2, ``-`` the TopMetal1 jumper, ``#`` the TopVia2 array, ``|`` the TopMetal1 straps):

.. code-block:: text

          381.08   401.08      431.08
              |       |            |
   VSS  ======|=======+====VSS=====+=================================  y 61.34 to 69.34
              |       |  stub 406  |
              |       |  to 426    |
              |       |    VSS     |
   VDD  =====#---------------------|==================================  y 11.34 to 19.34
        VDD stub   ^ gap 401.08    ^ VDD TopMetal1 strap 431.08 to 439.08
        356 to 376   to 431.08       (the jumper runs 392.08 to 439.08)
   ----------- die edge y = 0 -----------------------------------------

The script logs every shape that it removes and adds in ``supply_pins.txt`` of the floorplan folder
(2 strap shapes removed; 8 strap pieces, 6 jumpers, 6 jumper vias, 12 stubs and 12 pins added). It
checks each new shape's spacing to the other rail and each pin's contact with its die edge before the
floorplan is written. Two floorplans of one netlist gave the same DEF. Both layouts of run G2 hold the
pins and every top-metal shape of release 1.1's grid exactly as release 1.1 has them, and add only the
pieces described under Via stacks on the rails.

.. list-table:: Supply pins, and the current each carries at 1.25 times the MBIST load (own drop
   check, run G2)
   :header-rows: 1

   * - Rail
     - Edge
     - Pin (x, um)
     - Pin (y, um)
     - Current (mA)
   * - ``VDD``
     - south
     - 356.08 to 376.08
     - 0 to 19.34
     - 18.0
   * - ``VDD``
     - south
     - 1,194.08 to 1,214.08
     - 0 to 19.34
     - 26.9
   * - ``VDD``
     - south
     - 1,994.08 to 2,014.08
     - 0 to 19.34
     - 15.5
   * - ``VDD``
     - north
     - 356.08 to 376.08
     - 1,511.34 to 1,583.82
     - 19.2
   * - ``VDD``
     - north
     - 1,194.08 to 1,214.08
     - 1,511.34 to 1,583.82
     - 24.0
   * - ``VDD``
     - north
     - 1,994.08 to 2,014.08
     - 1,511.34 to 1,583.82
     - 22.8
   * - ``VSS``
     - south
     - 406.08 to 426.08
     - 0 to 69.34
     - 19.8
   * - ``VSS``
     - south
     - 1,144.08 to 1,164.08
     - 0 to 69.34
     - 18.7
   * - ``VSS``
     - south
     - 1,944.08 to 1,964.08
     - 0 to 69.34
     - 19.5
   * - ``VSS``
     - north
     - 406.08 to 426.08
     - 1,561.34 to 1,583.82
     - 22.8
   * - ``VSS``
     - north
     - 1,144.08 to 1,164.08
     - 1,561.34 to 1,583.82
     - 21.8
   * - ``VSS``
     - north
     - 1,944.08 to 1,964.08
     - 1,561.34 to 1,583.82
     - 23.9

Each rail carries 126.4 mA in all, the MBIST power of the clock-gated netlist (121.3 mW) times 1.25
at 1.2 V. On the netlist of release 1.1 (161.0 mW) the pins carry 20.6 to 36.6 mA. The heaviest pin,
36.6 mA, loads its 20 um stub with 1.8 mA/um, against the 16 mA/um that the technology LEF allows on
TopMetal2. Both drop analyses feed each pin at its die-edge end: the sign-off ``[power]`` sources lie
10 um inside the edge on each pin, and the own MBIST check feeds each pin's outermost 20 x 20 um
square. ``make check`` holds the sources to the pins.

The drop by the east edge
~~~~~~~~~~~~~~~~~~~~~~~~~

Up to release 1.1 the own MBIST drop on ``VDD`` was set by one spot east of ``u_eig_ram_1_3``: 1.48%
(17.80 mV, run N4), while the rest of the block stayed under 8.3 mV. The rows between the macro's east
halo (x = 2,243 um) and the core's east edge (2,355 um) met the ``VDD`` grid only at the strap at
x = 2,331 to 2,339 um, because the strap at 2,231 to 2,239 um lies over the macro. Three large clock
buffers at the west end of three of those rails (``clkbuf_leaf_1255_clk``, ``clkbuf_6_28_0_clk`` and
``clkbuf_8_181__f_clk``, x = 2,246 to 2,249 um) drew their current along 86 um of Metal1, and the cells
on those rails saw 13.2 to 17.8 mV.

These rails ran 92 um from their stack, farther than the 60 um that the rail reach allows, so the grid
script now lays the ``VDD`` piece at x = 2,254.88 to 2,262.88 um over them, and the same east of
``u_eig_ram_0_3``. Every rail of the column has a stack within 16 um of its west end. Run G2 built the
layout twice, once from the netlist of release 1.1 and once from the clock-gated netlist of release
1.2, and ran the drop check on both (``make ir-mbist``, with the clock gates' states from ``make
mbist-sim`` for the clock-gated netlist).

.. list-table:: Own drop at 1.25 times the MBIST load, fed at the twelve edge pins
   :header-rows: 1

   * - Run
     - Netlist
     - MBIST power
     - ``VDD``, worst
     - ``VDD``, east of ``u_eig_ram_1_3``
     - ``VSS``, worst
   * - N4
     - release 1.1
     - 160.8 mW
     - 17.80 mV (1.48%)
     - 17.80 mV
     - 9.44 mV (0.79%)
   * - G2
     - release 1.1
     - 161.0 mW
     - 8.96 mV (0.75%)
     - 5.87 mV
     - 9.54 mV (0.80%)
   * - G2
     - release 1.2, clock-gated
     - 121.3 mW
     - 7.53 mV (0.63%)
     - 4.43 mV
     - 7.07 mV (0.59%)
   * - N8
     - release 1.2, layout of run F6
     - 116.3 mW
     - 8.36 mV (0.70%)
     - at most 8.36 mV (the worst pin lies elsewhere)
     - 6.40 mV (0.53%)

On the netlist of release 1.1 the ``VDD`` drop falls from 17.80 to 8.96 mV, and ``VSS``, which had no
such spot, stays within 0.1 mV of release 1.1. Both rails now meet the aim of 1.0% for the block's own
share. The maps come from run N8, the drop check on the layout of run F6 (``make drop-maps``, from the
pin voltages of the drop check; magenta squares are the feeds, the black cross the worst pin):

.. image:: drop_vdd.png
   :width: 474
   :alt: VDD drop at 1.25 times the MBIST load

.. image:: drop_vss.png
   :width: 474
   :alt: VSS drop at 1.25 times the MBIST load

On F6's layout the worst ``VDD`` pin is ``clkbuf_leaf_4_clk`` at x = 1,692 um, y = 945 um, and the
worst ``VSS`` pin a register of the collar of ``u_eig_ram_0_2`` at x = 1,537 um, y = 904 um, both in
the logic band between the two rows of eigencoefficient RAMs. In G2 the worst ``VDD`` pin lay in the rows just south of ``u_taper_ram`` (``_075980_`` at x = 790 um,
y = 1,421 um), and the worst ``VSS`` pin just south of ``u_eig_ram_0_0`` (``load_slew12798`` at
x = 562 um, y = 941 um). Both lie between two stacks of the regular grid, 100 um apart, where a
cluster of cells draws its current along up to 50 um of rail. The stacks there sit at 2.6 to 3.7 mV,
and the rail adds 3.5 to 4.9 mV, within the 6 mV share of the rail reach.

Spare cells
-----------

The block carries spare cells for metal-only fixes after the base layers are committed. They are
placed in clusters as fixed cells in the floorplan, before any logic, and wait with their inputs on
the design's tie groups and their outputs open. A fix maps each new gate to the nearest free spare
of its function and changes only metal and vias (Metal-only changes below).

Each cluster holds the functions that the final netlist uses most and those that small fixes need.
The release 1.2 netlist (run F6) has 10,647 ``sg13g2_sdfrbpq_1`` registers, 9,091 inverters, 8,230
``a22oi``, 7,164 ``o21ai``, 6,887 ``nand2``, 5,818 ``nor2``, 5,004 ``a21oi``, 3,490 ``xnor2`` and
1,577 ``xor2`` gates and no two-input multiplexer, which synthesis builds from AND-OR gates. The
multiplexer is kept because a fix that selects between two values needs one.

.. list-table:: One spare cluster
   :header-rows: 1

   * - Function
     - Cell
     - Count
     - Area (um\ :sup:`2`)
   * - Inverter
     - ``sg13g2_inv_2``
     - 2
     - 14.52
   * - Buffer
     - ``sg13g2_buf_2``
     - 1
     - 9.07
   * - Two-input NAND, NOR
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - 29.03
   * - AND-OR and OR-AND inverting
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_a22oi_1``
     - 1 each
     - 28.99
   * - Two-input multiplexer
     - ``sg13g2_mux2_1``
     - 1
     - 18.14
   * - XOR, XNOR
     - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 1 each
     - 29.03
   * - Scan register with reset
     - ``sg13g2_sdfrbpq_1``
     - 1
     - 63.50
   * - Cluster
     - 
     - 14
     - 192.28

A cluster takes two adjacent rows over about 25 um. The spare register hangs on the free-running
``clk`` tree with its data input tied low and its reset on the ``clk`` domain's reset, and it sits
in the scan chains like every other register, so a fix that uses it needs no new clock or reset
wiring. The settings are ``SPARE_CELLS``, ``SPARE_DISTANCE``, ``SPARE_PITCH`` and
``SPARE_KEEP_OUT`` in the flow settings.

Spacing
~~~~~~~

A spare used on a path adds a detour: the net's driver reaches out a distance d to the spare, the
spare drives the cluster's buffer, and the buffer drives d back to the load. That detour may cost at
most 12% of the ``clk`` period, 0.873 ns, at the slow corner (1.08 V, 125 C), with the platform's
wire values and sign-off's 1.12 capacitance factor (2.07 ohm and 0.194 fF a micron) and a 0.3 ns
input slew. ``scripts/spare_distance.py`` evaluates the Liberty tables for each function; the
slowest, the multiplexer, reaches 230 um for 0.869 ns, the inverter 415 um and the ``o21ai`` 290 um.
Hence D = 230 um: every point of every standard-cell row must lie within 230 um of a cluster's
centre, measured along the routing grid as the sum of the x and y distances.

The floorplan puts clusters on a checkerboard lattice with a 200 um step, whose points reach every
point within one step, and moves a point that falls on a macro to the nearest free place within
100 um. It then samples the rows every 10 um and puts a cluster at the free place nearest to each
point still beyond 220 um (D less one sample step), until none is left. In release 1.3 (run R10)
this gives 43 clusters on the lattice and 33 in the gaps along the macros: 76 clusters, 1,064
cells and 14,617 um\ :sup:`2`, 1.09% of the cell area.

Clusters keep out of three kinds of area. The macro channels' mouths carry soft blockages, because
the global route overflows there when logic fills them. The two capture-bus regions hold only the
bus's two register stages. The five 100 um tiles with 30 or more global-route overflows in the
release 1.2 layout (congestion report of run F6; 460 over-capacity edges in all) are left to the
logic that crowds them: (800, 1,000), (1,300, 500), (800, 500), (1,700, 1,000) and (1,300, 1,000) um,
lower left corners.

The repairs, resizing and buffer removal leave the spares alone (dont_touch). The tree build, the
scan stitching and the tie groups clear that mark only for their own connections.

Metal-only changes
~~~~~~~~~~~~~~~~~~

Release 1.4's layout is release 1.3's base layers with a change made in metal only. Release 1.5 is
a new layout (``LAYOUT=new``, the default), signed off with no frozen check; the stage below stays
usable on its final layout for a later change (``LAYOUT=new``, ``ECO_CHANGE``).
``make final`` takes the base release's sources from the repository's history (commit 6d655e5,
``BASE_COMMIT`` in the Makefile) into ``build/base-1.3``, builds them there with their own flow, and
applies the change list that ``ECO_CHANGE`` names (``flow/changes/det_only.txt``) to that final layout
with ``make eco-metal``. The results go to ``build/sse/eco_metal/`` and are copied to
``build/sse/final/``, and ``build/sse/place/`` holds the base's placement and scan chains, which the
change keeps. Synthesis still reads the current RTL, so ``build/sse/synth/`` is the netlist that the
sign-off ``equiv`` check proves the changed layout against, and the ``rtl`` check compares that
layout with the current RTL. To lay the current RTL out from the start, give ``LAYOUT=new``, as the
landing checks do for their placement.

A change list is plain text with one item a line. A ``#`` starts a comment.

.. list-table::
   :header-rows: 1

   * - Item
     - Meaning
   * - ``net NAME ...``
     - Declares new nets. Every other net that the list names must exist in the layout.
   * - ``gate LABEL FUNCTION PIN=NET ... [at=SPARE]``
     - Takes a free spare of FUNCTION (a function of SPARE_CELLS, such as ``inv`` or ``nand2``)
       and puts each named pin, by the kit cell's pin name, on NET. Inputs that you leave out stay
       tied and outputs stay open. ``at=`` names the spare instance to take. LABEL names the gate in
       the log.
   * - ``cut NET INSTANCE/PIN NEW_NET``
     - Moves the load pin INSTANCE/PIN off NET onto NEW_NET. The pin must be on NET.

This list puts an inverter pair between the driver of ``_008630_`` and its load ``_112432_/A``:

.. code-block:: text

   net eco_pair_middle eco_pair_out
   gate pair_first inv A=_008630_ Y=eco_pair_middle
   gate pair_second inv A=eco_pair_middle Y=eco_pair_out
   cut _008630_ _112432_/A eco_pair_out

A spare is free while every pin that the unused spares of its function hold open is still open,
an input on a tie net or an output on no net. A flop spare keeps its clock, reset, scan enable,
scan input and scan output, so you can use only its tied input ``D``, and its output net is the scan
net to the next register of its chain. A gate without ``at=`` takes the free spare whose centre lies
nearest the mean of the pins that it joins. These are the pins on its nets now (tie nets aside),
the pins cut onto them and the spares taken for earlier gates, so list the gates from driver to load.
Name the spare where a net of high fanout would pull that mean away from the logic that the gate
joins.

The stage stops and writes no layout if a line can't be read, a function, pin, net or named spare is
unknown, a named spare is in use, a cut pin is not a load on the named net, no free spare is left, a
net ends with two drivers or with loads and no driver, or a new net has no load. It also stops on a
router violation, an antenna violation, an open net among the rerouted nets and those that the router
moved, or an instance whose master, place, orientation or status changed. ``changes.txt`` lists the
spare that served each gate with its place, its distance from the mean of its pins and from its
farthest pin, the old and new net of each pin, the rerouted nets, and the slack through each named
net before and after, in func mode at the slow and fast corners. ``used_spares.txt`` lists the
spares taken, those of the start's own list included, which the spare check reads from
``SPARE_USED`` so that it leaves their pins to the change. ``summary.txt`` adds the counts, the free
spares left and the worst slack of each corner.

Release 1.4's ``signoff/sse.toml`` signs the changed layout off with a ``[frozen]`` table that starts from the base's
final DEF and keeps ports, placement, base layers, clock tree, pins, pin order and outline. The
start is a DEF, because sign-off reads the layout tool's database only up to an older schema.
``make mask-compare`` (scripts/mask_compare.py) compares the final GDS with the base's, layer by
layer over the whole hierarchy, and fails if any layer but a metal or via layer differs. It runs at
the end of ``make signoff``. ``make change-map`` draws the rerouted nets and the spares taken over the
layout (``doc/change.png``).

Release 1.4's change
^^^^^^^^^^^^^^^^^^^^

``flow/changes/det_only.txt`` adds ``CTRL.DET_ONLY`` and the new ``ID`` (see Reports) to release 1.3's
final netlist with eight spares. Each lies within 230 um of the cell whose input it drives, except
that the ``DET_ONLY`` register's output also runs to the detector, about 1,050 um away. Its nets were read
from that netlist by their function: the ``CTRL`` write enable that loads ``REPORT_ALL``
(``_025642_``), write data bit 2, an ``accept`` copy, the ``CTRL`` address decode (``_013826_``), the
read select of ``ID`` (``_034071_``, which also sets the other ``ID`` bits), the next values of
``rdata_hold`` bits 0 and 2, and the inverse of the line flag at the and3 that clears the push term.
No decode had to be built from spares.

.. list-table::
   :header-rows: 1

   * - Gate
     - Spare (cluster)
     - Function
   * - ``det_only_reg``
     - ``spare_040_dff_0`` (040)
     - the ``DET_ONLY`` register, on its ``clk`` leaf and the ``clk`` domain's reset, in its scan chain
   * - ``det_only_load``
     - ``spare_073_mux2_0`` (073)
     - loads write data bit 2 on a ``CTRL`` write, else holds
   * - ``ctrl_read_select``, ``ctrl_read``
     - ``spare_040_nand2_0``, ``spare_040_mux2_0`` (040)
     - bit 2 of a ``CTRL`` read
   * - ``id_read_or``, ``id_read_out``
     - ``spare_040_nor2_0``, ``spare_040_inv_0`` (040)
     - bit 0 of an ``ID`` read
   * - ``line_report``, ``line_report_invert``
     - ``spare_060_nor2_0``, ``spare_060_inv_0`` (060)
     - a line flag pushes a report only with ``DET_ONLY`` clear

Three pins are cut: the D pins of ``rdata_hold[0]`` and ``rdata_hold[2]`` and input C of the and3
``remap11864``. The second ``mux2`` comes from cluster 073, because cluster 040 holds one. Run E5
(runs/eco.rst) lists the distances and slacks.

A later change
^^^^^^^^^^^^^^

Make a later change the same way, on the layout of the release that it amends. Set ``BASE_COMMIT``
and ``BASE_RELEASE`` to that release's commit, whose own ``make final`` rebuilds its layout (a
release with a metal-only change rebuilds its base in turn), read the nets of the new change list
from that release's final netlist (``build/base-RELEASE/build/sse/final/sse.v``), and give the list as
``ECO_CHANGE``. The spares that earlier changes took are no longer free, and their list carries into
``used_spares.txt``. Change the RTL and the bench first, as for any release, so that synthesis,
``equiv`` and ``rtl`` judge the new layout against the new RTL.

150 MHz speed grade
-------------------

Release 1.5 is the same block one speed grade faster: ``clk`` at 6.6666 ns in ``func``,
``capture``, ``mbist`` (MBIST at speed) and ``tap``, in the same outline, with the same pins in the
same order, so that it drops into a chip floorplan made for release 1.4. ``pclk``, ``tck``, scan
shift at 40 ns, the uncertainties, the 5% OCV and every port budget stay as specified, in ns,
because a chip top's own delays do not shrink with the block's clock. The sustained rate is one
estimate per 1,536 cycles, 25.0 MS/s at 150 MHz. It is signed off by ``signoff/sse-150.toml``;
release 1.4 stays the 137.5 MHz grade, built and signed off from its own commit.

With the budgets fixed in ns, the time left inside the block shrinks by the whole 0.606 ns:

.. list-table:: Time inside the block on a port path, slow corner, before setup and OCV
   :header-rows: 1

   * - Path
     - External budget (ns)
     - Left in the block at 7.2727 ns
     - Left at 6.6666 ns
   * - Sample inputs and ``smp_ready`` (west)
     - 2.9
     - 4.15
     - 3.55
   * - Capture bus in (west) and out (east), each end segment
     - 3.6
     - 3.45
     - 2.85
   * - Capture bus, middle segment (stage to stage)
     - none
     - 7.05
     - 6.45
   * - Report stream (east)
     - 3.3
     - 3.75
     - 3.15

Each column is the period less the budget and the 0.22 ns setup uncertainty. Each capture-bus
segment is about 780 um (a third of the core width) of buffered wire; the bus keeps its two stages
with no logic and its two placement regions, and no capture-bus endpoint failed in V3. The APB (20 ns), TAP
(50 ns) and scan (40 ns) ports keep their clocks.

RTL
~~~

The RTL does not change. Run V3 (runs/closing.rst, The 1.4 layout at 150 MHz) timed release 1.4's
layout at 150 MHz and grouped its 122 failing endpoints by cause. Every group is one cycle of logic
or a memory read straight into a register, timed on a netlist that synthesis had mapped for
7.2727 ns. The kit's Liberty puts the block's ceiling at 6.121 ns (the two-port delay lines' read
access with OCV, uncertainty and setup), 0.546 ns under the new period. Synthesis at 6.6666 ns
with a new layout (trial T24) met every group in the flow's own timing at global route (+0.098 ns;
the F-test's products +0.13 ns, the memory reads into ``u_eigen`` +0.10 ns). No report line
calls for a change, so none is made, and the RTL freeze table has no entry for release 1.5: the
F-test keeps its regression in one cycle from the programmed ``ft_u``, the weighting loop its
16-cycle return, MBIST its per-macro reports within 5,000 cycles, and no latency changes at the
ports, in a register read or in the bin from which a ``CTRL`` write applies. No multicycle or false
path is added inside ``clk``.

Floorplan
~~~~~~~~~

The die, the core, the signal pins and their order, the twelve supply pins, the macro rows and
the capture-bus regions are release 1.4's (see Floorplan). V3's two memory groups (``u_eigen``'s
reads from the centre rows, ``u_input``'s from ``u_in_ram0``) need the register beside the memory,
which timing-driven placement gives in T24 without moving a macro, so no macro moves. The spare
clusters keep their make-up and the reach rule at 12% of the period (see Spacing): 0.800 ns at
6.6666 ns gives D = 175 um (the multiplexer again sets it), so the lattice step falls from 200 to
160 um, under the gap fill's 165 um, and the block holds more clusters than release 1.4's 76
(113 in run F12, worst row point 172.9 um from a cluster). The metal-only stage takes the new
lattice's spares as it took 1.4's (run E6, runs/eco.rst).

Clock tree
~~~~~~~~~~

The spread of ``clk`` at the registers is held to 0.18 ns at the slow corner, measured by the
clock report on the final layout's extracted wires, which now fails above it (it fails release
1.4's layout at 0.276 ns). runs/closing.rst (The clk spread of release 1.3) found two causes, and
the tree removes both:

- The tree is built of buf_4, buf_8 and buf_16 (``CTS_BUF_LIST``), so the leaves are no longer
  mostly buf_2 cells, one level deeper, which extraction spread further.
- The F-test's gate has no delay buffer (``CTS_DELAY_GATES`` empty). It had raised the gated
  registers' mean to the latency midpoint for the products' setup, and made them the late end of
  the spread with 0.09 ns less hold on every scan hop into them. Synthesis at 150 MHz gives the
  products their time without it (T25: +0.167 ns at global route).
- The builder's skew bound falls from 0.15 to 0.06 ns and its slew aim at the registers from 0.12
  to 0.09 ns, because extraction widens the spread that the builder estimates. On the same RTL
  and floorplan the spread at the registers was 0.206 ns with a 0.10 ns bound (T25), 0.185 ns with
  0.06 ns (R14) and 0.131 ns with 0.06 ns and the 0.09 ns aim (R15), whose insertion is 0.22 ns
  longer at the slow corner.

No memory clock pin is clocked early or late on purpose: the builder hangs each on a leaf of its
own, balanced with the registers (on T25's final layout the memory pins' mean is 0.045 ns before the
registers', on release 1.5's, run F12, 0.025 ns at the slow corner and 0.008 ns at the fast). A read into a free-running register has the 0.55 to 0.82 ns that the ceiling leaves,
less the clock difference and the wire. A read into a gated register (the FFT's delay lines, and
every collar's ``a_dout_q``, which holds the read data for the compare a cycle later) also covers the
gated branch's later arrival, up to the spread. Sign-off's ``func`` and ``mbist`` setup judge both.
Hold into the memories is kept as before: their clock pins carry 0.20 ns of hold uncertainty in every
repair stage (``SRAM_HOLD_UNCERTAINTY``), so their inputs are padded to 0.20 ns at the fast corner;
setup into them has several ns to spare. The read paths take the time that the ceiling leaves
(0.55 to 0.82 ns) with the register placed beside the memory.

Scan shift keeps its 40 ns clock, its eight chains in placement order and the one lockup latch
where a chain passes from the ``clk`` tree to the ``pclk`` tree; the ``pclk`` tree is still
delayed at its root to end with ``clk`` (``CTS_ALIGN_CLOCKS``), and every repair stage times shift
at the fast corner. MBIST runs at 150 MHz. Each collar registers its memory's read data and
compares it a cycle later, so the compare is a register-to-register ``clk`` path, timed in the
``mbist`` mode. The MBIST load grows with the clock (130.3 mW at 150 MHz in run F12, against 116.3 mW in
release 1.4's F11); release 1.2's own bar of 120 mW does not apply to this grade, whose drop check takes the
heavier of the workload and MBIST.

RTL freeze
----------

The RTL is frozen at commit 9e7e1a2, the last commit that changed ``rtl/``. At the freeze the block
has ``LANES`` = 2, 70,024 synthesized cells besides the 15 macros (68,255 without buffers and ties),
10,807 registers and 1,085,824 um\ :sup:`2` of synthesized standard cells. The 3:2 outline at 53%
starting utilization gives a core of 2,345.28 x 1,561.14 um and a die of 2,365.44 x 1,583.82 um.
After routing the block holds 81,287 cells on 1,345,421 um\ :sup:`2` (60.2% of the core with the
macros). Later RTL changes need a reason from a report, a review finding or a failing test, and each
names it in its commit.

.. list-table:: Changes after the freeze
   :header-rows: 1

   * - Unit
     - Change
     - Reason
   * - ``sse_weight_loop``
     - Each lane's S\ :sub:`k` is a register of its own (``g_spectrum[j].value``) in place of an
       element of the array ``spectrum``. The F-test sum reads its terms straight from the registers
       that hold them: the second half's S\ :sub:`k` from ``hold_0`` and ``hold_1``, the first
       half's from ``early_0`` and ``early_1`` one cycle later. The four-term copy ``ft_top_terms``
       and the alias ``ft_terms`` are gone. Timing and results are unchanged, with 38 fewer registers.
     - The sign-off rtl check (run F0) left 24 registers of ``u_loop`` unmatched. It could not pair
       bit 14 of the S\ :sub:`k` array and of its copies, which the RTL names by a flat index and the
       netlist by lane and bit, and whose two lanes feed the same symmetric sums. Two terms of the
       copy also held the same values as ``spectrum_hold``. With one register per value and per lane
       every register keeps its name, and the check matches all of them (run X1).

After the change, synthesis gives 69,712 cells and 10,769 registers (run S2), and the frozen outline
starts at 53.0% utilization.

Release 1.2 gates the data path's clock (see Clock gating). The power breakdown of release 1.1 (run
P2, runs/power.rst) shows that the largest groups of idle clock load, the FFT's and the weighting
loop's data stages, load in every cycle with no enable, so synthesis has nothing to gate there.

.. list-table:: Changes for release 1.2
   :header-rows: 1

   * - Unit
     - Change
     - Reason
   * - ``sse_fft``, ``sse_weight_loop``, ``sse_weight_lane``, ``sse_ftest``, ``sse_window``,
       ``sse``
     - The FFT's data stages are clocked through one gate enabled by ``running``, the loop's data
       stages through four gates enabled by ``busy``, each lane's data stages through a gate
       enabled by its input and first six valid bits, the F-test's stages through a gate
       enabled by the valid bits at their inputs, and the window's data registers through a gate
       enabled while a block is read or in its pipeline. Each gate's test enable is ``scan_en``, brought
       in by a new ``test_enable`` port. Control registers, the capture bus and the B\ :sub:`k` chain
       are unchanged.
     - Run P2: the FFT runs in about a third of the workload's cycles and the loop in under half,
       yet their data stages are clocked in every cycle of every mode, MBIST included. Written as
       enables on the registers, the change passed the bench, but synthesis took none of those
       enables for a gate in the whole design (its note: 16 gates for 76 bits, the same as without
       the change) while it took them in the FFT alone, and the enable multiplexers added
       109,000 um\ :sup:`2`. The gates are therefore placed in the RTL, as the collars' are. One gate
       serves all FFT stages, because the stage registers are one array and the mutant check's
       prover cannot model an array written under several clocks. The locked bench, coverage and
       the mutant check pass (runs X2 to X4). The F-test's gate followed when the MBIST load of
       the first gated layout (run G2) was 121.3 mW, just over the release's 120 mW, and the
       window's when it was still 120.1 mW (run R5).

Release 1.4 adds ``CTRL.DET_ONLY`` and reads ``ID`` as 0x5353_0101 (see Reports), as a change made in
metal only on release 1.3's base layers (see Metal-only changes). The RTL change is the smallest that
implements it, so that the change list from release 1.3's netlist stays short.

.. list-table:: Changes for release 1.4
   :header-rows: 1

   * - Unit
     - Change
     - Reason
   * - ``sse_apb``, ``sse_detect``, ``sse``
     - ``sse_apb`` holds ``det_only``, cleared by the ``clk`` domain's reset and loaded from write data
       bit 2 with ``REPORT_ALL`` on every ``CTRL`` write, reads it back as ``CTRL`` bit 2, and reads
       ``ID`` as 0x5353_0101. ``sse_detect`` takes it as an input, and its push term becomes
       ``j5_valid`` and (``report_all`` or detected or (line and not ``det_only``)). The top wires it
       from one to the other.
     - Release 1.4's report mode for detected bins only, and an ``ID`` that tells the blocks apart
       (vantaa-sse interface, Registers and Report stream). The extended bench failed on release
       1.3's RTL (run B2, runs/bench_mutants.rst): the ``DET_ONLY`` run with 208 errors, ``apb`` and
       ``resets`` with 5 each and ``mbist`` with 1, on the ``ID`` value, ``CTRL`` bit 2 and the reports
       of lines that are not detected. With the change the bench passes (run B3), and the four
       bench mutants of the new logic are killed (run M4).

Release 1.6 repairs five faults of release 1.5's RTL at their causes. It adds no feature, keeps
``ID`` and every port, and is laid out anew at 150 MHz, because the repairs add about 120 registers
that the spare cells cannot provide.

.. list-table:: Changes for release 1.6
   :header-rows: 1

   * - Unit
     - Change
     - Reason
   * - ``sse_ftest``, ``sse_average``, ``sse``
     - The F-test takes ``AVG_LOG2`` once a block, at its first bin, and queues it with each bin's
       flags. The average scales each bin by its own block's value (see Averaging).
     - A write of ``AVG_LOG2`` in mid-block gave the bins of one block first and last flags under
       different lengths, and ``u_avg_ram`` words that the average never wrote were read a block later.
   * - ``sse_detect``
     - The report queue holds four groups at ``LANES`` = 4 (64 words) and two at ``LANES`` = 2 (16
       words, as before).
     - At four lanes a 16-word queue let one group run at a time (1,632 cycles a block).
   * - ``sse_apb``
     - Both tables' loaded flags stay clear while MBIST is busy.
     - A table write in flight at the MBIST start set its flag after the flush and before the march
       overwrote it, so ``TABLES_INVALID`` cleared with a wiped table.
   * - ``sse_apb``, ``sse_mbist``, ``sse_tap``
     - Each copy of another domain's reset is registered through two more stages of the receiving
       clock before decision logic reads it (see Crossings). The ``clk`` side's armed flag no longer
       falls with its copy of the ``pclk`` reset.
     - The copies were cleared at any phase of the receiving clock and read by several registers,
       so a reset inside a setup window could split one decision (a table write half accepted, after
       which APB hung until ``rst_n``).
   * - ``sse_tap``
     - The TAP copies the fail bits once, as its synchronized done rises, and shows ``DONE`` three
       ``tck`` edges later (see Crossings).
     - ``rst_n`` cleared the fail bits at once while the TAP's synchronized done stayed high, so a
       read just after ``rst_n`` showed a failing run as passed.
