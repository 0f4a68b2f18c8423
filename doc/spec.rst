=============================
Wenatchee-DCC Specification
=============================

1 Design
========

Wenatchee-DCC is the interferogram correction engine of the dual-comb
spectrometer chip. It sits between the ADC interface and the host DMA. The
engine takes 14-bit samples at 80 MS/s, cuts a 512-sample window around each
predicted centerburst and measures the burst's timing and carrier phase
against a running template. It then rotates the burst's spectrum onto a
running average and streams the average to the host. A three-state tracker
predicts the next window and reports timing, phase and drift to the comb
servo once per burst. The host configures the engine over the chip's
register ring.

Each burst is processed as one recursion, because the correlation of burst
n+1 needs the template made from burst n. The recursion runs these steps:

1. correlation of the window against the template, with the window load and
   the forward FFT running beside it,
2. peak search and three-point fit,
3. real-FFT split, removal of the measured delay, cross-power and phase,
4. tracker update, estimate output and prediction of the next window,
5. rotation by the tracked delay and phase, and accumulation into the
   average,
6. inverse split, inverse FFT and template write.

The engine is one flat sky130hd partition, module ``dcc``, with seven SRAM
macros. Its main figures are listed below.

=============================  ============================================
Item                           Value
=============================  ============================================
Core clock                     ``core_clk``, 80 MHz, the ADC sample rate
Ring clock                     ``ring_clk``, 20 MHz, asynchronous to core
Sign-off corner for setup      ss, 1.60 V, 100 C
Recursion length               at most 5,600 core cycles per burst
Average refresh                14.3 kHz at 5,600 cycles
Correlator lanes               ``LANES`` = 6 (8 allowed)
Size                           section 1.1
SRAM macros                    7
Outline                        1.6:1, long edges north and south, 48 %
=============================  ============================================

The ports and registers are specified in the Wenatchee-DCC Interface. This
document gives the function bit for bit, the schedule, the clocking and the
physical plan. The reference model implements sections 2 to 8 exactly, and
the RTL must match the model bit for bit.

1.1 Size
--------

The plan estimated about 39,000 placed cells. The specification's ceiling
is 78,000 synthesized cells, 1.5 times the limit of 52,000 cells, because
synthesis settings alone move the count by half. Synthesis at freeze gives
36,059 cells, and the routed layout of revision A (run R8) places 47,237
standard cells without taps, fill and decap. The placed count is the size
of the block, 21% over the estimate. It is made up as follows (counted by
``scripts/cell_kinds.py`` on the final layout).

==================================================  ========
Kind                                                   Cells
==================================================  ========
Logic from synthesis                                  35,361
Logic rebuilt by timing repair                           368
Clock gates                                               10
Clock buffers, SRAM port buffers and delay cells         811
Hold buffers                                           1,600
Other repair buffers (slew, load, timing)              8,063
Tie cells                                                 15
Antenna diodes                                            25
Spare sets, 164 of six cells with their tie              984
Total                                                 47,237
==================================================  ========

The repair buffers make up most of the difference to the estimate.
Synthesis leaves the buffering of 51 nets that drive many register data or
enable pins (up to 132) to the layout, and the long nets between the macro
rows are buffered after placement as well.

``LANES`` is 6. At 4 lanes the correlation takes 3,123 cycles and the
recursion 5,464 (section 9.2), 2.4% under the 5,600-cycle limit, while the
requirements themselves put a 4-lane recursion at about 6,600 cycles, over
the limit. A design that depends on a 2.4% margin against an estimate that
the requirements place 18% over the limit is not built. Four lanes would
save about 2,800 synthesized cells, for about 43,600 placed cells at R8's
ratio of placed to synthesized cells (estimate).

2 Number formats
================

2.1 Conventions
---------------

All arithmetic is two's complement. ``>>>`` is an arithmetic shift right,
which rounds toward minus infinity. No value is rounded unless a rule says
so. ``sat16(v)`` and ``sat32(v)`` clamp v to the signed 16-bit and 32-bit
range. "Wrapped to n bits" means modulo 2^n, read as signed unless the
quantity is stated as unsigned. Angles are kept in turns24, 2^24 units per
full turn, and wrap.

A twiddle product multiplies a complex value by a table word (section 2.3).
Each component of the complex product is formed exactly and then shifted by
``>>> 15``. A sum that follows is formed at full width before the next shift.

2.2 Formats
-----------

The formats of the values that cross a memory or a port are listed below.

=====================  =======================================================
Quantity               Format
=====================  =======================================================
Sample x[i]            ``adc_data`` as 14-bit signed, sign-extended to 16 bits
Capture word           sample i in word i[9:1], bits 15:0 for even i and 31:16
                       for odd i, written alone with byte mask 0011 or 1100
Complex word           real part in bits 15:0, imaginary part in 31:16, each
                       16-bit signed (FFT banks and table)
Template value t[n]    12-bit signed, stored sign-extended to 16 bits, t[2m]
                       in bits 15:0 and t[2m+1] in bits 31:16 of word m
Average bin A[k]       real part in word k of ``avg_re``, imaginary part in
                       word k of ``avg_im``, each 32-bit signed
Offset m               1/256 sample (Q8), 16-bit signed
Timing tau             1/256 sample (Q16.8), 24-bit unsigned, position modulo
                       2^16 samples
Drift rho              2^-16 sample per burst (Q8.16), 24-bit signed
Phase phi              turns24, 24-bit unsigned
Gains and coupling     16-bit signed
=====================  =======================================================

Bin 0 of the split spectrum and of the average holds two real bins: DC in
its real part and the Nyquist bin in its imaginary part.

2.3 Sine and cosine table
-------------------------

The table memory holds 256 complex words. Word k holds e^(-j 2 pi k / 512),
with the real part round(32767 cos(2 pi k / 512)) and the imaginary part
round(-32767 sin(2 pi k / 512)). Both are rounded half away from zero, so
word 0 is (32767, 0) and word 128 is (0, -32767). The host loads the table
over the ring, and the engine uses whatever was loaded. The contents are
undefined after a core reset (section 10.3).

The engine extends the table to a full circle through its half-circle
symmetry. For a 9-bit index i::

    E(i) = table[i]                 for i < 256
    E(i) = -table[i - 256]          for i >= 256

E(i) equals e^(-j 2 pi i / 512) to the table's rounding. An angle in turns24
is turned into an index by rounding to the nearest 1/512 turn::

    idx9(angle24) = ((angle24 mod 2^24) + 2^14) >> 15, taken modulo 512

The FFT uses the even words as twiddles, the split uses every word, and the
delay removal and rotation use E(i).

3 Capture and window
====================

3.1 Time base
-------------

``sample_count`` is a 16-bit counter of valid samples. It is cleared by the
core reset and counts every sample taken with ``adc_valid`` high, whether
the engine is enabled or not and whether the sample is written or not. The
sample taken while ``sample_count`` = i has index i. Window positions, the
tracker's timing and the estimates all use this index, modulo 2^16.

3.2 Capture ring
----------------

The capture memory is a ring of 1,024 samples. While the ring is not held,
the sample with index i is written at i mod 1024. A window starts at an even
index W. Its lag span starts at S = W - 12 (modulo 2^16) and holds the 535
samples S to S + 534, that is the 512 window samples and 23 more for the 24
lags. The window is complete when sample S + 534 has been written.

The ring is then held from the next valid sample on. Valid samples are not
written while it is held and are counted in ``DROP_COUNT``, and the time base
keeps counting them. The hold is released when the correlator and the window
load have both read the span (section 9.3 gives the cycle). In the first
burst after an enable there is no correlation, and the window load alone
releases it. While the engine is disabled the ring is not held.

3.3 Arming and skipped windows
------------------------------

The tracker arms the capture with the lag span start S of the next window,
at enable and after every prediction (section 7.3). The capture then waits
for the valid sample with index S. The window's capture begins with that
sample unless the ring is held, an earlier window is still being captured
or the recursion is parked (section 9.3), and in those cases the window is
skipped. A window is also skipped when its start has already passed at the
time of arming. Such a late window is one for which::

    1 <= (sample_count - S) mod 2^16 < 2^15

``sample_count`` is here the index of the next valid sample, so a start S
equal to ``sample_count`` is not late and is captured normally.

A skipped window adds one to ``SKIP_COUNT``, which saturates at 0xFFFF. The
tracker then predicts once more, one burst period ahead, and the capture is
armed again.

The order in which windows are armed leaves only two causes of a skip.
Window k + 1 is armed by the prediction that follows the update of burst k.
By then the correlation and the window load of burst k have released the
ring, and window k was complete before its recursion started. The ring is
therefore free, and no other window is in capture, whenever an armed start
arrives. Every skip is either a late window or a start while the recursion
is parked. The capture also skips a start on a held ring or during another
capture, but nothing at the ports can bring either about.

No window is captured while the recursion is parked, even with the ring
free. A window captured during a park would be processed only after the
tracker had predicted past it for the skipped windows, and its update would
use the wrong prediction.

When a disable takes effect (section 9.4), the capture is disarmed. A
capture in progress is abandoned, a held ring is released, and no window is
armed again until the next enable.

3.4 Window load
---------------

The window load runs for 256 cycles. For n = 0 to 255 it reads capture word
(W/2 + n) mod 512, which is the complex point::

    z[n] = x[W + 2n] + j x[W + 2n + 1]

and writes it to FFT point address bitrev8(n) of the forward frame (frame
0). bitrev8 reverses the order of the eight address bits. The load also
forms the input block maximum, the largest of abs(re) and abs(im) over the 256
points, for the first FFT stage.

4 Correlator and peak fit
=========================

4.1 Correlation
---------------

The correlator multiplies the upper 12 bits of each sample, x >>> 4, by the
12-bit template value and sums over the window::

    c[l] = sum over n = 0 .. 511 of (x[S + l + n] >>> 4) * t[n]     l = 0 .. 23

Each c[l] is exact and kept wrapped to 32 bits. Lag 12 aligns the window
start W with the template start. ``LANES`` lanes each take one lag per
pass, so the correlation takes 24 / ``LANES`` passes. The samples move from
lane to lane as a systolic chain, and only the template value is broadcast
to every lane. The lane accumulator is a one-cycle loop and is kept in
carry-save form, resolved once per pass. The 12 x 12 product is pipelined
over two stages.

4.2 Peak and fit
----------------

The peak p is the lag with the largest c[l] in a signed compare. On a tie
the lowest lag wins. The fit finds the fraction f of the vertex of the
parabola through the peak and its two neighbours, in 1/256 sample.

If p = 0 or p = 23 the peak has no outer neighbour, and f = 0. Otherwise,
with a = c[p-1], b = c[p] and d = c[p+1]::

    num = a - d                     33-bit signed
    den = 2b - a - d                0 <= den < 2^33
    q   = min(floor(128 |num| / den), 128)
    f   = -q  if num > 0,  else  q

f is 0 when den = 0. The vertex lies at p + num / (-2 den), so f is that
offset times 256, rounded toward zero. The quotient is formed by a restoring
serial divider. The measured offset of the burst against the template is::

    m = 256 (p - 12) + f            wrapped to 16 bits

A peak at p = 0 or p = 23 is the lost-lock condition that revision B
records (section 16.4).

4.3 Known limitations
---------------------

The correlation is real-valued, so the peak and the fit lock to a carrier
fringe of the burst and not to its envelope. A change of the carrier phase
between the template and a burst therefore reads as a timing change. A
change of dphi turn moves the measured offset by about dphi / f_c samples,
where f_c is the carrier frequency in cycles per sample. At the carrier of
the test stimulus (0.235 cycle per sample) that is about 4.3 samples per
turn, and a change near half a turn can move the peak by a whole fringe.

The template is made from the average, and every burst joins the average
after its rotation by the tracked phase (section 6.4). The template
therefore keeps the phase of the average and not the predicted phase of the
next burst, and the tracker's phase prediction does not reduce the effect.
A steady carrier phase drift of d turn per burst is taken up by the timing,
and the windows move off the bursts by about d / f_c samples per burst until
a burst leaves its window. The timing is unbiased only while the carrier
phase stays close to that of the average. The test vectors keep the drift
at 0.002 turn per burst or less, which moves the windows by less than 0.1
sample over the eight bursts of the longest run.

Rotating the template by the predicted phase in the inverse split, one more
product per bin on the rotator's multipliers, would leave only the error of
the prediction in the timing. This remedy is not built in this revision,
because it changes the recursion and needs the same review as the plan
(Wenatchee-DCC Design Review, finding M1).

The limitation stands for revisions A, B and C. Revision D measures the
timing and phase from the burst's spectral phase and turns the template by
the predicted phase (section 18). What remains of the limitation there is
a standing phase lag and a slow walk of ``est_phase`` under a steady
carrier-phase drift, which no longer move the timing by a fringe (section
18.7).

5 FFT
=====

5.1 Transform
-------------

The FFT is a 256-point complex radix-2 decimation-in-time transform, done in
place with one pipelined butterfly per cycle. It runs in 8 stages
s = 0 to 7 with span h = 2^s. Stage s takes the pairs (a, a + h) for every
point address a with bit s of a clear, in increasing a. The twiddle of a
pair is table word 2t with::

    t = (a mod h) * (128 / h)

The forward transform uses the table word W, and the inverse transform uses
its conjugate. The input is in bit-reversed order and the output in natural
order. The forward transform works on frame 0 and the inverse transform on
frame 1. At each stage boundary the pipeline drains, so no point is read
before the previous stage has written it.

5.2 Block floating point
------------------------

Before each stage the block maximum M of its input is known. M is the
largest of abs(re) and abs(im) over the 256 points, with abs(-32768) = 32768.
The first stage takes M from the window load or the inverse split, and each
later stage takes it from the writes of the stage before. The stage shift
is::

    s_b = 0   if M < 8192
    s_b = 1   if 8192 <= M < 16384
    s_b = 2   if M >= 16384

The butterfly then computes, per component::

    P  = (W * b) >>> 15                 twiddle product
    A' = sat16((a + P) >>> s_b)         sum in 18 bits before the shift
    B' = sat16((a - P) >>> s_b)

The block exponent of the transform, ``E_fft``, is the sum of the eight
stage shifts (0 to 16).

The shift rule keeps every output under 0.61 of full range. A component of
W b is at most abs(W) abs(b) / 32768 < sqrt(2) M, because every table word has
a magnitude under 32768 (at most 32767.48). A component of a + P is then
at most (1 + sqrt(2)) M plus one unit for the floor of the product. The
shift divides that by 1, 2 or 4, and the thresholds bound M by 8192, 16384
or 32768 in the three cases, so every output is at most::

    ((1 + sqrt(2)) * 32768 + 1) / 4, rounded up  =  19,778  =  0.6036 of full range

Saturation is therefore a backstop that never acts while the rule holds. It
is still reported, and a clip sets ``STATUS.saturated`` (section 8.5). The
same rule and the same bound hold in the split and the inverse split, where
the extra bit of shift (sections 6.1 and 8.2) absorbs their factor of 2.

6 Rotator
=========

The rotator runs three passes on two complex multipliers. The split pass
forms the one-sided spectrum, removes the measured delay, forms the
cross-power and its phase. The rotate pass turns each bin by the tracked
delay and phase and feeds the average. The inverse split pass prepares the
inverse FFT (section 8.2).

6.1 Split
---------

The forward FFT gives Z[k] = FFT256(z), in natural order in frame 0. The
split turns it into the spectrum X[k] of the 512 real samples, for k = 0 to
255, and writes X back in place. The split shift is s = s_b(M_Z) + 1, where
M_Z is the block maximum of Z and s_b is the rule of section 5.2.

For every k from 1 to 255, with the pair element Z[256 - k] and table word
W_k::

    F = Z[k] + conj(Z[256 - k])
    G = Z[k] - conj(Z[256 - k])
    P = (W_k * G) >>> 15                    twiddle product
    X[k].re = sat16((F.re + P.im) >>> s)
    X[k].im = sat16((F.im - P.re) >>> s)

This is X[k] = (F - j P) / 2 scaled by 2^-(s - 1). Bin 128 pairs with
itself. Bin 0 holds DC and Nyquist::

    X[0].re = sat16((Z[0].re + Z[0].im) >>> s)      DC
    X[0].im = sat16((Z[0].re - Z[0].im) >>> s)      Nyquist

Bin 0 is therefore at half the scale of the other bins, in the average and
at the spectrum port too. The exponent of the burst is::

    E = E_fft + s

so that X[k] << E is twice the 512-point DFT of the window for k >= 1, and
the DFT itself for the two halves of bin 0. Z[k] and Z[256 - k] can lie in
the same FFT bank, so they are read on separate cycles.

6.2 Delay removal
-----------------

The phase is measured on bins from which the measured delay has been
removed, because a residual delay of half a sample turns bin k by pi k / 512
(0.79 rad at bin 128). For each bin k of the band (section 6.3)::

    angle24 = (k * m * 2^7) mod 2^24
    X'[k]   = (X[k] * conj(E(idx9(angle24)))) >>> 15     per component

A delay of m / 256 samples turns bin k by -k m / 2^17 turn, and the product
with conj(E) turns it back. X' is formed only
for the cross-power and is not stored. Its components are kept exactly (17
bits). In the first burst after an enable, m is taken as 0.

6.3 Cross-power and phase
-------------------------

The cross-power correlates the burst with the running average over the band
set in the ``BAND`` register::

    C = sum over k = LO .. HI of X'[k] * conj(A16[k])

A16[k] is the average bin scaled to 16 bits, A >>> pa (section 8.1). Each
product is exact and each sum is wrapped to 48 bits, which the at most 255
terms never reach. The sum is empty, and C = 0, when LO > HI, as at reset.
LO must be at least 1 for a meaningful band. The cross-power is not formed
in the first burst after an enable, whose measured phase is 0.

The measured phase theta is the angle of C in turns24, found by CORDIC
vectoring:

1. If C = 0, theta = 0.
2. Normalize. Let L be the bit length of max(abs(C.re), abs(C.im)). Both
   components are shifted by the same amount, arithmetically right by L - 23
   if L > 23 and left by 23 - L otherwise. The larger magnitude then lies
   in [2^22, 2^23).
3. Left half-plane. If x < 0, both components are negated and the angle
   starts at 2^23 (half a turn). Otherwise it starts at 0.
4. For i = 0 to 23, with x and y updated together from their old values::

       if y >= 0:  x = x + (y >>> i);  y = y - (x >>> i);  angle = angle + a[i]
       else:       x = x - (y >>> i);  y = y + (x >>> i);  angle = angle - a[i]

5. theta = angle mod 2^24.

The angle table holds a[i] = round(2^24 atan(2^-i) / (2 pi)), rounded half
away from zero, which gives a[0] = 2,097,152 down to a[22] = 1 and
a[23] = 0. x and y stay below 2^25 in magnitude, so 26-bit signed registers
hold them. theta lies within 16 units (6 microradians) of the exact angle.

6.4 Rotation
------------

The rotate pass turns every bin k = 1 to 255 by the tracked delay d and the
tracked phase phi of its own burst (section 7.2)::

    angle24  = (phi - k * d * 2^7) mod 2^24
    X''[k]   = sat16((X[k] * E(idx9(angle24))) >>> 15)      per component

The product with E turns bin k by -phi + k d / 2^17 turn, which removes the
tracked phase and the phase slope of the tracked delay. Bin 0 passes
unrotated, X''[0] = X[0]. The rotated bins go straight to the average as
16-bit values.

The saturation cannot act with any loaded table. A split output has
abs(re) + abs(im) of at most 24,577, and a table word has components of at
most 32,768 in magnitude, so a component of X'' is at most 24,577. A clip
would set ``STATUS.saturated`` (section 8.5).

6.5 Phase resolution and phase error
------------------------------------

The angles are kept in turns24, but they act through the 512 entries of E,
so every applied angle is rounded to 9 bits. The step is 1/512 turn (0.70
degree). Rounding to the nearest step leaves an error of at most half a
step::

    1/1024 turn  =  pi/512 rad  =  6.1 mrad  =  0.35 degree

The error is spread evenly over that interval, with an rms of
1/(1024 sqrt(3)) turn (3.5 mrad). The table's 16-bit rounding adds at most
0.5 sqrt(2) / 32767 rad (22 microradians) to it. In the average, the error
lowers the mean amplitude of a bin by a factor of
sin(pi/512) / (pi/512) = 1 - 6.3e-6, which is negligible.

The measured phase theta takes the same error from the delay removal. Each
term of C is turned by at most 1/1024 turn, and the angle of a sum lies
within the span of the angles of its terms, so theta is also in error by at
most 1/1024 turn, plus the CORDIC's 16 units. A residual delay r of the fit,
in samples, turns bin k by k r / 512 turn and adds at most HI abs(r) / 512
turn.

The phase tolerance is 0.02 turn. It applies to a noise-free burst that is
the template delayed by up to four samples, with the carrier phase
unchanged, when the fit is within 0.05 sample and HI is at most 190. It is
the sum 190 x 0.05 / 512 + 1/1024 + 16 / 2^24 = 0.0196 turn, rounded up.
With K_pp = 0x7FFF and K_pt = K_rt = 0, ``est_phase`` follows theta to
within 2^-15 of the phase error, and the tolerance applies to it.

7 Tracker
=========

7.1 State
---------

The tracker is a three-state Kalman filter with steady-state gains set over
the ring. Its state is the timing tau (Q16.8), the drift rho (Q8.16) and the
phase phi (turns24), with the formats of section 2.2. Every sum below is
wrapped to 24 bits, and each product of a 16-bit gain and a 24-bit value is
formed exactly before its shift. One multiplier does the multiply-accumulate
sequentially.

The gains come from the ring registers as signed 16-bit values. K_tt and
K_pp are fractions in Q1.15. K_rt and K_pt are scaled by the shifts below.
A_phi couples the drift into the phase.

==========  =====================  ======================================
Gain        Register               Effect
==========  =====================  ======================================
K_tt        GAIN_TIMING 15:0       timing from timing error
K_rt        GAIN_TIMING 31:16      drift from timing error
K_pp        GAIN_PHASE 15:0        phase from phase error
K_pt        GAIN_PHASE 31:16       phase from timing error
A_phi       PHASE_COUPLING 15:0    phase advance per unit of drift
P           BURST_PERIOD 15:0      burst period in samples
==========  =====================  ======================================

7.2 Update
----------

The update takes the measured offset m (section 4.2), the measured phase
theta (section 6.3) and the window start W of the burst. With the predicted
values tau_pred and phi_pred::

    e_tau = (W + 256) * 256 + m - tau_pred          wrapped to 24 bits
    e_phi = theta - phi_pred                        wrapped to 24 bits

    tau = tau_pred + ((K_tt * e_tau) >>> 15)
    rho = rho      + ((K_rt * e_tau) >>> 7)
    phi = phi_pred + ((K_pt * e_tau) >>> 7) + ((K_pp * e_phi) >>> 15)

In the first burst after an enable e_tau = e_phi = 0. The update sends the
new state to the estimate port, with ``est_valid`` high for one cycle::

    est_timing = tau      est_phase = phi      est_drift = rho

The same update gives the delay for the rotate pass::

    d = tau - (W + 256) * 256                       wrapped to 24 bits

d and phi are held for the rotate pass of this burst. Predictions made
after the update, for skipped windows too, do not change them.

7.3 Prediction
--------------

The prediction follows the update at once, so that the capture is armed
for the next window while the recursion goes on::

    tau_pred = tau + P * 256 + (rho >>> 8)
    phi_pred = phi + ((A_phi * rho) >>> 8)
    rho unchanged
    W_next   = ((tau_pred >> 8) - 256) with bit 0 cleared, modulo 2^16
    S_next   = W_next - 12

A skipped window (section 3.3) makes one more prediction from the state
that the last prediction left.

7.4 Enable
----------

At enable, W0 is ``WINDOW_START`` with bit 0 cleared, and::

    tau_pred = (W0 + 256) * 256      rho = 0      phi_pred = 0      W = W0

The capture is armed with S = W0 - 12 in the fifth core cycle after the
one in which the core takes the enable, and section 3.3 judges the start
against ``sample_count`` in that cycle. The first window processed after the
enable initializes the average and the template. It has no correlation and
no cross-power, its update gives ``est_valid`` with the values above, and
correlation starts from the second burst.

8 Average and template
======================

8.1 Accumulate
--------------

The accumulate pass runs beside the rotate pass. Each component of each bin
is aligned by the burst's exponent E (section 6.1), so that bursts whose
block exponents differ are added at one scale::

    v     = X''[k] << E                                   48 bits
    A_new = sat32(A + ((v - A) >>> AVG_SHIFT))            first burst: sat32(v)

``AVG_SHIFT`` (0 to 15) sets the averaging weight 2^-AVG_SHIFT, and 0 makes
the average follow the last burst. The pass tracks the block maximum A_max,
the largest component magnitude of the new average over all 256 bins, bin 0
included. It gives the shift to 16 bits::

    pa  = max(0, bitlength(A_max) - 14)                   0 .. 18
    A16 = A >>> pa

A16 lies in [-2^14, 2^14 - 1]. pa and A_max are held until the next
accumulate pass. They serve the inverse split of this burst and the
cross-power of the next one.

8.2 Inverse split
-----------------

The inverse split undoes the split on A16, with the shift
s_i = s_b(A_max >>> pa) + 1. s_i is 2 when A_max >= 8192 and 1 otherwise.
For every k from 1 to 255::

    F = A16[k] + conj(A16[256 - k])
    G = A16[k] - conj(A16[256 - k])
    Q = (conj(W_k) * G) >>> 15                  twiddle product
    Z_inv[k].re = sat16((F.re - Q.im) >>> s_i)
    Z_inv[k].im = sat16((F.im + Q.re) >>> s_i)

Bin 0, with D = A16[0].re and N = A16[0].im, is doubled back to the scale of
the other bins::

    Z_inv[0].re = sat16((2 (D + N)) >>> s_i)
    Z_inv[0].im = sat16((2 (D - N)) >>> s_i)

Z_inv[k] is written to point address bitrev8(k) of frame 1. The pass forms
the block maximum of Z_inv for the first inverse stage. It runs on the
rotator's multipliers and reads the table through port 0.

8.3 Inverse FFT
---------------

The inverse FFT is the transform of section 5 on frame 1, with conjugate
twiddles. It leaves z[n] for n = 0 to 255 in natural order in frame 1. The
inverse exponent is not used, because the correlation peak does not depend
on the template's scale.

8.4 Template write
------------------

The template write reads z[n] and writes template word n::

    t[2n]     = (z[n].re >>> 4) + r_re      r_re = ROUND * z[n].re bit 3
    t[2n + 1] = (z[n].im >>> 4) + r_im      r_im = ROUND * z[n].im bit 3

ROUND selects the revision. In revision A a kept tie cell holds it at 0, so
the template is truncated. In revision B it is 1, and the template is
rounded half up. Revision A already contains the rounding logic, so
revision B changes only the tie (section 16.2).

The last inverse FFT stage bounds t more tightly than section 5.2. Its block
maximum M lies under 8,192 at shift 0 and under 16,384 at shift 1. It takes
shift 2 only when M is at least 16,384, and its output then stays within
0.75 M, under both limits below. A twiddle product of a component pair
within M is at most (abs(W.re) + abs(W.im)) M / 32768, which is largest for
the words at 45 degrees. The limits of z and t follow, in both revisions.

==============================  =====================  ===================
Table                           z                      t
==============================  =====================  ===================
Standard (section 2.3)          -19,776 to 19,776      -1,236 to 1,236
Any loaded table                -24,575 to 24,574      -1,536 to 1,536
==============================  =====================  ===================

t therefore never overflows 12 bits. The last stage forms template points n
and n + 128 (samples 2n and 2n + 256) as E + W O and E - W O. When the
template is small at one of the two, as for a single burst narrower than
half the window, E equals W O, and z stays close to 2 x 8,192 (t near
1,024). The limits need W at 45 degrees (n = 32 and n = 96) and template
values of opposite sign 256 samples apart, which put E and O at the block
maximum together. The revision B runs ``template_peak`` and
``template_peak_table`` reach them within 4 and 5 units of z.

8.5 Saturation
--------------

Five steps of the data path saturate. Each reports a clip as a single-cycle
event, and the events of all five set ``STATUS.saturated``. The steps and
the time of their report are listed below.

=================================  ==========  =================================
Step                               Saturation  Reported
=================================  ==========  =================================
FFT, forward and inverse (5.2)     sat16       in the last cycle of the transform
Split (6.1)                        sat16       in the last cycle of the split pass
Rotation (6.4)                     sat16       in the last cycle of the rotate pass
Inverse split (8.2)                sat16       in the last cycle of the pass
Accumulate (8.1)                   sat32       at the bin that clipped
=================================  ==========  =================================

The bit is set only by these events, so a write to ``STATUS`` after a
report clears it until the next clip. The FFT, the split and the inverse
split cannot clip with any table, because no table word exceeds
sqrt(2) x 32768 in magnitude and each step takes its shift from the exact
block maximum of its input. The rotation cannot clip either (section 6.4).
An aligned bin v stays under 2^29 in magnitude, so the average cannot clip.
``STATUS.saturated`` therefore stays 0 with any loaded table and any
samples. The saturation logic is kept as a backstop against a fault in the
block-maximum path, and its set path cannot be reached from the ports.

This backstop is a weakness of the design. With the block shift s of a pass
taken from its block maximum M, M stays within 2^(12+s), and every output
component of the split and the inverse split before the shift stays within
4M + 1. After the shift that is at most 2^14 + 1, half of the clipping
level, for any samples, table and configuration. The butterfly output stays
within 3M, or 0.75 of full range. The clipping branches, their constants
(16'h8000 and 16'h7FFF) and their share of ``STATUS.saturated`` can
therefore never act, and no test can find a fault in them. A mutant there
survives for that reason. The logic is left in revisions A and B,
whose RTL is frozen, and any later revision that removes it cites this
paragraph.

9 Burst schedule
================

9.1 Recursion
-------------

A recursion starts when its window is complete, the previous recursion has
written its template and the engine is enabled. The steps of section 1 run
in order. Only the window load and the forward FFT overlap the
correlation. After the tracker update the recursion parks if a spectrum
frame is still in flight (section 9.3). After the accumulate pass the
spectrum output sends the new average as one frame from port 0 of the
average memories.

The configuration registers (``BURST_PERIOD``, ``AVG_SHIFT``, ``BAND``,
``GAIN_TIMING``, ``GAIN_PHASE``, ``PHASE_COUPLING``) are copied at enable and
at every recursion start. The recursion and the predictions that follow its
update use that copy. ``WINDOW_START`` is read at enable only.

9.2 Throughput
--------------

The limit is 5,600 core cycles per burst, from the start of a recursion to
the end of its template write. The schedule below is computed from the
cycle counts of the units and the hand-offs of the sequencer. It has not yet
been measured on the whole engine. Cycle 0 is the cycle in which the window
load and the correlation start. Each later step starts in the cycle after
the step before it ends, and the split and the inverse split start two
cycles after the later of the two steps that they wait for. The forward FFT
starts in the cycle after the window load ends.

The steps are listed below with their length and the cycle in which each
ends, at 6 and 8 lanes.

===============================================  =========  ========  ========
Step                                             Cycles     6 lanes   8 lanes
===============================================  =========  ========  ========
Window load                                            263       263       263
Forward FFT                                          1,091     1,355     1,355
Correlation, peak search and fit                 2,102 (6)     2,102     1,593
                                                 1,593 (8)
Split, delay removal, cross-power and phase            429     2,533     2,024
Tracker update, with ``est_valid``                      11     2,545     2,036
Rotate pass                                            263     2,809     2,300
End of the accumulate pass                               8     2,817     2,308
Inverse split                                          268     3,087     2,578
Inverse FFT                                          1,091     4,179     3,670
Template write                                         263     4,443     3,934
===============================================  =========  ========  ========

A recursion therefore takes 4,443 cycles at 6 lanes and 3,934 at 8, which
is 1,157 cycles (21 %) and 1,666 cycles (30 %) under the limit. The first
recursion after an enable has no correlation and no CORDIC, so its split
ends 402 cycles after it starts, and it takes 3,669 cycles at either lane
count. The correlation takes (24 / ``LANES``)(512 + ``LANES``) +
1.5 ``LANES`` + 21 cycles. At 4 lanes that gives 3,123 cycles and a
recursion of 5,464, only 2.4 % under the limit, so 4 lanes is not planned
(section 1.1).
``LANES`` is 6 or 8, whichever brings the placed cell count nearest 39,000
after the first synthesis.

``RECURSION_CYCLES`` gives the number of the cycle in which the template
write ends, counted as in the table above (4,443 for a recursion at 6 lanes
that does not park). Time spent parked is included. The register keeps the
largest value since it was last cleared and saturates at 0xFFFF. An
abandoned recursion is not recorded. The testbench reports the largest
``RECURSION_CYCLES`` of the workload run as ``FIGURE burst_cycles N``.

9.3 Skip and park
-----------------

The capture ring holds a window's span only until the correlation and the
window load have read it. It is free again from cycle 2,104 of the
recursion at 6 lanes, from cycle 1,595 at 8 lanes and from cycle 264 in the
first recursion after an enable. The prediction starts in the cycle after
the update ends and takes five cycles, and the capture is armed for the next
window in the cycle after it ends. That is cycle 2,552 at 6 lanes, 2,043 at
8 lanes and 1,778 in the first recursion.

With one valid sample per cycle, a recursion that does not wait for the
previous template starts with sample S + 537, S being the start of its lag
span. The next window is then armed with sample S + 3,089 at 6 lanes,
S + 2,580 at 8 lanes and S + 2,315 after the first burst. A next start
before that sample is late (section 3.3), and a start on that sample is
captured. At a burst period of 5,600 samples no window is late, and the
recursion alone sets the burst rate. A recursion that has to wait for the
previous template arms the next window later by the same wait.

The spectrum frame of burst n is read from port 0 of the average memories,
and the accumulate pass of burst n+1 writes that port. If the frame is
still in flight when the accumulate pass is due, the recursion parks after
its tracker update and waits. A frame is in flight from the end of the
accumulate pass that made it until its last beat has been accepted. While
parked, every window that starts is skipped and the tracker predicts
through it. Neither side drops or tears a frame while both are out of
reset.

9.4 Enable and disable
----------------------

The engine is disabled at reset. Writing 1 to ``CONTROL.enable`` while the
engine is idle starts it as section 7.4 gives.

Writing 0 takes effect at once when no recursion is running or when the
recursion is parked. The capture is disarmed, a held ring is released, and a
parked recursion is abandoned before its accumulate write, so the average
and the template keep their previous contents. A frame in flight is sent to
its end. While a recursion runs, the disable takes effect at the end of its
template write, and only if ``CONTROL.enable`` is still 0 then. A held ring
is then released at the end of the cycle after the template write ends.
Writing 1 before that cancels the disable. A running recursion that has to park while
the disable is pending is abandoned when it parks.

``STATUS.busy`` is 1 while a recursion runs or is parked, and
``STATUS.parked`` while it is parked. The table can be written only while
the engine is disabled and ``STATUS.busy`` is 0.

10 Memories
===========

10.1 Macros and ports
---------------------

Every macro is a sky130 1RW+1R SRAM behind a wrapper. The wrapper ORs the
requests of its clients, registers them at the macro, and registers the
read data at the macro, because the macro delivers read data after the
falling edge. A read requested in cycle t returns its data in cycle t+3, and
the data holds until the next read on that port completes. The chip select
is off in every cycle without a request. The macros' clocks are never
gated.

The instances and the users of each port are listed below.

====================  =========  ===============================  ==============================
Instance              Words      Port 0 (read or write)           Port 1 (read)
====================  =========  ===============================  ==============================
``u_capture_ram``     512 x 32   sample write, window load read   correlator
``u_template_ram``    256 x 32   template write                   template broadcast
``u_fft0_ram``,       256 x 32   window load, butterfly, split    butterfly, split, rotate and
``u_fft1_ram``                   and inverse split writes         template-write reads
``u_avg_re_ram``,     256 x 32   accumulate write, spectrum       accumulate and inverse split
``u_avg_im_ram``                 read                             reads
``u_table_ram``       256 x 32   ring load and read-back,         FFT twiddle, delay removal
                                 split, rotation and inverse
                                 split reads
====================  =========  ===============================  ==============================

The 512 x 32 macro is sky130_sram_2kbyte_1rw1r_32x512_8 and the 256 x 32
macros are sky130_sram_1kbyte_1rw1r_32x256_8. The passes that share a port
run one after another, never together. A port serves at most one request
per cycle, and port 1 never reads the address that port 0 writes in the
same cycle. Each wrapper asserts both rules in every simulation.

10.2 FFT banks
--------------

The FFT bank of point address a (8 bits) is the XOR of all eight bits of a,
and the word address is {frame, a[7:1]}. The two points of a butterfly
differ in exactly one address bit, so they lie in different banks in every
stage, and one butterfly reads both banks and writes both banks in one
cycle. Each bank holds two frames, frame 0 for the forward window and frame
1 for the inverse input.

10.3 Contents after reset
-------------------------

An asynchronous core reset can reach an SRAM's address and chip select near
a clock edge, so no SRAM content is promised after a core reset. The host
must reload the sine table before it enables the engine again. The
average, the template and the FFT banks are rebuilt by the first burst
after the enable. A ring reset alone does not touch the SRAMs.

11 Clocks, resets and modes
===========================

11.1 Clocks and modes
---------------------

The engine has two clocks and two modes, listed below.

============  =================  =================  ============================================
Clock         func               shift              Clocks
============  =================  =================  ============================================
core_clk      12.5 ns (80 MHz)   50 ns (20 MHz)     everything but the ring node
ring_clk      50 ns (20 MHz)     50 ns (20 MHz)     the ring node and its half of the handshake
============  =================  =================  ============================================

The two clocks are asynchronous. In ``func`` mode ``scan_mode`` and
``scan_en`` are held low. In ``shift`` mode ``scan_mode`` is held high and
``scan_en`` is left free, so that its tree to every scan enable pin is timed
at 20 MHz for both shift and capture.

11.2 Resets
-----------

``core_rst_n`` and ``ring_rst_n`` are active low. Each clears both flops of
its own synchronizer asynchronously, and the second flop resets the domain,
so every output that the table below gives as low is low before the next
clock edge. The reset is released through the two flops, so the logic of a
domain leaves reset at the second rising edge of its clock after the pin
rises. The ``adc_valid`` and ``ring_in_valid`` port registers are
cleared by their domain's reset, so the first sample or ring byte that is
taken is the one present at the third rising edge after the pin rises.

Each reset is also brought into the other domain. It sets a catch flop
asynchronously, so that even a pulse shorter than a clock period is seen.
Two flops of the destination clock follow it, and this reset does not clear
them. Logic of the destination domain uses only their output level. The
ring side reads it as ``core_in_reset`` and the core side as
``ring_in_reset``. In ``shift`` mode every flop's reset comes straight from
its reset port.

Either reset may be asserted alone at any time. What each port does while
one domain alone is in reset is listed below.

==================================  ====================================  ===========================
Port                                Core reset alone                      Ring reset alone
==================================  ====================================  ===========================
``adc_data``, ``adc_valid``         ignored, samples are not counted      taken as usual
``spec_tdata``, ``spec_tvalid``,    low, and a frame in flight is cut     unaffected
``spec_tlast``                      without ``spec_tlast``
``spec_tready``                     ignored                               unaffected
``est_*``                           low                                   unaffected
``ring_in_*``                       forwarded, with core registers        ignored, and the bytes
                                    read as 0 and writes to them          are lost
                                    dropped
``ring_out_*``                      forwarded after D cycles              low
==================================  ====================================  ===========================

A core reset clears the engine, its configuration, its counters and the
tracker, and leaves the SRAM contents undefined (section 10.3). The engine
comes out of reset disabled. The ring node goes on forwarding, and its
treatment of core registers while ``core_in_reset`` is high is given in the
Wenatchee-DCC Interface, section 5.5. A ring reset loses the packets in
flight and clears ``RING_STATUS``. The core keeps running with its
configuration. The handshake under each reset is given in the Wenatchee-DCC
Interface, section 5.5. No port accepts a transfer while the logic behind it
is in reset.

11.3 Scan
---------

Full scan uses mux-D scan flops in eight chains, one per ``scan_in`` and
``scan_out`` bit. Chains 0 to 6 hold ``core_clk`` flops and chain 7 holds
the ``ring_clk`` flops. No chain mixes clocks. Chains 0 to 6 are balanced to
within one flop. The SRAM wrappers' registers are in the chains, the macros
are not. Spare flops sit on the chains (section 16.1).

11.4 Clock gating
-----------------

Clock gates (sky130_fd_sc_hd__sdlclkp_4 behind ``dcc_clock_gate``) stop each
correlator lane, the FFT, the rotator, the tracker and the average while they
are idle. A unit's gate is enabled while it is started or busy, and while
the core is in reset, so that every gated flop sees clock edges during reset.
The unit leaves its memory requests at 0 before it drops busy. The test enable of
every gate is ``scan_mode``, so the gates are open throughout ``shift``
mode. SRAM clocks are not gated. An idle macro has its chip select off.

12 Floorplan
============

12.1 Outline
------------

Utilization is the standard-cell area (taps, spares, clock and repair
buffers included, fill and decap excluded) over the core area outside the
macros. The target is 48 %. The first floorplan is sized from the estimates
below, and the outline is fixed again from the measured area at RTL freeze.

=============================================  ======================
Quantity                                       Value
=============================================  ======================
Standard cells (estimate)                      450,000 um2
Six 256 x 32 macros, 479.78 x 397.5 um         1,144,276 um2
One 512 x 32 macro, 683.1 x 416.54 um          284,538 um2
Core area outside the macros, 450,000 / 0.48   937,500 um2
Core area                                      2,366,314 um2
Core, 1.6:1, sqrt(2,366,314 x 1.6) wide        1,945.8 x 1,215.8 um
Die, 10 um margin each side                    1,965.8 x 1,235.8 um
=============================================  ======================

At RTL freeze the outline is set again from the standard-cell area of the
routed layout, as the project's utilization check counts it. The figures
below come from the routed layout of the frozen RTL (run R2 in the run
table).

=============================================  ======================
Quantity                                       Value
=============================================  ======================
Logic cells with clock and repair buffers      498,999.8 um2
Spare sets (990 cells)                         10,327.4 um2
Tap cells                                      16,902.5 um2
Standard cells at freeze                       526,229.7 um2
Core area outside the macros, / 0.48           1,096,312 um2
Core area, with 1,428,814 um2 of macros        2,525,126 um2
Core, 4,370 sites by 462 rows                  2,010.20 x 1,256.64 um
Die, 10.12 um and 10.88 um margins             2,030.44 x 1,278.40 um
Die area                                       2,595,714 um2
=============================================  ======================

The margins are the 10 um margin rounded up to whole sites and rows. On this
outline the routed layout of revision A has a utilization of 48.17 % (run R8).

12.2 Macro rows
---------------

The macros stand in two rows along the north and south edges, each row
ordered west to east along the data flow. A 40 um strip of placement rows
runs between every macro row and the core edge. Four 256 x 32 macros side by
side need 2,179 um with their gaps, more than the core width, so the south
row is rotated. Its macros are 397.5 um wide and 479.78 um high.

The positions of the macros on the frozen outline (lower left corner in
die coordinates, as placed by the floorplan script) are listed below. DEF
orientation N is unrotated, and W is rotated 90 degrees counterclockwise.
The gaps are spread evenly over the core width, and each north macro's top
edge lies 0.8 um above a multiple of 6.9 um, where the router's tracks
reach its pins.

==================  ===========  ========  ========  ===========================
Instance            Orientation  x (um)    y (um)    Faces
==================  ===========  ========  ========  ===========================
``u_capture_ram``   N            50.14     805.56    port 0 south, port 1 north
``u_table_ram``     N            877.22    824.60    port 0 south, port 1 north
``u_avg_re_ram``    N            1,500.52  824.60    port 0 south, port 1 north
``u_template_ram``  W            50.14     52.32     port 0 east, port 1 west
``u_fft0_ram``      W            561.20    52.32     port 0 east, port 1 west
``u_fft1_ram``      W            1,071.80  52.32     port 0 east, port 1 west
``u_avg_im_ram``    W            1,582.86  52.32     port 0 east, port 1 west
==================  ===========  ========  ========  ===========================

In the north row port 0, with the write data, mask and most address pins,
faces the channel. In the south row the data faces face the gaps, so every
gap carries port 0 of one macro and port 1 of the next.

12.3 Channels, halos and blockages
----------------------------------

The logic lies in the central east-west channel and in the gaps and strips
around the macros. The dimensions below follow from section 12.2.

==========================================  ======================================
Region                                      Size
==========================================  ======================================
Central channel                             2,010.2 x 273.5 um (y 532.1 to 805.6)
North gaps (capture-table, table-avg_re)    144.0 and 143.5 um wide
South gaps (three)                          113.6, 113.1 and 113.6 um wide
Outer strips                                40 to 45 um
==========================================  ======================================

Every macro has pins on all four faces, so every face keeps at least 40 um
of routing room with placement rows. The macros have 10 um halos. The end
of each gap where it opens into the channel carries a soft placement
blockage over its first 40 um, so that global placement does not choke the
mouth, while the legalizer may still use its rows.

During global placement the cell density is capped at 20 % in the outer
strips, in the south gap under the die centre with the strips under its two
banks, and in the gap between ``u_fft1_ram`` and ``u_avg_im_ram`` with the
strip under ``u_avg_im_ram``. The caps are removed once the cells are
spread. Without the last two, the rotator filled the fft1-avg_im gap and its
nets to the channel overflowed the vertical tracks beside the two macros'
pins (runs R4 and R6). Nets that span more than 150 um at placement are
routed on met3 and met4, which the channel's short nets leave half free.

12.4 Unit placement
-------------------

The flow fixes the macros, the pins, the halos and the density caps of the
end strips and gaps. Where each unit's cells go is left to the timing-driven
placer, which draws them along the data flow between those pins and
macros. No script places a unit or sets a region for one. The intended
arrangement is:

- The correlator lanes lie in order along the channel between the capture
  and template memories, with the ADC pins on the west edge at the
  channel's height. The template broadcast runs along the lanes. Its nets
  may be built as buffered trees from the height-partition construction of
  the reference "Cost-radius spanning trees", which bounds total length and
  source-to-lane delay together.
- The butterfly lies between and above the two FFT banks, under the table.
- The tracker lies in the channel centre.
- The rotator, the average and the spectrum output lie in the east end of
  the channel, beside the spectrum pins.
- The ring node lies in the gap between the capture and table memories,
  under the ring pins.

The placement that the placer made on layout R8 is listed below, from
``scripts/placement_report.py`` (registers only, placed origins, Manhattan
distance from each unit's centroid). The lanes, the tracker, the ring node
and the spectrum output lie as intended. The rotator, the FFT and the
average reach across the die, because the rotator's shared multipliers,
the butterfly and the average's template write sit by the memories that
they read and write.

=============  =========  ===========  ========================  ===========
Unit           Registers  Centroid     Bounding box (um)         Over 350 um
=============  =========  ===========  ========================  ===========
Lanes 0 to 5   205-217    152-406,     10-506 x 35-1,246         0 to 12
                          481-759
Tracker        418        853, 686     675-1,108 x 560-947       0
Ring node      375        780, 1,173   536-866 x 1,047-1,265     0
Spectrum out   298        1,981, 706   1,915-2,009 x 492-1,210   14
Rotator        1,637      1,378, 715   973-1,806 x 22-1,265      420
FFT            735        838, 602     456-1,434 x 16-778        242
Average        721        1,595, 579   458-1,992 x 16-808        401
=============  =========  ===========  ========================  ===========

Every data port register lies within one register stage of its pin.

12.5 Pins
---------

Pins on the east and west edges are on met3, pins on the north and south
edges on met2. The pins are grouped as listed below.

======  =============================================  ========================================
Edge    Pins                                           Place
======  =============================================  ========================================
West    ``adc_data[13:0]``, ``adc_valid``,             channel height, y 519.8 to 759.3
        ``core_clk``, ``core_rst_n``
East    ``spec_tdata[63:0]``, ``spec_tvalid``,         channel height
        ``spec_tlast``, ``spec_tready``
North   ``ring_*``, ``ring_clk``, ``ring_rst_n``       capture-table gap
North   ``scan_en``, ``scan_mode``, ``scan_in[7:0]``,  table-avg_re gap
        ``scan_out[7:0]``
South   ``est_*`` (73 pins)                            spread as the next table gives
======  =============================================  ========================================

The estimate pins are spread over the three south gaps and both south end
strips. One gap alone would also carry the template and fft0 port pins and
run out of tracks (156 nets against about 157 tracks). The gaps next to the
FFT banks, which carry the most memory nets, take the fewest.

==============================  ==========================================  =====
Place                           Pins                                        Count
==============================  ==========================================  =====
West end strip                  ``est_drift[23:8]``                            16
Gap template-fft0               ``est_drift[7:0]``, ``est_valid``               9
Gap fft0-fft1                   ``est_phase[23:12]``                           12
Gap fft1-avg_im                 ``est_phase[11:0]``, ``est_timing[23:18]``     18
East end strip                  ``est_timing[17:0]``                           18
==============================  ==========================================  =====

13 Power grid
=============

Signals use met1 to met4. The power grid uses met1 rails, met4 stripes and
met5 straps. The met5 straps cross the whole die and are the block's power
pins, where the chip's straps land. The grid is listed below.

=================  ==========================================================
Layer              Use
=================  ==========================================================
met1               followpin rails along every row, 0.48 um
met4               VPWR and VGND stripe pair, 1.2 um each, every 82.5 um
                   over the standard-cell area, placed so that every gap and
                   strip holds at least one pair
met1 to met4       via stacks from each rail to every other stripe of its
                   net, the next row to the others
met5               VPWR and VGND strap pair, 3.2 um each, every 58.99 um
                   across the die, spaced so that the supply bars of the
                   south row fall between straps
met5, south row    one 1.6 um strap across the core centred over each met4
                   supply bar of the rotated macros, with its own vias
=================  ==========================================================

Each SRAM's supply ring has met4 bars on its two 397.5 um sides. In the north
row these bars run north to south, and the regular met5 straps cross and
connect them. In the rotated south row the bars run east to west, parallel
to the straps, which would land on none of them. That row therefore gets a
met5 strap over each bar, laid after the regular grid, and the floorplan
checks that every macro supply pin is connected.

The static drop limit is 2 % of each rail (36 mV at 1.80 V), with 6 mW
assumed for each SRAM. The drop is estimated below for 42 mW in the SRAMs
and an estimated 20 mW in the logic and clock tree, 34 mA in all, with
sheet resistances of about 0.125, 0.047 and 0.0285 ohm per square on met1,
met4 and met5. The straps are taken as fed at both die edges, which is
pessimistic.

=====================================================  ==============
Contribution                                           Drop (estimate)
=====================================================  ==============
met5 straps, uniform load, 1,966 um long               3.7 mV
met5 straps, one SRAM at the die centre                2.2 mV
met4 stripes between straps                            below 0.1 mV
met1 rails between stripes                             below 0.1 mV
Total                                                  about 6 mV
=====================================================  ==============

The estimate leaves a wide margin for the vias and the macro connections
that it does not model. The sign-off analysis of the routed block is the
measure. Each via stack blocks two of the four met3 tracks of a row on its
stripe's column, and the stripes and stacks were thinned for that reason
until the measured drop stood at 0.33 % (run F6 on layout R8). A rail that
crosses a single stripe keeps its stack, so every rail stays joined.

14 Clock tree
=============

``core_clk`` enters on the west edge at the channel's height and runs
unloaded to a root at the die centre. A balanced tree reaches the whole die
from there. A trunk fed from the west edge would put 5 to 10 buffers between
the ``adc_`` and ``spec_`` port registers, about 1,900 um apart, and clock
them 1.5 to 2.7 ns apart. The central root makes the paths to both edges
alike.

Clock arrival at the port registers of a clock must lie within 300 ps of
their mean at every corner. The SRAM clock pins are balanced against their
wrappers' registers, within 100 ps, because the read data leaves only half
a cycle. ``ring_clk`` enters in the capture-table gap and has a small tree
of its own for the ring node. The insertion delay of ``core_clk`` was
estimated at about 2 ns at ss. On the routed layout its mean is 3.99 ns at
ss and 1.44 ns at ff (run R8), which the port budgets absorb, since they are
referred to the mean arrival. Each SRAM port's clock pin and the registers
that take its read data (its request registers where no data is read) share
a clock buffer of their own, placed halfway between the pin and the centre
of the registers, and the tree is balanced below it. A pin that leads its
registers by more than 0.1 ns once the tree is built gets a delay cell of
its own. After routing, the tree is evened out on extracted wires, with the
SRAM port subtrees held as built. The project's own script measures skew,
insertion delay and the SRAM pins' balance, and the sign-off command checks
port-register arrival and clock-pin slew.

15 Timing budgets
=================

The budgets for sign-off at ss, 1.60 V, 100 C are listed below. Port delays
are referred to the mean clock arrival at the port registers, so the
internal budget is the period less the external delay and the uncertainty,
less the port register's own skew from the mean.

=========================================  =================================================
Path                                       Budget
=========================================  =================================================
core_clk register to register              12.5 ns less 375 ps uncertainty, 5 % OCV derate
                                           (10 % on the SRAMs, which have a typical view
                                           only)
ring_clk register to register              50 ns less 1.5 ns uncertainty
SRAM read data to wrapper register         the half cycle after the falling edge
``adc_*`` inputs, 5.0 ns external          7.125 ns inside
``spec_tready`` input, 6.25 ns external    5.875 ns inside, to the ``spec_`` output flops
                                           and the frame's read control
``spec_*`` outputs, 6.25 ns external       5.875 ns inside, clock to output
``est_*`` outputs, 5.6 ns external         6.525 ns inside
``ring_*`` in and out, 20 ns external      28.5 ns inside
Crossings, reset ports                     set_max_delay 12.5 ns
SRAM address, mask and control pins        0.75 ns max transition, the design limit
Hold                                       50 ps uncertainty at ss and ff
Scan shift, every port                     10 ns in and out at 50 ns
Placed timing before routing               worst slack within -0.625 ns (5 % of the period)
=========================================  =================================================

The SRAM address, mask and control pins carry a 40 ps limit in the macro
view that no cell meets at ss. They are driven from strong cells placed at
the pins. The timer takes no transition limit on a single pin, so these pins
are held to the design limit of 0.75 ns, the macro view used by the flow
carries no limit of its own on them, and each pin is listed with that
reason in the sign-off configuration. The input paths have a minimum
external delay of 0 ns, so at ff they need about the clock insertion delay
(about 1 ns, estimate) in hold delay, which repair adds. ``spec_tready`` is
not registered at the port, because the outputs must hold exactly until the
handshake. Its path ends at the ``spec_`` output flops and at the read
control of the frame.

16 Respin provisions
====================

16.1 Spare cells
----------------

Spare sets are spread on a grid over the standard-cell area. Each set holds
one sky130_fd_sc_hd__inv_2, nand2_2, nor2_2, mux2_2 and sdfrtp_1. No
placement site may lie more than 80 um from the centre of a set. A square
grid of pitch p leaves at most p / sqrt(2) to the nearest point, so the
pitch is 110 um (77.8 um). The narrow strips and gaps need sets of their
own, and about 120 sets (600 cells, 1.5 % of the placed cells) are expected
(estimate). Spare inputs are tied through metal to tie cells, never through
li1, so that a respin changes only metal and vias. Each spare flop hangs on
an existing ``core_clk`` leaf and scan chain, and its reset is connected to
the core reset like any core flop. Its data input is tied.

16.2 Revision B changes
-----------------------

Revision A is signed off first. Revision B is made by a script on revision
A's routed database. It keeps every cell, its place and size, and the clock
tree, and its base layers (diffusion, poly, li1 and below) must XOR clean
against revision A. Each change is under 30 gates.

Change 1 makes the template write round to nearest instead of truncating
(section 8.4). The increment cannot be built from spares, so revision A
already carries the rounding adders and the gates that add bit 3 of each
component, with bit 3 taken from a register. Their enable (ROUND) comes
from the low output of a kept tie cell, ``u_round_tie``, and revision B
moves that net to the high output of the same cell, a change of metal
only. Synthesis must keep the tie cell opaque, or it removes the rounding
logic of revision A as constant.

Change 2 adds the sticky lost-lock bit, ``STATUS.lost_lock``. Revision A
reads it as 0 through a kept tie cell. The correlator already forms the
lost-lock pulse (p = 0 or p = 23 at the end of each fit, section 4.2) as a
kept register output, and the ``STATUS`` register already has the clearing
strobe. Revision B builds the bit from one spare set::

    next = lost_lock_pulse  or  (bit  and  not clear)

with the flop, the NOR2 and INV for the OR, and the MUX2 for the clear. The
read path of ``STATUS`` bit 4 is moved from the tie cell to the flop.
Revision A keeps the lost-lock pulse register and the ``STATUS`` clear
strobe register, which nothing reads there, and places both beside the
``STATUS`` bit 4 read gate, so that the nearest spare set takes short
wires from them.

16.3 Base-layer comparison
--------------------------

The GDS of the two revisions are compared layer by layer with an XOR, which
must find no difference. Every layer found in either file is compared,
except those that a metal-only change may touch. The compared layers are
the wells and implants (dnwell, nwell, pwell, hvi, hvtr, hvtp, lvtn, psdm,
nsdm), diff, tap, npc, poly, licon1 and li1, the pin and label purposes of
those layers, the cell and core identification layers, the text layer, the
boundary layers, and the SRAM macros' own mask adjustments (cfom and cp1m).
The layers left out are listed below.

=============================  ===========================================
Layers left out                Reason
=============================  ===========================================
mcon                           the contact from li1 to met1, part of the
                               metal stack that a respin may change
met1 to met5, with pins and    the respin rewires them
labels
via, via2, via3, via4          the respin adds and moves vias
metal fill, met1 to met5       filled again after the respin
=============================  ===========================================

16.4 Revisions
--------------

The two revisions differ only as listed below.

=============================  ==================  ============================
Function                       Revision A          Revision B
=============================  ==================  ============================
Template write                 truncated, r = 0    rounded half up, r = bit 3
``STATUS.lost_lock``           reads 0             set by p = 0 or p = 23,
                                                   cleared by a write to STATUS
=============================  ==================  ============================

The bit-exact rounding model of revision B awaits the customer's approval.
Both revisions sign off at the same limits.

17 Revision C
=============

Revision C is the next full-layer stepping. It lays out revision B's RTL
(the frozen RTL with the patches of section 16.2, so that rounding to
nearest and ``STATUS.lost_lock`` are plain logic) anew on every layer, at
the same limits as revisions A and B. It has no RTL change of its own. Its
netlist is proved equal to revision B's RTL, and fanout is handled by
buffer trees in the layout. Revisions A and B stay exactly as released
(section 17.7). The sections below give the plan that revision C's layout
starts from. Figures that are not measured are marked as estimates.

17.1 Outline
------------

Revision A's repair and hold buffers make up 20 % of its placed cells
(9,663 of 47,237, counted by scripts/cell_kinds.py). The outline of
revision C is derived from its own standard-cell area, at 48 % and 1.6:1
with the same two macro rows, as in section 12.1. The estimate below takes
R8's cell area by kind and sets the repair, hold and spare cells to the
targets of sections 17.2 and 17.5. Counts are in parentheses.

==========================================  ==============  ===================
Standard cells by kind                      R8 (um2)        Revision C (um2)
==========================================  ==============  ===================
Logic, synthesized or rebuilt by repair     438,860         438,860
Other repair buffers                        49,709 (8,063)  24,500 (4,000)
Hold buffers                                6,574 (1,600)   2,500 (600)
Clock buffers                               7,197           7,200
Spare sets                                  10,264 (164)    7,900 (126)
Tap cells                                   16,009          15,600
Total                                       528,612         496,500 (estimate)
Core area outside the macros                1,097,301       1,034,400 (/ 0.48)
Core, 1.6:1                                 2,010.2 x       1,985 x 1,241
                                            1,256.6
Die, 10 um margins                          2,595,714       about 2,528,000
==========================================  ==============  ===================

The first layout of revision C is placed on this estimate, and the outline
is then set again from the standard-cell area of its routed layout, as the
utilization check counts it, so that the final layout lies within 47.5 to
48.5 %. The band is about 5,200 um2 of cells either way. A layout that
lands outside it sets the outline once more from its own area, and a
third miss is listed as open. The die must lie under revision A's
2,595,714 um2. There is no larger outline to fall back on. The estimate on
revision A's outline would be at 45.2 %, outside the band, so congestion
is cured in placement and routing, and what three attempts cannot clear is
listed as open. The channel narrows from 273.5 um to about 260 um, the
south gaps from 113.4 um to about 105 um and the north gaps from 144 um to
about 131 um (estimate). The south gaps then carry about 145 tracks, so the
pin spread of section 12.5 is kept.

The first whole layout on this estimate (K1) came to 526,864 um2 of
standard cells, 50.46 % of its core. The margins came back (277 hold
buffers against R8's 1,600), but the repair after global route rebuilt
about 3,000 cells and sized 7,300 up on paths that it read as failing, so
the area stayed near R8's. The outline was therefore set again from K1's
area. At 48 % the core rounds to 4,371 sites, and the die would lie
588 um2 over the specification's limit, so the outline is taken at
48.02 %, 4,370 sites, which is revision A's outline of 2,030.44 x
1,278.40 um. Revision C's die does not lie under revision A's, and this
target is open.

17.2 Parasitics and margins
---------------------------

Revision A repairs with 30 % of every slew limit in hand and to 0.1 ns of
hold slack on every path. Both margins stood in for a disagreement between
the flow's parasitics and sign-off's, which run X1 (runs/correlation.rst)
traced to three causes: the placement estimate's single wire value, the
platform's via3 resistance (0.38 ohm against the kit's 3.41), and the
router's own extraction, whose hold at the SRAM pins scattered by up to
50 ps against sign-off while OpenROAD's extraction with the same rules
equals it. Revision C's flow therefore takes the kit's cut resistances and
OpenROAD's extraction for the repair of the routed design. Layer values
fitted to the sign-off extraction were tried for the estimates as well
(layouts K1 and K2), but the repair after global route then rebuilt about
3,000 cells and added 2,500 buffers, where with the platform's values the
routed design met setup on the sign-off extraction before any routed
repair (trial KT15). The estimates therefore keep the platform's layer
values. Each margin is set from the error that remains.

==========================  ============  ============  ==========================================
Setting                     Revision A    Revision C    Remaining error it covers (run X1)
==========================  ============  ============  ==========================================
Slew margin, placement and  30 %          15 %          long nets read at 0.85 of sign-off's slew
clock tree                                              after global route, at worst
Slew margin, routed repair  10 %          15 %          new nets are priced by the global-route
                                                        estimate until they are routed
Hold margin                 0.1 ns        0.03 ns       SRAM pins read up to 29 ps better by the
                                                        placement estimate; 0 ps on the extraction
==========================  ============  ============  ==========================================

The placement estimate reads long nets at 0.69 of sign-off's slew
(median), so the slew margin before routing does not hold every net to the
limit. The final slew is set by the repair of the routed design, on an
extraction that equals sign-off's, and the 15 % margin there covers only
the nets that the repair itself adds until they are routed. The hold
repair of the routed design runs on the same extraction, after every
detailed route, so that its margin covers no extraction error.

The targets are at most 600 hold buffers and at most 4,000 other repair
buffers (slew, load and timing), counted by scripts/cell_kinds.py.

17.3 Clock tree
---------------

``core_clk`` enters on the west edge and runs to a root at the die centre
as in section 14. From the root a balanced trunk of large clock buffers
runs into the channel and the macro gaps, and leaf clusters are sized for
the 150 ps clock-pin slew limit, which the sign-off clock check measures at
tt.
The ten clock gates are placed by their registers and their branches
balanced against the free ones. Each SRAM port keeps its own buffer with
its read registers, within 100 ps at ss and ff, as in section 14. These
groups of up to 33 sinks stay whole under their own buffer.

The budgets of the routed tree are listed below. The 5 % derate applies to
the parts of two clock paths that are not shared. Between fully separate
branches it costs 10 % of the insertion in setup at ss, 0.40 ns at R8's
3.99 ns and 0.25 ns at 2.5 ns, and at ff, where hold binds, 0.14 ns at
R8's 1.44 ns and about 0.09 ns at 0.9 ns (estimate).

=====================================  ===============  ====================
Figure                                 R8               Revision C target
=====================================  ===============  ====================
Mean insertion of core_clk at ss       3.99 ns          at most 2.5 ns
Skew of core_clk at ss                 215 ps           at most 150 ps
Clock power, workload at tt            10.03 mW         below 10.03 mW
SRAM clock pins to their registers     80 ps            within 100 ps
Port-register skew                     142 ps           within 300 ps
=====================================  ===============  ====================

The port delays are referred to the mean clock arrival for both their
minimum and maximum (section 15), so the input ports need no hold delay for
the insertion. The derate on a port path's clock, 5 % of the insertion
(0.125 ns at 2.5 ns), comes off the port budgets of section 15, and the
sign-off timing applies it. Hold buffers therefore come from the hold
margin and the register paths, where the derate on unshared branches costs
at most 0.14 ns at R8's insertion, so the hold-buffer target belongs to
section 17.2.

17.4 High-fanout and broadcast nets
-----------------------------------

Synthesis leaves 51 nets with up to 132 register loads, and the template
broadcast into the lanes, to the layout. They are buffered by the repair
after global placement, from the spread placement of their sinks, so that
each tree follows the lanes and the data flow. The placer's own repair
passes, which buffered nets on rough placements, are turned off.

17.5 Spare cells
----------------

Revision C has spare sets of its own, for its own metal respins, as in
section 16.1: every placement site within 80 um of a set's centre, the
flops on clock leaves and scan chains and every input tied. At about
42,000 placed cells revision A's 164 sets would be near 2 %, so the grid
is staggered. Sets stand 130 um apart along the rows of sets and at most
112 um between them, with every other row shifted by half a step. The
rows of sets run from the middle of the south strip to the middle of the
north strip, so the step between them is shortened to 110.6 um on the
outline of section 17.1. The farthest point of each triangle then lies
74.4 um from its corners, which leaves 5 um for legalization. Sets are
kept clear of the macros and their halos, where legalization would move
them. A grid point on a macro moves to the nearest free row within 52 um,
or is dropped, and sets are added where the macro edges leave sites beyond
reach. The share counts the five logic cells of each set, without its tie,
as the project's spare check does. About 126 sets, near 1.5 % of the
placed cells, are expected (estimate). The reach is measured from every
placement site, because no cell can be placed inside a macro, and the
check reads the centres of the placed sets.

17.6 Budgets that change
------------------------

Every budget of section 15 stands. The changes are the margins of section
17.2, the outline of section 17.1 and the tree of section 17.3. Both modes,
the scan chains through every scan flop, clock gating, the port budgets,
the SRAM clock balance, IR drop and the routing layers are as in revision
A.

17.8 Clock by placement cluster
-------------------------------

Layout K4 (release 1.1) met the hold-buffer target but left the tree at
4.13 ns of mean insertion and 219 ps of skew at ss, as the project's clock
check reads them with the 5 % late derate (sign-off reads 3.93 ns and
209 ps without it). Each target of section 17.3 is read by the project's
clock check. The registers behind each clock gate lie as below on K4,
from ``scripts/placement_report.py`` (placed cell origins, Manhattan
distance from the domain's centroid).

=========  =========  ===========  ====================  =================
Domain     Registers  Centroid     Bounding box (um)     Over 350 um away
=========  =========  ===========  ====================  =================
rotator    1,637      1,410, 682   742-1,812 x 82-1,265  577
average    721        1,654, 550   458-1,970 x 16-808    350
FFT        735        986, 828     745-1,537 x 35-1,265  246
tracker    418        649, 538     481-1,570 x 14-783    72
free       2,552      953, 561     11-2,009 x 11-1,262   1,848
=========  =========  ===========  ====================  =================

The builder makes each gated domain's tree from its single gate over the
whole spread of its registers, and delays every free register to match.
The plan therefore builds the clock from the placement, in
``flow/revc/clock_structure.tcl``, as follows in its last form (trial T6):

* Each domain's registers are cut into leaves of at most 32 within 150 um
  by recursive median bisection, and leaves under 8 registers join the
  nearest leaf of their domain. Every leaf is a ``sdlclkp`` gate at the
  centre of its registers: the domain's own gate or a copy of it on the
  same enable and test-enable nets, or, for free registers, a gate whose
  enable is held high by a kept ``conb_1``. Gated and free registers then
  pass the same cells. Each SRAM clock pin gets a free leaf of its own.
* A tap (``clkbuf_16``) drives up to 24 neighbouring leaves, and branches
  (``clkbuf_16``) gather up to 6 taps, and again, until the root at the
  die centre drives at most 6. A ``clkbuf_16`` beside the west pin drives
  the 1 mm to the root.
* The builder makes the tree below each leaf gate and the ring clock's
  tree. Branches and taps may be sized towards a rank of their level's
  arrivals.

The stage delays at ss come from the kit's tables and the trials on K4's
placement. A ``clkbuf_16`` takes 0.26 ns plus 1.1 ns per pF with a 0.22 ns
input edge, and a trunk net that reaches five to nine loads 500 to
1,000 um apart carries 0.2 to 0.4 pF, 0.55 to 0.9 ns. The architecture's
estimate of 2.3 ns counted one load on each 1,000 um span. From the pin,
the pin buffer takes 0.36 ns, the root 0.58 ns, each branch level
0.56 ns, the tap 0.5 ns, the leaf gate 0.37 to 0.55 ns and the builder's
tree below it 0.25 ns, 3.2 to 3.4 ns before the derate. The 2.5 ns target
is out of reach with these cells and this depth.

The structure came out up to 0.7 ns earlier than the builder's tree but
at least twice as wide once routed (451 and 762 ps), because leaves and
taps differ in load and no cell slows a light leaf (runs/revision-c.rst,
section 11, and design review, section 3). It is therefore a trial
setting (``DCC_CLOCK_TRUNK = own``), and revision C keeps the builder's
tree from the root (``tree``). The scan-enable fan-out over placement
clusters (``flow/revc/scan_enable.tcl``, 194 buffers against the repair's
598) and the SRAM pin variants of layouts L1 to L7 each left one or two
SRAM ports over 100 ps once routed, so they are settings that are off, and
revision C's layout stays K4. The targets of section 17.3 that K4 misses
stay open with the best figures of section 11 of the record. The structure
and the SRAM pin variants, which no layout used, were later removed from
the flow. Commit db4e969 holds them. Revision D uses the
scan-enable fan-out with the SRAM balance held by leaf sizing (section
18.8).

17.7 Revisions A and B
----------------------

Revision C reads a settings file, hook files and a build folder of its
own. The files that revision A's and B's builds read show no change
against release 1.0, and the rebuilt DEF and netlists of A and B are
compared with checksums recorded at the release (runs/release-1.0).
``make signoff`` runs that comparison.

18 Revision D
=============

Revision D is a functional stepping of revision B. It measures the timing
and the carrier phase of each burst from the burst's spectral phase, which
separates the envelope delay from the carrier phase, and it turns the
template by the predicted phase of the next window. This removes the
limitation of section 4.3, under which a carrier-phase change reads as a
timing change. Everything that this section does not name works as in
revision B. Revisions A, B and C stay exactly as released (section 17.7),
and revision D keeps revision A's outline and macro rows (section 18.8).

18.1 Measurement
----------------

In revisions A to C the correlation locks to a carrier fringe. With the
test stimulus (carrier 0.235 cycle per sample, envelope width 2.5 samples)
a carrier-phase error e between the template and a burst moves the
measured offset m by about 0.96 e / f_c samples, 1.02 samples at 0.25
turn. The delay removal by m then turns the carrier bins back by nearly
the same angle, so theta keeps only about 4 % of e.

Revision D keeps the correlation, the fit and m as they are, and follows
the fit with three passes over ``BAND`` on the split spectrum X:

1. A halves pass with the offset o = m gives the residual delay r1 of the
   envelope (section 18.2).
2. A second halves pass with o = m + r1 gives r2.
3. A full pass with o = m + r1 + r2 gives the cross-power C of section 6.3
   over the whole band, and theta is its angle, the carrier phase at the
   envelope.

Each pass's offset is wrapped to 16 bits, so the second halves pass takes
o = (m + r1) mod 2^16 and the full pass o = (m + r1 + r2) mod 2^16, read as
signed. The tracker takes the full pass's offset m_D in place of m (section
7.2). The rotate pass, the average and the
estimate port are unchanged. In the first burst after an enable there is
no correlation and no pass over the band, as in revision B.

The split pass of revision D forms no cross-power. Every pass over the band
reads X[k] for k = LO to HI from the FFT banks, where the split left it, and
forms for each bin::

    X'[k] = (X[k] * conj(E(idx9((k * o * 2^7) mod 2^24)))) >>> 15     per component

exactly as the delay removal of section 6.2, with o in place of m, and the
product X'[k] conj(A16[k]) of section 6.3. Sums are wrapped to 48 bits, and
every angle is found by the CORDIC of section 6.3.

18.2 Halves and residual delay
------------------------------

With the band of N = HI - LO + 1 bins, the halves are::

    MID   = (LO + HI) >> 1
    lower = LO .. MID            upper = MID + 1 .. HI

Their centres lie (LO + MID) / 2 and (MID + 1 + HI) / 2, which are N / 2
bins apart for every N. A halves pass forms the cross-powers C_L and C_H of
the two halves with the pass's offset o and their angles theta_L and
theta_H. A residual delay of r samples turns bin k by -k r / 512 turn, so
the angles differ by -(N / 2) r / 512 turn, and::

    delta = (theta_H - theta_L) wrapped to 24 bits, signed
    q     = floor(abs(delta) / (64 N))
    r     = -q if delta > 0, else q                 1/256 sample

r is rounded toward zero. abs(delta) is at most 2^23, so the unambiguous
range of r is 512 / N samples either way (4.23 samples for ``BAND`` 60 to
180). A residual delay beyond it wraps to the other sign.

The narrowest band for which r is defined is 32 bins, for which the range
is 16 samples and m + r1 + r2 stays within 16 bits. In a narrower band
the 9-bit delay-removal angle alone can move r by up to 2 / N samples a
pass, and an 8-bin band on the spectrum's peak missed the phase tolerance
of section 6.5 (0.031 turn at a delay of -3.1 samples, review finding RD9).
A band of fewer than 32 bins, or an empty one (LO > HI, as at reset), runs
no halves pass, and r1 = r2 = 0. The full pass then gives theta with o = m,
which is revision B's theta, and 0 for an empty band. With a band of at
least 32 bins that holds the spectrum, the tolerance of section 6.5 holds
in revision D (the model gives at most 0.019 sample and 0.0035 turn for
delays of -4 to 4 samples over bands from 104 to 135 up to 40 to 190). A
band that misses the spectrum gives r from bins with no signal, anywhere
within 512 / N samples (0.94 sample off over ``BAND`` 200 to 255 with the
test stimulus, whose carrier lies at bin 120).

The angle of a half follows the weights of its bins, abs(X'[k] A16[k]),
and not its geometric centre. Where the spectrum falls off across the band,
the weighted centres lie closer together than N / 2, and r reads low. For
the test stimulus over ``BAND`` 60 to 180 the weighted centres are about 37
bins apart against 60.5 (estimate from a Gaussian spectrum of 23 bins rms),
so one halves pass removes about 60 % of the residual delay and two remove
about 85 %. A halves pass with no residual delay gives delta = 0 for any
weights, so the second pass converges on the envelope. The band should
hold the bins that carry the spectrum. A band far wider than the spectrum
reads r lower still (section 18.6).

18.3 Template turned by the predicted phase
-------------------------------------------

The inverse split of section 8.2 runs on A16 turned by the predicted phase
phi_pred of the next window. For every k from 1 to 255::

    U       = E(idx9(-phi_pred))                  loaded once per pass
    A16t[k] = (A16[k] * U) >>> 15                  twiddle product, per component

Bin 0 holds DC and the Nyquist bin, both real, and is not turned::

    A16t[0] = A16[0]

U turns every bin by +phi_pred, the opposite sign to the rotate pass, so
that the template carries the carrier phase expected of the next burst and
the correlation lands near the envelope. The inverse split then forms F, G,
Q and Z_inv from A16t exactly as section 8.2 gives, with the same shift
s_i = s_b(A_max >>> pa) + 1.

A component of A16 lies in [-2^14, 2^14 - 1] and a table component in
[-2^15, 2^15 - 1], so a component of A16t lies in [-2^15, 2^15] and needs
17 bits (one more than A16). With the table word (-32768, -32768) and
A16[k] = (-16384, -16384), the imaginary part is +32,768. F and G then fit
18 bits. Every output component of the inverse split before its shift stays
within 4 M + 1 with the standard table and within 6.5 M + 1 with any table,
M being A_max >>> pa, so it cannot clip. The template bound of section 8.4
rests on the last stage of the inverse FFT alone and holds unchanged: -1,236
to 1,236 with the standard table and -1,536 to 1,536 with any table.

phi_pred is the tracker's predicted phase for the next window, after the
predictions of any windows skipped since the update (section 3.3). The
inverse split waits, in addition to the conditions of section 9.1, while a
skip or a prediction is pending, or while no window is armed, in capture
or held in the capture ring. Once the next window's capture has begun, no
prediction can come before the next update, so its phase is final. Each
late skip takes 8 cycles, as in revision B (the capture's done, the arm, the
registered skip and the 5-cycle prediction). A chain of late skips at a
short burst period therefore ends before the template takes its phase, and
the template never takes the phase of a window that is skipped afterwards.

The wait can last for ever, as with ``BURST_PERIOD`` 0 and a sample stream
that has stopped, where the same late window is skipped again and again. A
disable that arrives during the wait, or is pending when it begins, takes
effect at once, as for a parked
recursion (section 9.4): the recursion is abandoned before its inverse
split, the average keeps this burst and the template the previous one, the
capture is disarmed and ``STATUS.busy`` falls. The next enable starts the
average and the template again from its first window.

18.4 Operands and resources
---------------------------

Revision D adds no multiplier, CORDIC or divider. The passes over the band
use the rotator's two complex multipliers, one for the delay removal and
one for the cross-power, and the CORDIC of section 6.3 runs five times per
burst. The division by 64 N runs on the fit's serial divider, which is idle
after the fit. The turn of the inverse split is a second product per bin on
the rotator's second multiplier, whose other operand holds U for the whole
pass, so the table port is read once more per pass and not once more per
bin. The turn's operand select lies ahead of the multiplier's operand
registers, because the rotator's multipliers carry revision A's worst
functional path. The lower angle theta_L of a halves pass is held in a
register of the fit, idle by then, while the upper half accumulates.

18.5 Schedule
-------------

The steps after the fit are listed below at 6 lanes with ``BAND`` 60 to
180 (N = 121), as measured on the RTL in the workload run. A halves pass
takes 1 + bitlength(LO) cycles to set up (7 at LO = 60), as the start angle
LO o 2^7 is built by shift and add, one bit of LO a cycle. It then issues
the lower half, drains 10 cycles, pauses 2 cycles so that the CORDIC has
read the lower sum before it is cleared, issues and drains the upper half,
runs the CORDIC on it (the lower half's run overlaps the upper half) and
divides in 19 cycles. The full pass
has the same set-up and drain and one CORDIC run.

===============================================  ==============  ========
Step                                             Cycles          Ends at
===============================================  ==============  ========
Correlation, peak search and fit                 2,102           2,102
Split without cross-power                        394             2,498
Halves pass 1, two CORDIC runs, division         N + 77 = 198    2,696
Halves pass 2, two CORDIC runs, division         N + 77 = 198    2,894
Full pass and CORDIC                             N + 46 = 167    3,061
Tracker update, with ``est_valid``               11              3,073
Rotate pass                                      263             3,338
Inverse split                                    271             3,618
Inverse FFT                                      1,092           4,710
Template write                                   263             4,973
===============================================  ==============  ========

A recursion therefore takes 4,973 cycles at 6 lanes and 4,464 at 8, with
``BAND`` 60 to 180, under the limit of 5,600. The passes take
3 N + 182 + 3 bitlength(LO) cycles, 950 with ``BAND`` 1 to 255 for a
recursion of 5,360 at 6 lanes. A band of 1 to 31 bins runs the full pass
alone in N + 40 + bitlength(LO) cycles, and an empty band takes
30 + bitlength(LO). Every band keeps the recursion under 5,600 cycles. The
first recursion after an enable runs no pass over the band and
takes 3,664 cycles, 5 fewer than revision B's, because the split drains 7
cycles sooner without its cross-power and the inverse split takes 2 more.
The next window is armed in cycle 3,080 of a recursion, 528 cycles later
than in revision B (1,771 in the first), which moves the late-window
boundaries of section 9.3 by the same amount. A recursion that waits before
its inverse split (section 18.3) is longer by the wait. A split clip (section
8.5) is reported with the rotator's last cycle after the band passes, not
in the last cycle of the split pass. A recursion abandoned in the wait has
already started its spectrum frame, which is sent whole.

18.6 Tolerances
---------------

The timing and phase tolerances below apply to a noise-free burst of the
test stimulus that is delayed by up to four samples against the template
and whose carrier phase differs from the template's by up to 0.25 turn,
with ``BAND`` 60 to 180 and K_tt = K_pp = 32767, K_rt = K_pt = 0, so that
the estimates follow the measurement. The measured offset then lies within
0.2 sample of the burst's envelope and ``est_phase`` within 0.05 turn of its
carrier phase. Each is the residual delay that two halves passes leave,
about 15 % of 0.96 x 0.25 / 0.235 = 1.02 samples, and that delay's turn at
the weighted centre of the band (bin 120, 120 x 0.19 / 512 = 0.045 turn).
The model gives at most 0.19 sample and 0.044 turn over delays of -3.3 to 4
samples and phase errors of -0.25 to 0.25 turn, where revision B gives up
to 1.10 samples. With ``BAND`` 30 to 220 the model gives up to 0.42 sample
(section 18.2).

A steady carrier-phase drift of d turn per burst with no repetition-rate
drift and A_phi = 0 is tracked as follows. The phase prediction repeats the
last update, so the three-state filter leaves ``est_phase`` (1 - K_pp) d /
K_pp behind the burst and the template's phase d / K_pp behind (0.017 and
0.067 turn at d = 0.05 and K_pp = 0.75). The rotate pass turns each burst by
the tracked phase, so the lag enters the average, and the average's phase
moves by about (1 - K_pp) d / (K_pp 2^AVG_SHIFT) per burst (0.002 turn at
``AVG_SHIFT`` 3). theta is measured against the average, so ``est_phase``
walks away from the stimulus's phase by that amount per burst. The
template's phase error reaches the measured offset only through the 15 % of
its fringe offset that the halves passes leave. For the steady-drift run
(16 bursts 5,600 samples apart, d = 0.05, the tracking gains of the workload
with A_phi = 0, ``AVG_SHIFT`` 3) the bounds are::

    abs(est_timing - burst centre)    <= 0.25 sample     from burst 4 on
    abs(est_phase - burst phase)      <= 0.1 turn        from burst 4 on

with the phase counted from the first burst's. The model gives at most
0.125 sample and 0.071 turn, both at burst 15. Revision B's model first
leaves the timing bound at burst 2 (0.34 sample), fails the check at its
first checked burst, 4 (0.87 sample and 0.21 turn), and reaches 3.2 samples
at burst 15.

The bounds hold for the 16 bursts of the run, not for ever. The halves
passes leave about 15 % of the template's fringe offset in m_D, a bias of
about 0.04 sample at d = 0.05. The rotate pass aligns each burst by the
tracked timing, which carries the bias, so the average's envelope moves by
it, and the next measurement is taken against the moved template. The
estimates therefore walk away from the stimulus by about 0.008 sample and
0.0038 turn per burst at d = 0.05 (0.0013 sample and 0.0007 turn at d =
0.01, none at d = 0). At d = 0.05 the model leaves the phase bound at burst
24 and the timing bound at burst 35 (review finding RD8).

18.7 What remains
-----------------

The three-state filter has no phase-rate state, so the standing lag and the
walk of section 18.6 remain for a steady carrier-phase drift that does not
come with repetition-rate drift. With the envelope measurement they no
longer move the timing by a fringe, but the part of the fringe offset that
the halves passes leave walks the timing by about 0.16 of the drift's
fringe offset each burst (section 18.6). Rotating each burst by its
measured delay and phase in place of the tracked ones would stop the walk,
but the requirements rotate by the tracked values, and more halves passes
shrink it at about 200 cycles each, which a band of 255 bins cannot afford
under the 5,600-cycle limit. Phase drift that comes with
repetition-rate drift is predicted through A_phi as in revisions A to C.
A residual delay beyond 512 / N samples, as at the ends of the lag span,
wraps and is measured with the wrong sign. The lost-lock condition of
revision B is still taken from the peak lag p.

18.8 Layout
-----------

Revision D is laid out with revision C's flow and settings on its own
build folder, on revision A's outline and macro rows, which a stepping
keeps. The added cells are recovered in the layout, so that utilization
stays within 47.5 to 48.5 %. The tree builder's cell list leaves out the
bufbuf leaf drivers, and the scan-enable fan-out is built over placement
clusters with the SRAM clock balance held. The targets and figures are in
section 18.9.

18.9 Figures
------------

The figures of revision D's RTL and layout are listed with the runs that
made them in ``runs/revision-d.rst``. Its layout targets are those of
section 17 that layout K4 met (setup and hold at ss and ff in both modes,
port-register skew within 300 ps, SRAM clock pins within 100 ps of their
read registers, at most 600 hold buffers, spare share and reach, IR drop,
no routing violation), utilization within 47.5 to 48.5 % on revision A's
outline, ``core_clk`` insertion and skew at ss and the first global-route
overflow no worse than K4's (4.13 ns, 219 ps and 112 tracks), and clock
power of the workload at tt below R8's 10.03 mW.

19 Revision E
=============

Revision E is revision D's function for a 100 MS/s ADC. ``core_clk`` runs
at 100 MHz (10.0 ns) in ``func``, and ``ring_clk`` and the ``shift`` mode
stay at 20 MHz. The interfaces, memories, modes, scan chains and respin
provisions are revision D's, and everything that this section does not name
works as in revision D. Revisions A to D stay exactly as released.

19.1 Clocks and budgets
-----------------------

The corners, the 5 % OCV derate and the uncertainties are revision A's (375
ps setup, 50 ps hold, 1.5 ns on ``ring_clk``), because the jitter of the ADC
clock does not shrink with its period. Each port budget keeps its share of
the period, since the chip's interface timing scales with the sample clock.
As in section 15, every port budget counts from the mean clock arrival at
the port registers, so the clock insertion does not come off it. The inside
budget is the period less the external delay and the uncertainty, less the
port register's own skew from the mean, which the table leaves out. The
budgets at ss, 1.60 V, 100 C are listed below.

=========================================  ================  =====================================
Path                                       External          Budget
=========================================  ================  =====================================
core_clk register to register              --                10.0 ns less 375 ps uncertainty,
                                                             5 % OCV derate (10 % on the SRAMs)
ring_clk register to register              --                50 ns less 1.5 ns uncertainty
SRAM read data to wrapper register         --                the half cycle, 5.0 ns, after the
                                                             falling edge
``adc_*`` inputs                           4.0 ns, 40 %      5.625 ns inside
``spec_tready`` input                      5.0 ns, 50 %      4.625 ns inside
``spec_*`` outputs                         5.0 ns, 50 %      4.625 ns inside, clock to output
``est_*`` outputs                          4.48 ns, 44.8 %   5.145 ns inside
``ring_*`` in and out                      20 ns             28.5 ns inside
Scan chains 0 to 6, ``func``               5.0 ns, 50 %      4.625 ns inside, on ``core_clk``
Scan chain 7, ``func``                     5.0 ns, 10 %      43.5 ns inside, on ``ring_clk``
``scan_en`` in the layout                  2.0 ns, 20 %      held low by sign-off in ``func``
Scan shift, every port                     10 ns at 50 ns    as revision D
Crossings, reset ports                     --                set_max_delay 10.0 ns
Placed timing before the clock tree        --                worst slack within -0.5 ns (5 %),
                                                             with the clock-gate lead applied
=========================================  ================  =====================================

The scan ports carry no traffic in ``func``: ``scan_in`` feeds only the
scan multiplexers, which ``scan_en`` holds, and ``scan_out`` shows a chain's
last flop. Revision D gave them shift's 10 ns in ``func`` too, which the 10
ns period of chains 0 to 6 cannot hold (-0.375 ns inside), so revision E
gives every chain port 5.0 ns, half the core period, as the spectrum
interface has. Chain 7 runs on ``ring_clk`` and keeps ample room. The
layout times ``scan_en`` at the functional period with 2.0 ns, the share
of the period that the 10 ns shift budget takes at 50 ns. The throughput limit stays 5,600 cycles a burst
(17.9 kHz at 100 MHz) and the ceiling 78,000 synthesized cells.

19.2 Where the time goes
------------------------

The uncertainty, the setup time and the derates do not shrink with the
period, so every register path loses exactly 2.5 ns from 12.5 ns to 10.0
ns. Layout M3 re-timed at 10.0 ns on sign-off's extraction with propagated
clocks (run RE1) confirms it endpoint by endpoint: register paths lose
2.4999 to 2.5001 ns, crossings 2.5 ns, SRAM reads 1.25 ns (half the period),
and the ports their budgets' change. 956 endpoints fail at ss, the worst by
1.850 ns. The failing endpoints and the worst path of each class are listed
below.

==============================  =======  ========  =====  =====================================
Class                           Failing  Worst     Cells  Worst path
==============================  =======  ========  =====  =====================================
Rotator multiplier 1, stage 1   78       -1.850    30     ``multiplier1_b_im`` to ``im_im``
Rotator multiplier 0, stage 1   84       -1.728    24     ``multiplier0_b_im`` to ``re_im``
Peak fit and divider            95       -1.680    27     ``peak_value`` to ``fall``
Lane products                   128      -1.540    22     ``template_hold`` to ``partial_high``
Butterfly, three stages         152      -1.356    28     ``operand_lower`` to ``br_wi_low``
Rotator control and operands    145      -1.243    16     ``band_low_q`` to ``state``
Lane result                     46       -1.237    16     ``acc_sum`` to ``result_out``
CORDIC                          45       -1.169    26     ``normal_im`` to ``y``
Average update                  95       -0.983    30     ``value_re`` to ``step_re``
Tracker multiplier and state    53       -0.961    24     ``multiplier_b`` to ``partial_high``
Rotator multipliers, stage 2    19       -0.850    29     ``conjugate_1`` to ``product_re``
FFT block maximum               15       -0.588    30     ``lower_re_magnitude`` to
                                                          ``butterfly_max``
Capture                         1        -0.066    29     ``sample_count`` to ``capture_end``
==============================  =======  ========  =====  =====================================

19 of the tracker's 53 endpoints lie in its multiplier's first stage, and
the other 34 in its state registers (-0.652 to -0.226 ns). The ports
(+0.125 ns, ``spec_tready`` to the output flops), the SRAM
half-cycle reads (+2.371 ns), the clock-gate enables (+2.126 ns), the
crossings, the scan ports and the template broadcast into the lanes (+7.4
ns, one cell) pass. Each clock gate leads the registers that it clocks by
0.91 to 1.56 ns at ss (mean 1.14 ns), not the 2 ns of the plan, and every
enable keeps more than 2 ns. The lanes' accumulators, which are one-cycle
loops, keep +4.15 ns.

M3's netlist was synthesized for 12.5 ns. Revision D's RTL synthesized for
10.0 ns and placed (the second run) meets placement at +0.280 ns with ideal
clocks and with the clock-gate leads applied, at 39,039 cells against
36,421 and 398,216 um2 against 385,455, because synthesis takes faster
adder and multiplier structures and the placement repair buffers some
3,650 paths. Routed on revision A's outline and run through the whole sign-off (run
E0), the same RTL passes every timing check at 10.0 ns (setup +0.522 ns at
ss, hold +0.098 ns at ff). The run fails on its record check alone, and the
layout lies at 50.40 % utilization with 894 hold buffers and 896 tracks of
first global-route overflow.

19.3 Cuts
---------

Every cut keeps its unit's latency. The rotator's complex multiplier is
the one unit whose form changes. Each 18 x 16 product of stage 1 is formed
as two rows, the 18-bit operand times the signed high byte of the 16-bit
operand and times its unsigned low byte (9 bits with a zero sign), as the
butterfly's RTL forms its 16 x 16 products. Each row fits 26 bits. Stage 2
adds, for each output, the four rows of its two products and a constant in
one sum of five operands. Each row is sign-extended to 35 bits and the
high row shifted by 8 bits. The two 35-bit operands of the product that
the conjugate subtracts are inverted after the shift, and their two
carries of +1 enter as one operand of 2 (inverting the 26-bit high row
before the shift would leave the sum 255 low). The largest magnitude of a
sum is 2^33, so the 35-bit sum cannot overflow. Stage 1 gains 144 flops
over both multipliers.

The outputs equal revision D's for every input, cycle by cycle from the
third edge on, from any state. The project's proof (``make
reve-multiplier-proof``) writes each output of both modules' netlists as
an exact integer polynomial in the input bits of two cycles before, with
bounds that show every row fits its width, and finds the two equal modulo
2^35. It finds a variant with a carry of 1 in place of 2 different, with an
operand set that simulation confirms. The proof rests on the netlists that
the open synthesis tool reads from the RTL. Every combination of the edge
operands and 50 million random ones also compare equal in simulation
(``make reve-multiplier-compare``). A SAT-based proof of the same
equality did not decide within 30 minutes.

Every other class of section 19.2 keeps its RTL. Synthesis for 10.0 ns
closes them with faster adder and multiplier structures, and the repair
with buffers and sizes. The cut was judged like for like, on revision A's
outline with the same settings through routing and sign-off: revision D's
RTL (run E0) against revision E's (run E1).

==============================  ==============  ==============
Figure                          E0, D's RTL     E1, E's RTL
==============================  ==============  ==============
Synthesized cells               39,039          38,698
Placed cells                    51,192          48,257
Hold buffers                    894             489
Other repair buffers            8,611           7,451
Utilization                     50.40 %         49.72 %
First global-route overflow     896             405
Setup at ss, func               +0.522 ns       +0.239 ns
Hold at ff                      +0.098 ns       +0.079 ns
Clock network, workload at tt   13.23 mW        12.70 mW
==============================  ==============  ==============

E0's worst setup lies in the ``spec_tready`` path and E1's in multiplier
0's first stage, whose rows the repair no longer sizes up. The cut leaves
2,935 fewer cells, halves the hold buffers and the overflow and
saves 0.53 mW of clock power. The slack of every stage of each two-stage
product on revision E's routed layout E2 at ss, on sign-off's extraction,
is listed below.

======================  ==============  ==============  ==============
Product                 Stage 1         Stage 2         Stage 3
======================  ==============  ==============  ==============
Rotator multiplier 0    +0.139 ns       +0.780 ns       --
Rotator multiplier 1    +0.963 ns       +1.004 ns       --
Butterfly               +0.993 ns       +1.054 ns       +1.273 ns
Tracker multiplier      +1.080 ns       +1.280 ns       --
Lane multiplier         +1.044 ns       +1.121 ns       --
======================  ==============  ==============  ==============

Placed on its own outline before the clock tree, revision E meets the
placement gate of section 19.1 with +0.610 ns at ss, with ideal clocks and
again with each clock gate's clock pin given its lead from M3 (``make
reve-placed-timing``). Multiplier 0's first stage holds E2's worst setup path (``multiplier0_b_re``
to ``re_re_high``, 28 cells). The tracker's first stage is timed on its
data inputs here.

19.4 Schedule
-------------

No unit's latency changes, so the recursion, the arm cycle and every skip
boundary are those of revision D (section 18.5): 4,973 cycles at 6 lanes
(``FIGURE burst_cycles``), 4,464 at 8, and 3,664 for the first recursion
after an enable. At 100 MHz the longest recursion takes 49.7 us, a refresh
of 20.1 kHz. Revision D's model and vectors serve revision E unchanged.

19.5 Outline
------------

Revision E's outline is derived at its RTL freeze from its own standard-cell
area, as revision A's was (section 12): the area of the routed layout, with
taps, spares, clock and repair buffers, as the utilization check counts
it, gives the free core at 48 %, the macros' area is added, and the core is
drawn 1.6:1 with the long edges north and south and a 10 um margin to the
die. Revision A's macro rows, orientations and pin edges are kept, and the
floorplan scripts place them from the outline, so a larger outline widens
the channel and the gaps. The first full pass ran on revision A's outline, where revision E's
cells fill 49.72 % of the free core, above the utilization band (run E1).

At the RTL freeze the standard-cell area of run E1 was 545,597 um2
(521,514 um2 of logic, 8,074 of spares and 16,009 of taps). The derivation
is listed below.

=========================================  ======================
Quantity                                   Value
=========================================  ======================
Standard cells at RTL freeze               545,597 um2
Free core at 48 %                          1,136,660 um2
Seven macros                               1,428,814 um2
Core, 1.6:1, on the row and site grid      2025.84 x 1267.52 um
Die, 10 um margin on the grid              2046.08 x 1289.28 um
Die area                                   2,637,970 um2
=========================================  ======================

The die is 1.63 % larger than revision A's (2,595,714 um2). The die area
is revision E's die goal.

19.6 Power
----------

Every dynamic figure grows by a quarter at 100 MHz, so revision E's clock
network is judged by its energy a cycle. The target is no more than M3's
128.6 pJ (10.289 mW at 12.5 ns, 129 pJ rounded). Layout E2 draws 12.642 mW
in its clock network on the workload at tt, 126.4 pJ a cycle at 10.0 ns,
and meets it. The clock energy over the whole workload is not the target,
because the workload does not take the same number of core cycles at both
periods. It is 8,035.2 nJ on E2 against 7,810.6 nJ on M3, 2.9 % more for
the same eight bursts.

Each figure comes from the sign-off power run of its layout, run PM3 for M3
and run E2S for E2. The workload's length is the time from the start of
the testbench's workload run to its end, as the sign-off report gives it
(``workload_ns``), and its cycle count is that length over the period. The
activity run's log also counts the whole periods between rising edges of
``core_clk``, which come to one fewer. The energy over the workload is the
clock network's power times its length. The figures of both runs are
listed below.

==================================  ================  ================
Figure                              M3, run PM3       E2, run E2S
==================================  ================  ================
``core_clk`` period                 12.5 ns           10.0 ns
Workload length                     759,097.6 ns      635,602.8 ns
Core cycles, length over period     60,728            63,560
Whole periods counted               60,727            63,559
Cycles with ``adc_valid`` high      40,804            40,804
Clock network at tt                 10.289 mW         12.642 mW
Clock energy a cycle (target)       128.6 pJ          126.4 pJ
Clock energy over the workload      7,810.6 nJ        8,035.2 nJ
==================================  ================  ================

The 40,804 samples take one core cycle each at either period, so the 2,832
added cycles lie in parts of the workload whose length is set in time and
not in core cycles. ``ring_clk`` keeps its period, and ``ring_in_valid`` is
high for the same 86.3 us in both runs, 8,634 core cycles at 10.0 ns
against 6,907 at 12.5 ns. The runs' files break the added cycles down no
further, and do not show how long the clock gates stay closed in them.

The workload draws 106.20 mW in all on E2, and the static drop is 0.385 %
against the 2 % limit. On the released layout E5 (run RE) the clock
network draws 12.55 mW, 125.5 pJ a cycle, the workload 106.12 mW in all,
and the static drop is 0.384 %. The SRAMs' 6 mW each, which the drop analysis
assumes, do not change.

19.7 Verification
-----------------

Revision E runs revision D's locked testbench, its twelve runs on revision
D's vectors, at ``+period_ns=10.0`` with the design description giving
``core_clk`` 10.0 ns, so the workload and the power run at 100 MHz. Its
own runs stand in an extra testbench of the sign-off configuration beside
the locked one. The run ``turn_limit`` loads table word 193 as (-32768,
-32768) and a template bin of (-16384, -16384), so that a turned component
reaches +32,768 and needs its seventeenth bit (section 18.3). Mutants and
coverage run on revision E's RTL with revision A's bars. The multiplier is
compared with revision D's as section 19.3 gives, and the routed netlist
is proved equal to revision E's RTL.

19.8 Layout and targets
-----------------------

Revision E uses revision D's flow and settings on its own build folder and
settings file (``flow/reve``), on the outline of section 19.5, with three
changes to the clock tree that the first layout on this outline (E2)
showed to be needed. The targets of revision D that carry over at 10 ns
are listed below with the figures of layouts E2 and E5, the released one.
Insertion and skew are those of the project's clock check at ss on the
routed repair's extraction, as for K4 and M3.

=======================================  ==================  ======================  ======================
Target                                   Bound               Layout E2               Layout E5
=======================================  ==================  ======================  ======================
Setup at ss, func and shift              0 ns                +0.139 ns, +1.807 ns    +0.350 ns, +1.368 ns
Hold at ff, func and shift               0 ns                +0.083 ns, +0.106 ns    +0.065 ns, +0.065 ns
Port-register skew                       300 ps              295 ps                  102 ps
SRAM clock pins to their read registers  100 ps              78 ps (ss), 34 ps (ff)  80 ps (ss), 35 ps (ff)
Hold buffers                             600                 492                     180
Spare sets, share and reach              about 1.5 %, 80 um  135, 1.41 %, 76.8 um    135, 1.44 %, 76.8 um
Static IR drop                           2 %                 0.385 %                 0.384 %
Routing violations                       0                   0                       0
Utilization                              47.5 to 48.5 %      48.05 %                 47.92 %
Mean insertion at ss                     4.13 ns (K4)        4.435 ns, missed        3.534 ns
Skew at ss                               219 ps (K4)         396 ps, missed          202 ps
First global-route overflow              112 tracks (K4)     35 tracks               34 tracks
Clock energy a cycle                     128.6 pJ (M3)       126.4 pJ                125.5 pJ
=======================================  ==================  ======================  ======================

On layout E2 the placer had left twelve read registers on the far side of
their macro from their data pins, because it prices the wire through the
macro, and the clock subtree of ``u_fft0_ram`` port 1 reached four of them
round the macro. Once routed, that subtree lay 0.2 ns after the mean, and
the routed tree repair, which holds the SRAM port subtrees, slowed the
trunk to meet it (the pin buffer of ``core_clk`` went from clkbuf_16 to
clkbuf_8). Revision E's flow therefore moves each read register that lies
across its macro beside its own pin before the tree is built, holds the
trunk at its built strength in the routed tree repair, and then sizes the
upper cells of each SRAM port subtree, on the slow corner's extraction,
towards the median arrival, which moves the port's clock pin and its
registers together.

20 Revision F, power recovery of revision E
===========================================

Revision F is revision E at 100 MHz (10.0 ns) with the clock of each of the
fourteen SRAM macro ports gated by the port's use. The interfaces,
memories, modes, scan chains, recursion schedule, spare grid and outline
are revision E's, and each macro port sees the same cycles as in revision
E, so revision E's model, vectors and testbench serve revision F
unchanged. The SRAM clocks, which sections 10.1 and 11.4 leave free, are
the main change. The ring node also keeps five reply slots in place of
three, so that every read that it accepts is answered with its own
register's value at any spacing (Wenatchee-DCC Interface, section 5.5).
Everything that this section does not name works as in revision E, and revisions A to E stay exactly as released. The power
figures below were measured on revision E's released layout E5 before
revision F's RTL was written.

20.1 Where the power goes
-------------------------

On layout E5 the workload draws 106.12 mW at tt (sign-off run E5R), split
into the power groups below.

=======================  ==========
Group                    E5R (mW)
=======================  ==========
Macros                   70.64
Registers                17.51
Clock network            12.55
Combinational cells      5.41
Total                    106.12
=======================  ==========

Of the macros' figure, 42 mW is the 6 mW a macro that the locked limits
add for the arrays. The rest is almost all clock-pin energy. The SRAM views
charge 9.589 pJ on each rising and each falling edge of a 256 x 32 port's
clock pin and 13.808 pJ on the 512 x 32 port's, whatever the chip select,
so a free-running pin draws 1.918 mW or 2.762 mW at 100 MHz and the
fourteen pins draw 28.54 mW (285.4 pJ a cycle). The figure of each macro
in run E5R lies within 0.022 mW of the clock-pin power of its two ports.
The chip selects of revision A therefore save nothing on these pins. The
macro pins hang on the free ``core_clk`` tree, but their energy is counted
with the macros and not in the clock network's 12.55 mW.

20.2 Port clock gates
---------------------

Each macro port has a clock gate of its own, a ``dcc_clock_gate`` inside
the SRAM wrapper (``u_port0_clock_gate`` and ``u_port1_clock_gate``). The
gate drives the port's clock buffer, and the buffer drives the macro's
clock pin and the port's read data registers. The other wrapper
registers stay on the free ``core_clk``, as listed below.

=============================================  ====================  ==========================
Registers or pin                               Clock                 Note
=============================================  ====================  ==========================
Macro clock pins ``clk0``, ``clk1``            gated, through the
                                               port buffer
Read data ``port0_rdata``, ``port1_rdata``     gated, through the    loaded only in the cycle
                                               port buffer           after a read
Selects ``select0_n``, ``select1_n``           free                  make the enable
``select0_n_last``, ``select1_n_last``         free                  new, the select one cycle
                                                                     earlier
``reset_open``                                 free                  new, one a wrapper
Read pending and ready                         free
Request (address, data, mask, write)           free                  section 20.8
=============================================  ====================  ==========================

The enable of port p is::

    portp_enable = ~selectp_n | ~selectp_n_last | reset_open

``selectp_n`` is the port's registered select, which the macro takes at
the edge that ends the cycle, and ``selectp_n_last`` is the same select
one cycle earlier. ``reset_open`` is set by the core reset (the wrapper's
``rst_n``) and cleared by the first edge of the free clock after it. The reset term
comes from this flop and not from the reset net, because the synchronized
core reset reaches the average memories at the east end too late for a
gate's setup at ss (review finding RF1). The test enable of each gate is
``scan_mode``, so the gates are open throughout ``shift``. The new flops
are scan flops on the free clock and sit in the chains, as every wrapper
register does (section 11.3). The fourteen gates, the 21 flops and the OR
gates add about 650 um2, 0.06 % of utilization (estimate).

20.3 Cycles at the ports
------------------------

A request in cycle t is registered at the edge that ends t, so the select
is low in cycle t + 1 and the macro takes the request at the edge that
ends t + 1. Read data leaves the macro after the falling edge in cycle
t + 2 and is taken by the read data register at the edge that ends t + 2,
for use in cycle t + 3 as in section 10.1. The gate passes the edge that
ends cycle c when the enable is high in c. The two select terms of the
enable then pass the edges below.

* The first term passes the edge that ends t + 1, which takes the request.
* The second term passes the edge that ends t + 2. It takes the deselect,
  so the macro's input registers return to deselected and are not left
  selected under a stopped clock. After a read the same edge loads the
  read data register.

N accesses in consecutive cycles pass N + 1 edges, and accesses one cycle
apart keep the gate open throughout. The terms do not depend on whether
an access reads or writes.

An edge is stopped only when the select is high in the cycle that it ends
and in the cycle before, with ``reset_open`` low. The last edge passed
before it was a deselect edge or an edge in reset, and took a high select.
The macro therefore holds a high registered select at each stopped edge,
which is what revision E's free clock would load there, and the registered
selects of the macro's simulation model equal revision E's after each
edge. The model's registered address, data, mask and write can differ from
revision E's only while its registered select is high, when it neither
writes nor gives read data, and its data outputs are then unknown as in
revision E. The collision rule of the model (a read on port 1 of the
address that port 0 writes at the same edge gives unknown data) compares
the registered selects of the two ports and so sees revision E's values.
The read data registers load only in the cycle after a read, whose edge
the second term passes, so they hold the values of revision E.

20.4 Reset and scan
-------------------

While the core is in reset ``reset_open`` holds both gates of a wrapper
open, as the unit gates of section 11.4 are, so each macro takes the reset
selects (high) and leaves reset deselected. The first edge after reset
clears ``reset_open`` and still passes, because the enable was high before
it. The gate thus stays open in reset and for one edge after it, which the
macro takes deselected. An access requested in the first cycle after
reset sets its select low at that edge, and the first term passes the
next edge as for any access. A core reset asserted in mid-access sets the
selects and ``reset_open`` at once. The gate's latch follows the enable
while the clock is low, so the gate opens for the next edge, and the
macro takes the deselect there as in revision E. Section 10.3 still holds
for the contents. A ring reset alone does not touch the gates. In
``shift``, ``scan_mode`` holds each gate open, so the read data registers
shift with their chains.

20.5 Equality with revision E
-----------------------------

The routed netlist is proved equal to revision F's RTL as for every
revision. Revision F's RTL cannot be proved equal to revision E's with
the macros as black boxes, because the macros' clock pins are driven by
different nets in the two. The equality at the block's ports is argued
from the macro's simulation model and the enable rule (section 20.3). The
gate passes each edge at which a macro takes a low select and the edge
after it, the model's registered selects equal revision E's after each
edge, its other inputs differ only while it is deselected, and the read
data registers load only at edges that pass. Each wrapper's outputs, and
with them the block's ports, are therefore those of revision E in each
cycle. The argument is checked on one wrapper with the macro's model in
place where the tools allow it, and the record of revision F states
whether that check ran.

20.6 Timing and clock tree
--------------------------

The enable is an OR of three flops placed beside the gate. The gate sits
above the port buffer, so its clock pin leads the macro pin and the read
data registers by the gate and the buffer, about 0.75 ns at ss
(estimate). The enable path has that much less time than a register path,
about 7 ns of setup slack at ss (estimate), and the gating hold is
positive by the same lead. The clock-gating checks of the fourteen gates
are timed at ss and ff in both modes. The gate alone cannot drive the
macro pin and 32 read data registers (63.5 fF before wire) within the
150 ps clock-pin slew limit at tt, so the port buffer stays below it and
the port's subtree is sized from the port buffer down (review finding
RF3).

The SRAM balance of section 14 is kept inside each port's gated subtree,
with the pin within 100 ps of its read data registers at ss and ff. The
subtree must land at the median arrival of ``core_clk``, because the
macro's input pins are launched from registers on the free clock and keep
their hold at ff only if the pin is not late. Port 0 of the template and
of both FFT banks is write-only and has no read data registers. Revision
E balances these pins against their request registers. Those registers
stay on the free clock, because the address of an isolated write is
loaded at the edge before the gate opens, so they cannot hang on the gated
net. For these three ports the gated pin must lie within 100 ps of its
request registers at ss and ff, and the flow steers the gate's tap point
towards them, so that the project's clock check and the tree scripts
judge and steer all fourteen pins (review finding RF2).
Revision E's clock-tree changes of section 19.8 carry over, adapted to the
gate. Read data registers that lie across their macro are moved beside
their pin before the tree is built, the trunk is held at its built
strength in the routed repair, and the upper cells of each port subtree
are sized towards the median arrival.

20.7 Gate-open shares and expected power
----------------------------------------

Each port's gate-open share was measured on revision E's workload before
revision F's RTL was written (run GS1, ``make -f
checks/gate_share/gate_share.mk revf-gate-shares``). The run simulates
revision E's RTL with the locked testbench unchanged, in the ``workload``
run at ``+period_ns=10.0`` with seed 1, and a monitor beside the testbench
counts at each rising edge of ``core_clk`` the select of each port as it
stood in the cycle that the edge ends. The testbench passed.

The window is the whole workload run, from time 0 to its end at
635,602.81 ns, which is the span of sign-off's power activity for layout
E5 (``workload_ns`` of run E5R) and holds 63,560 rising edges of
``core_clk`` at 10.0 ns (5 ns to 635,595 ns). The run fails unless it ends
at that time, counts half the activity's ``core_clk`` toggles as edges,
and finds each port's low count within one cycle of the low time that the
activity gives for the select register's output. All fourteen low counts
are equal to the activity's. The simulator's random stream differs from
that of the power run's simulation, so ``spec_tready`` differs, and the
select of port 0 of the average memories has 975 separate low runs
against 1,006 in the activity. Their open share is 0.0798 against the
activity's 0.0803, less than 1 uW a port. The monitor reads the RTL, and
the activity comes from the routed netlist.

The shares and the clock-pin power of each port are listed below. Duty is
the share of the 63,560 cycles with the select low, and the open share is
that of the cycles with the select low or low one cycle earlier, the
gate's enable outside reset. Free power is the pin's rise and fall energy
at 100 MHz (section 20.1), and gated power is free power times the open
share.

==================  ====  ========  ======  ======  =======  ========  =========
Instance            Port  Macro     Duty    Open    Free mW  Gated mW  Saving mW
==================  ====  ========  ======  ======  =======  ========  =========
``u_capture_ram``   0     512 x 32  0.4700  0.4702  2.762    1.299     1.463
``u_capture_ram``   1     512 x 32  0.1141  0.2282  2.762    0.630     2.131
``u_template_ram``  0     256 x 32  0.0322  0.0323  1.918    0.062     1.856
``u_template_ram``  1     256 x 32  0.1128  0.2256  1.918    0.433     1.485
``u_fft0_ram``      0     256 x 32  0.3061  0.3432  1.918    0.658     1.260
``u_fft0_ram``      1     256 x 32  0.3264  0.3771  1.918    0.723     1.195
``u_fft1_ram``      0     256 x 32  0.3061  0.3431  1.918    0.658     1.260
``u_fft1_ram``      1     256 x 32  0.3261  0.3761  1.918    0.721     1.196
``u_avg_re_ram``    0     256 x 32  0.0644  0.0798  1.918    0.153     1.765
``u_avg_re_ram``    1     256 x 32  0.1006  0.1014  1.918    0.195     1.723
``u_avg_im_ram``    0     256 x 32  0.0644  0.0798  1.918    0.153     1.765
``u_avg_im_ram``    1     256 x 32  0.1006  0.1014  1.918    0.195     1.723
``u_table_ram``     0     256 x 32  0.1413  0.1625  1.918    0.312     1.606
``u_table_ram``     1     256 x 32  0.2578  0.2598  1.918    0.498     1.420
Total                                               28.538   6.689     21.849
==================  ====  ========  ======  ======  =======  ========  =========

Where reads are isolated, as on port 1 of the capture ring and of the
template, the open share is twice the duty. Gating the macro pins saves
21.85 mW, so the workload is expected to draw 106.12 - 21.85 = 84.27 mW
at tt against the goal of 92.0 mW. The port buffers and the read
data registers' clock pins follow the gate as well and save about
1.54 mW more, about 82.7 mW in all (estimate, because the tree cells
between a port buffer and its sinks were not traced). The new gates, the
21 flops, the OR gates and any buffering added to the port subtrees are
not subtracted, about 0.1 to 0.2 mW (estimate, not measured).

Every milliwatt figure of sections 20.1, 20.7 and 20.8 rests on the macros' typical-only
views and a zero-delay activity, so it is an estimate, as sign-off's power
figure is. The saving shows in sign-off's figure only if the power run
takes the activity of the gated pin nets from the simulation, as run E5R
took that of every net. A run that carried the clock's rate through the
gates would show none of it.

20.8 Clock and wrapper registers on E5
--------------------------------------

E5's clock power was traced by gated domain on the power run E5R at
10.0 ns (run CP2, ``make clock-power-domains``) and is listed below.
Edges is the share of the 63,560 rising edges of ``core_clk`` that the
domain's clock passes (for ``ring_clk``, its own edges over them). The
tree column sums to 12.554 mW, which equals sign-off's clock network
figure. The register column is the part of the registers' power drawn at
their clock pins.

=============================  ==========  =========  ==========  ============  ============
Domain                         Edges       Registers  Tree cells  Tree (mW)     Register
                                                                                pins (mW)
=============================  ==========  =========  ==========  ============  ============
free ``core_clk``              1.0000      2,567      318         10.241        11.878
free ``ring_clk``              0.1994      382        36          0.223         0.362
``u_rotator``                  0.1794      1,639      115         0.774         1.280
``u_fft``                      0.2752      735        56          0.598         0.844
``u_average``                  0.0677      721        52          0.147         0.205
lanes 0 to 5, each             0.2305      205 to     12 to 15    0.088 to      0.197 to
                                           217                    0.103         0.215
``u_tracker``                  0.0026      418        39          0.007         0.005
Sum                            --          7,716      696         12.554        15.813
=============================  ==========  =========  ==========  ============  ============

On the free ``core_clk`` tree the 119 trunk cells draw 4.420 mW and the
199 leaf drivers 5.821 mW. Each macro port has its own port buffer on the
free tree (0.015 to 0.043 mW each), which drives one to four more tree
cells ahead of the pin and the read data registers.

The wrapper registers that stay on the free clock (select, read pending
and ready, request) draw the power below in run E5R, with the clock-pin
part taken from run CP2. The select is one register a port (about
0.004 mW) and the read control two (about 0.010 mW). Synthesis removes the
read control of the write-only ports in E5. The read data registers' clock pins,
which move behind the gate, draw 0.118 to 0.158 mW a read port.

==================  =========  ==========  ==============
Instance            Registers  Total (mW)  Clock pin (mW)
==================  =========  ==========  ==============
``u_capture_ram``   61         0.2975      0.2457
``u_template_ram``  57         0.2392      0.2286
``u_fft0_ram``      57         0.2682      0.2285
``u_fft1_ram``      57         0.2671      0.2285
``u_avg_re_ram``    59         0.2445      0.2380
``u_avg_im_ram``    59         0.2459      0.2379
``u_table_ram``     59         0.2437      0.2376
Total               409        1.8061      1.6448
==================  =========  ==========  ==============

The request registers (address, data, mask and write) load the same
values in each cycle that matters whether their clock is gated or not, and
could be gated by the request enable. They are gated only where that
saves at least 0.5 mW a port. Gated, they would keep their clock only in
the cycles with the select low, so their saving is at most their clock-pin
power times the share of cycles without a select, as listed below.

==================  ====  =========  ==============  ======  ===============
Instance            Port  Registers  Clock pin (mW)  Duty    Saving at most
                                                             (mW)
==================  ====  =========  ==============  ======  ===============
``u_capture_ram``   0     46         0.1829          0.4700  0.097
``u_capture_ram``   1     9          0.0358          0.1141  0.032
``u_template_ram``  0     45         0.1792          0.0322  0.173
``u_template_ram``  1     8          0.0318          0.1128  0.028
``u_fft0_ram``      0     45         0.1791          0.3061  0.124
``u_fft0_ram``      1     8          0.0318          0.3264  0.021
``u_fft1_ram``      0     45         0.1790          0.3061  0.124
``u_fft1_ram``      1     8          0.0318          0.3261  0.021
``u_avg_re_ram``    0     45         0.1790          0.0644  0.167
``u_avg_re_ram``    1     8          0.0319          0.1006  0.029
``u_avg_im_ram``    0     45         0.1791          0.0644  0.168
``u_avg_im_ram``    1     8          0.0318          0.1006  0.029
``u_table_ram``     0     45         0.1788          0.1413  0.154
``u_table_ram``     1     8          0.0318          0.2578  0.024
Total                     373                                1.191
==================  ====  =========  ==============  ======  ===============

No port reaches 0.5 mW. Port 0 saves at most 0.10 to 0.17 mW and port 1
0.02 to 0.03 mW, 1.19 mW over all fourteen, so the request registers stay
on the free clock.

20.9 Verification
-----------------

Revision E's testbench must pass unchanged on revision F's RTL and
netlists, with the twelve locked runs at 10.0 ns and revision E's extra
run. An assertion in each wrapper checks that the macro's clock pin pulses
in each cycle in which the macro takes a low select and in the cycle
after. Two planted faults must make the testbench fail, an enable without
its second term and an enable one cycle late. The reset term needs a
reset run of the testbench with an SRAM access in the first cycle after
the core reset (review finding RF1). Mutants and coverage run on revision
F's RTL with revision A's bars.

20.10 Layout and targets
------------------------

Revision F uses revision E's flow and settings on its own build folder and
settings file (``flow/revf``), on revision E's outline. Its locked limits
are revision E's, with revision E's die goal and a goal of 92.0 mW on the
workload's power at tt. The targets that layout E5 met carry over at
10 ns, and the gates add the clock-gating checks and the balance of the
write-only port pins. All are listed below with E5's figures.

===========================================  ========================  ======================
Target                                       Bound                     Layout E5
===========================================  ========================  ======================
Setup at ss, ``func`` and ``shift``          0 ns                      +0.350 ns, +1.368 ns
Hold at ff, ``func`` and ``shift``           0 ns                      +0.065 ns, +0.065 ns
Clock-gating checks of the port gates        0 ns, fourteen gates at   --
                                             ss and ff, both modes
Port-register skew                           300 ps                    102 ps
SRAM clock pins to read data registers       100 ps, at ss and ff      80 ps (ss), 35 ps (ff)
Write-only port pins to request registers    100 ps, at ss and ff      --
Clock-pin slew at tt                         150 ps                    126.2 ps
Hold buffers                                 600                       180
Spare sets, share and reach                  revision E's grid,        135, 1.44 %, 76.8 um
                                             about 1.5 %, 80 um
Static IR drop                               2 %                       0.384 %
Layers                                       signals met1 to met4,     passed
                                             power met4 and met5
Scan chains                                  eight, chains 0 to 6      passed
                                             within one flop
Utilization                                  47.5 to 48.5 %            47.92 %
Routing violations                           0                         0
Mean insertion at ss                         4.13 ns (K4)              3.534 ns
Skew at ss                                   219 ps (K4)               202 ps
First global-route overflow                  112 tracks (K4)           34 tracks
Clock energy a cycle                         128.6 pJ (M3)             125.5 pJ
Recursion                                    5,600 cycles a burst      4,973 cycles
Die area (goal)                              2,637,970 um2             2,637,970 um2
Workload power at tt (goal)                  92.0 mW                   106.12 mW
===========================================  ========================  ======================

The write-only ports are port 0 of the template and of both FFT banks
(section 20.6). E5 has no port gates, and its clock check skips ports
without read data registers, so those two rows have no figure for it.

Revision F is signed off with SIGNOFF PASS on its own configuration,
``--release`` passes on all six configurations, and revisions A to E are
rebuilt unchanged by the same ``make signoff``. The record of revision F
compares its layout with E5 by power group and by port.
