======================================
Balloch-MLS Specification
======================================

1 Design
========

Balloch-MLS is the multi-link receive synchronizer of a Wi-Fi 7 client chip. It receives two
chains of 12-bit complex samples from the 6 GHz link at 320 Msps and two from the 5 GHz link at
160 Msps. Both radios run from one crystal, so their carrier and sampling errors are one error in
parts per million. A packet detector on each chain mixes the 20 MHz primary channel to DC,
decimates it to 20 Msps and runs a delayed autocorrelation over the legacy short training field.
One estimate per packet and band is vectored into a carrier-offset angle. A joint tracker scales
the estimates of both bands into crystal ppm, runs one two-state Kalman filter (offset and drift)
and scales the result back into an NCO frequency word for each band. Each chain is derotated by
its own NCO and rotating CORDIC. The last 1,024 samples of every chain are kept in SRAM, and when
the shared estimate jumps every chain replays them through its derotator and flags the restart to
the demodulator.

The block is one flat ASAP7 layout at 1.0 GHz with eight fakeram_256x64 macros, full scan, and
memory BIST started and read through an IEEE 1149.1 test access port. Its level, configuration and
limits are named ``balloch_mls``.

The block contains the units below. Their cell counts are given in section 19.

============================  ======  ==========================================================
Unit                          Copies  Function
============================  ======  ==========================================================
mls_ddc, mls_halfband         4       primary channel to DC, decimation to 20 Msps
mls_detector                  4       delayed autocorrelation and power, threshold test
mls_cordic_vec                2       detection trigger and vectoring CORDIC of a band
mls_tracker                   1       carrier-ratio scaling, two-state Kalman filter, NCO words
mls_ring, mls_sram            2, 8    sample ring over four macros per band, replay
mls_derotator                 4       NCO and rotating CORDIC, one sample per cycle
mls_band_out                  2       output beat register
mls_mbist                     2       March C- engine, comparators and MISRs of a band
mls_tap                       1       IEEE 1149.1 controller with the MBIST registers
mls_axi_slave, mls_regs       1       AXI4-Lite slave on ``aclk``, register file on ``clk``
mls_band                      2       band slice: ingress, local resets, wiring
============================  ======  ==========================================================

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The following table lists the clocks.

=========  ==========  ==================================================================
Clock      Period      Relation
=========  ==========  ==================================================================
``clk``    1.000 ns    core clock
``aclk``   2.000 ns    ``clk`` divided by two outside the block, rising edges aligned
``tck``    20.000 ns   asynchronous to both
=========  ==========  ==================================================================

``aclk`` is timed together with ``clk`` as a related clock, so paths between the two are ordinary
single-cycle paths of 1 ns and need no synchronizer. Every crossing from or to ``tck`` goes
through a two-flop synchronizer or is qualified by one, and is bounded by a maximum delay of
1.0 ns.

2.2 Resets
----------

Each clock domain has its own active-low reset port. ``rst_n`` and ``aresetn`` pass through a
two-flop synchronizer in their own clock and are used synchronously, so every flop of the core
and of the AXI slave is a plain scan flop. In test mode the synchronizer output is bypassed by the
raw port, so the tester controls reset during scan. The TAP's state, instruction and MBIST
control flops are cleared asynchronously by ``trst_n``, and ``trst_n`` is also synchronized into
``clk``. While that copy is low the core ignores every TAP control.

The receive path (ingress, detection, ring, derotators, output stage) and the tracker take a core
reset that is the synchronized ``rst_n`` combined with the MBIST select. Each band slice registers
it once for the slice and once more for each unit, so no reset net has to cross the block in one
cycle. The register file and the MBIST engines take the synchronized ``rst_n`` alone.

The table gives the minimum length of each reset, counted in the edges of its own clock that
sample the port low.

===========  =======================  ===============================================================
Reset        Minimum                  Reason
===========  =======================  ===============================================================
``rst_n``    4 ``clk`` cycles         The AXI slave must see the core reset and withdraw a pending
                                      request before the register file leaves reset (3 cycles in
                                      the worst phase), rounded up to two ``aclk`` periods. Every
                                      other flop is reset by one cycle of the synchronized reset.
``aresetn``  2 ``aclk`` cycles        One edge clears the slave, and the register file withdraws its
                                      acknowledge without help.
``trst_n``   20 ns                    The clear is asynchronous. The ``clk`` copy needs 2 cycles, and
                                      a running ``tck`` needs one period to reach Test-Logic-Reset.
===========  =======================  ===============================================================

Each reset alone has the effects below.

* ``rst_n`` alone clears the receive path, the tracker, the ring pointers and fill counts, the
  MBIST engines and the register file. Let edge t be the first ``clk`` edge that samples ``rst_n``
  low. A transfer can still complete at edge t + 2. From then on ``in*_tready`` and
  ``out*_tvalid`` are low, a pending output beat is dropped and no estimate is given, until edge
  r + 3, where r is the first edge that samples ``rst_n`` high again. The AXI slave accepts nothing while the
  core is in reset, and answers an access that the reset cut off with SLVERR (section 14). The TAP is
  not affected.
* ``aresetn`` alone clears the AXI slave only. The rules for an access in progress are given in
  section 14.
* ``trst_n`` alone returns the TAP to Test-Logic-Reset with IDCODE in its instruction register and
  clears the MBIST select and start. A running MBIST stops with done low, and the receive path
  leaves its MBIST hold with the ring pointers and fill counts cleared.

2.3 Modes
---------

The block is signed off in four modes. The table gives the clocks and the values held by case
analysis in each.

===========  ================================================  ==========================================
Mode         Clocks                                            Held
===========  ================================================  ==========================================
func         ``clk`` 1 ns, ``aclk`` 2 ns, ``tck`` 20 ns        ``test_mode`` 0, ``scan_en`` 0
shift        all three at 10 ns from the tester, in phase      ``test_mode`` 1, ``scan_en`` 1
capture      as func                                           ``test_mode`` 1, ``scan_en`` 0
mbist        as func                                           ``test_mode`` 0, ``scan_en`` 0, MBIST selected
===========  ================================================  ==========================================

3 Streams and band slices
=========================

3.1 Ingress
-----------

Each band has one 48-bit input stream. A beat carries chain 0 in bits 23:0 and chain 1 in bits
47:24, each with I in its low 12 bits and Q in its high 12 bits, signed. The port feeds a two-beat
skid buffer whose ``in*_tready`` is a register, so the upstream decimation filter may offer beats
with uneven spacing. A beat leaves the skid buffer into the band at most once every 3 cycles on the
6 GHz link and once every 6 cycles on the 5 GHz link, and only while the ring can take it. The
sustained capacity is therefore 333 Msps and 167 Msps against the links' 320 and 160 Msps.

A beat that leaves the skid buffer is an accepted sample. It gets the band's 16-bit sample count as
its tag (0 for the first sample after a core reset, wrapping) and goes to both chains' DDCs and to
the ring. ``in*_tready`` also falls when the ring holds no free word (section 8).

3.2 Output
----------

Every sample leaves through the ring and the derotators. The output stage is a valid/ready
register: ``out*_tdata``, ``out*_tag`` and ``out*_restart`` are held with ``out*_tvalid`` until
``out*_tready`` is high, and one beat can leave per cycle. ``out*_restart`` marks the first beat of a
replay, and ``out*_tag`` carries the tag of the beat's samples.

3.3 Estimates
-------------

``est*_detect`` is a one-cycle pulse from the register that carries a band's estimate to the
tracker. ``est*_valid`` is a one-cycle pulse set by the same clock edge that loads the band's NCO
frequency registers. ``est*_cfo`` is the band's NCO frequency register itself (signed, 2^-24 turn
per sample), and ``est*_sfo`` is the tracker's offset state x (ppm, signed Q8.16) captured with that
load. ``est*_sfo`` resets to 0.

3.4 Update path
---------------

The table counts the cycles from a band estimate to both bands' NCO frequency registers with the
tracker idle, as built.

================================================  ======
Step                                              Cycles
================================================  ======
band slice to tracker, transport register         1
tracker, measurement to ``nco_load`` (section 7)  9
tracker to both band slices, transport register   1
NCO frequency register                            1
total from the band's vectoring CORDIC            12
================================================  ======

``est*_detect`` is the output of the first register, so the latency measured between the ports
(``est*_detect`` to the later ``est*_valid``) is 11 cycles. The limit is 16. The spare cycles allow
more transport registers if the route across the outline needs them.

4 Primary channel DDC (mls_ddc)
===============================


Each receive chain has one DDC. It mixes the primary 20 MHz channel to DC
with a table-based NCO and decimates it to 20 Msps through a cascade of
half-band filters, by 16 on the 6 GHz link (``DECIM`` = 16) and by 8 on the
5 GHz link (``DECIM`` = 8). The reference model is the package
``mls_model_detect`` (functions ``ddc_reset`` and ``ddc_step``), and the RTL
matches it bit for bit from reset.

4.1 Ports
---------

The ports are listed below. All are synchronous to ``clk``.

============  =====  =====  =====================================================
Port          Dir    Width  Description
============  =====  =====  =====================================================
rst_n         in     1      Synchronous reset, active low
scan_en       in     1      Test enable of the clock gates
in_valid      in     1      Accepted sample strobe, at most one every 3 cycles
in_sample     in     24     I in bits 11:0, Q in bits 23:12, signed
ddc_freq      in     24     Mixer frequency, signed, 2^-24 turn per input sample
out_valid     out    1      One pulse per ``DECIM`` input samples
out_i, out_q  out    16     Primary channel at DC, signed, held until the next
                            ``out_valid``
============  =====  =====  =====================================================

4.2 Mixer
---------

The NCO phase ``phase(n)`` of input sample ``n`` (counted from 0 after reset)
is 0 for the first sample, and ``phase(n+1) = phase(n) + ddc_freq`` modulo
2^24, with ``ddc_freq`` taken in the cycle of the strobe of sample ``n``. A
channel at +f from the band centre is moved to DC with
``ddc_freq = round(f / fs * 2^24)``, where fs is 320 MHz or 160 MHz.

Sine and cosine come from a quarter-wave table of 128 entries taken at the
centres of 512 bins per turn::

    S[o] = round(2047 * sin(2 * pi * (o + 0.5) / 512)),   o = 0 .. 127

so S[0] = 13, S[63] = 1439, S[64] = 1456 and S[127] = 2047. With
q = phase[23:22] and o = phase[21:15], the NCO values are given in the
following table.

==  ==========  ==========
q   sin         cos
==  ==========  ==========
0   S[o]        S[127-o]
1   S[127-o]    -S[o]
2   -S[o]       -S[127-o]
3   -S[127-o]   S[o]
==  ==========  ==========

Because the table is read at bin centres, the phase error is within
+/- pi/512 with no bias, and a constant word of 0 rotates by 0.35 degrees.
With a = I and b = Q of the 12-bit input, the sample is multiplied by
exp(-j * 2 * pi * phase / 2^24)::

    mix_i = (a * cos + b * sin + 128) >> 8
    mix_q = (b * cos - a * sin + 128) >> 8

where ``>>`` is an arithmetic shift (floor), so the result is rounded half
up. The 16-bit results cannot overflow. The mixer gain is 2047/256, so a
12-bit sample leaves at about 8 times its input scale. The RTL forms the
complex product from three real products, c(a + b), a(d - c) and b(c + d)
with c = cos and d = -sin, which is exact in integers.

4.3 Half-band stages
--------------------

The stages are listed below in cascade order. Each coefficient is a
numerator over 2^B, and taps not listed are zero.

=======  ==============  ==============  ==  ==========================================
Taps     DECIM 16 stage  DECIM 8 stage   B   Coefficients h[0] .. h[(N-1)/2]
=======  ==============  ==============  ==  ==========================================
3        1 (320 Msps)    1 (160 Msps)    2   1, 2
7        2 (160 Msps)    2 (80 Msps)     5   -1, 0, 9, 16
11       3 (80 Msps)                     9   3, 0, -25, 0, 150, 256
15       4 (40 Msps)     3 (40 Msps)     8   -6, 0, 12, 0, -24, 0, 82, 128
=======  ==============  ==============  ==  ==========================================

The filters are symmetric, and every stage has a DC gain of exactly 1. A
stage numbers its own inputs x[m] from 0 after reset, with x[m] = 0 for
m < 0. It produces an output on every odd input (m = 1, 3, 5, ...)::

    y = sat16((sum over t of h[t] * x[m - t] + 2^(B-1)) >> B)

with an arithmetic shift and saturation to [-32768, 32767]. It follows that
DDC output j is produced by input sample 16j + 15 (``DECIM`` = 16) or
8j + 7 (``DECIM`` = 8), counted from 0 after reset. The group delay of the
cascade is 83 input samples for ``DECIM`` = 16 and 35 for ``DECIM`` = 8, so
output j is centred on input sample 16j - 68 or 8j - 28.

The response of the whole cascade over the legacy short training field
(+/- 8.125 MHz) and its rejection of the bands that alias into it were
computed from these coefficients and are given in the following table.

=====  =================  ===================
DECIM  Passband (dB)      Alias rejection (dB)
=====  =================  ===================
16     -0.45 to +0.24     30.0
8      -0.77 to +0.22     30.7
=====  =================  ===================

The last stage sets the rejection. It is enough for detection, because an
adjacent channel only adds to the power P, and a duplicated legacy preamble
in it is periodic with the same lag.

4.4 Timing and reset
--------------------

Every stage computes serially, one coefficient digit per cycle, with I and
Q in alternate cycles. Its reads of the history finish before its next input
can arrive when inputs are at least 3 cycles apart, which is the only rate
condition. ``out_valid`` is asserted a fixed number of cycles after the
``in_valid`` of the sample that completes an output, as given below.

=====  ===============
DECIM  Latency (cycles)
=====  ===============
16     74
8      51
=====  ===============

Reset sets the NCO phase to 0, puts every stage on an even input, marks
every history entry unwritten (it then reads as zero), clears ``out_valid``
and sets ``out_i`` and ``out_q`` to 0. A result in progress is dropped. The
reset must be at least one cycle long. The history flops themselves are not
reset and sit behind clock gates.

5 Packet detector (mls_detector)
================================


Each chain has one detector after its DDC. It keeps the delayed
autocorrelation C and the power P over a window of ``WINDOW`` = W samples as
running sums and tests the ratio of their magnitudes against a threshold
without division. The model functions are ``detector_reset`` and
``detector_step``.

5.1 Ports
---------

The ports are listed below. All are synchronous to ``clk``.

===============  =====  =====  =================================================
Port             Dir    Width  Description
===============  =====  =====  =================================================
rst_n            in     1      Synchronous reset, active low
scan_en          in     1      Test enable of the clock gate
in_valid         in     1      Sample strobe, at least 32 cycles apart
in_i, in_q       in     16     Sample x(n), signed
threshold        in     8      T, unsigned Q0.8, taken in step 21 of each sample
out_valid        out    1      One pulse per input sample
corr_i, corr_q   out    24     Scaled C(n), signed, held until the next pulse
above            out    1      Threshold result for C(n) and P(n)
===============  =====  =====  =================================================

5.2 Equations
-------------

With ``LAG`` = 16 and x(m) = 0 for samples before the first one after
reset::

    C(n) = sum_{k=0}^{W-1} x(n-k) * conj(x(n-k-16))
    P(n) = sum_{k=0}^{W-1} |x(n-k)|^2

C and P are kept exactly in 39-bit registers as running sums. Each sample
adds x(n) conj(x(n-16)) and ``|x(n)|^2`` and removes x(n-W) conj(x(n-W-16)) and
``|x(n-W)|^2``, read from a delay line of W + 16 complex samples. The line is
not reset, and an entry not written since reset reads as zero. W may be set
from 32 to 64.

The outputs are::

    corr_i = sat24((Re C + 2^13) >> 14)
    corr_q = sat24((Im C + 2^13) >> 14)

with an arithmetic shift and saturation to [-2^23, 2^23 - 1].

5.3 Threshold test
------------------

The test is made on C and P after one common right shift s, the smallest
s >= 0 for which Re C >> s and Im C >> s lie in [-2^15, 2^15) and
P >> s < 2^15. With Cr, Ci and Pn the shifted values::

    Q     = (T * Pn) >> 8
    above = (Cr^2 + Ci^2 > Q^2)

This is the test ``|C| > (T/256) P`` with a relative error near 2^-15 on each
side. It does not depend on the signal level, and ``above`` is 0 while
C and P are 0.

Step 1 is the cycle after ``in_valid``, so step 21, in which T is taken, is
11 cycles before ``out_valid``. A DET_THRESHOLD write applies to a detector sample when
it takes effect at least 11 cycles before that sample's ``out_valid``.

5.4 Detection latency
---------------------

For a noise-free training field of constant power that starts at detector
sample s0, the ratio ``|C|/P`` at sample s0 + k is min(W, k - 15) / min(W, k + 1)
for k >= 16. ``above`` is first set at the smallest k that satisfies
256 min(W, k - 15) > T min(W, k + 1). With the reset threshold T = 64 this is
k = 21 for every W in range, and T no longer reaches k < W once
T >= 256 (W - 16) / W, after which k = 15 + floor(T W / 256) + 1. At 20 Msps
a detector sample is at least 48 cycles, so the first ``above`` comes
48 k + 32 cycles after the field reaches the DDC output, which adds
the DDC group delay and latency of the previous section. The band's trigger
then waits W further detector samples before it takes C.

5.5 Timing and reset
--------------------

``out_valid`` is asserted exactly 32 cycles after ``in_valid``, and the
outputs change only then. One 16 x 16 multiplier is shared by the 12
products of the running sums and the 4 products of the test. Inputs must be
at least 32 cycles apart, and the band provides 48. A strobe that comes
earlier restarts the sequence and leaves that sample's results undefined.

Reset clears C, P, the fill count of the line, ``out_valid``, ``corr_i``,
``corr_q`` and ``above``. A sample in progress is dropped. The reset must be
at least one cycle long.

5.6 Size
--------

The cell counts below come from a flat synthesis of each unit to ASAP7 with
the project's synthesis settings, with the worst setup slack at 1.0 GHz, SS,
0.63 V.

=====================  =====  =================
Unit                   Cells  Worst slack (ps)
=====================  =====  =================
mls_ddc, DECIM 16      7,592  +196
mls_ddc, DECIM 8       5,927  +106
mls_detector, W = 32   7,141  +90
mls_detector, W = 48   8,194  +76
mls_detector, W = 64   9,214  +75
=====================  =====  =================

Every step of W adds 32 line flops, which the mapping counts as about 65
cells because the library flop has only a QN output and each line flop
gets an inverter. The four DDCs and the four detectors at W = 48 come to 59,814
cells, and every 16 steps of W move the total by about 4,100.

6 Vectoring CORDIC and detection trigger
========================================


Each band has one ``mls_cordic_vec``. It decides which detector sample of a packet is used and
turns the sum of the two chains' correlations at that sample into an angle. The reference model
is ``vector`` and ``trigger_step`` in ``mls_model_cordic``.

6.1 Trigger
-----------

The trigger state changes only on a detector sample (``det_valid``), and ``enable`` is sampled
with it. A hit is a sample with ``above0 | above1``. The trigger sample is the first hit while the
unit is armed and ``enable`` is high. It is counted as sample 0, and the sum of sample WINDOW
(``corr0 + corr1`` of that later sample, 32 in this block) is vectored. The trigger then stays
disarmed until both above flags have been low for 64 consecutive detector samples and no count is
in progress. The quiet count saturates at 64. While ``enable`` is low the unit is disarmed, and it
re-arms when ``enable`` is high on a sample that completes or extends a run of 64 quiet samples.
A count already started when ``enable`` falls still delivers its estimate. Reset leaves the unit
armed with the quiet count at 0.

For example, with W = 32 and a trigger on sample t, the sum of sample t + 32 is vectored. If the flags are low
from sample t + 1 on, sample t + 64 re-arms the unit and a hit on sample t + 65 can trigger again.

6.2 Vectoring
-------------

The sums are 25-bit signed. A sum with negative I is first turned by a quarter turn. Q >= 0 gives
(Q, -I) with a start angle of +1/4 turn, and Q < 0 gives (-Q, I) with -1/4 turn. The vector is then
shifted left by the number of leading zeros of (x | m(y) | 1) within 25 bits, where m(y) is y for
y >= 0 and ~y otherwise. This places bit 24 of the larger component and keeps small sums at full
precision. Eighteen iterations follow on 28-bit values, each adding x +/- (y >>> i),
y -/+ (x >>> i) and an arctangent from a table in 2^-22 turn
(round(atan(2^-i) / 2 pi x 2^22)), with the direction taken from the sign of y. The angle is
rounded half up to 2^-16 turn, as (z + 32) >>> 6, and wraps to 16 bits, so +1/2 turn reads as
-32768. A zero sum gives the angle that the model computes for it and has no meaning.

6.3 Timing
----------

An estimate is delivered as a one-cycle ``est_valid`` pulse, with ``est_angle`` held until the next
one. With the vectored detector sample in cycle c, ``est_valid`` is high in cycle c + 48. The
normalization takes ten cycles and each iteration two. Detector samples come at least 48 cycles
apart, and a new estimate needs at least 64 more samples, so the unit is always idle when a sum is
loaded. The latency adds to the detection latency only.

The model was compared with atan2 of the integer sums on 100,000 random vectors in each magnitude
range in the following table.

======================= ==================
Magnitude of the sum    Maximum error
======================= ==================
2^23 to 2^24            0.613 LSB
2^19 to 2^20            0.602 LSB
2^13 to 2^14            0.601 LSB
2^9 to 2^10             0.602 LSB
======================= ==================

7 Joint tracker (mls_tracker)
=============================


The tracker holds one two-state Kalman filter for both links: the crystal
offset x and its drift d, in parts per million. Four sources feed it. Each
band's carrier estimate (a vectoring CORDIC angle) and each band's
sampling-offset measurement (an AXI write) is scaled into ppm by its own ratio,
so all four observe x directly (H = [1 0]). After each state update the new x
is scaled back per band into the NCO frequency word that the two derotators
of that band load. The gains K = [P00, P01] / (P00 + R) of all four sources
are computed between measurements by one serial divider, so a measurement
that finds the tracker idle is applied with a gain that is already known.

The unit is ``mls_tracker`` with two sub-modules, ``mls_tracker_mac`` (the
shared 25 x 25 multiply-add) and ``mls_tracker_divider`` (the gain divider).
The reference model is the package ``mls_model_tracker``. It is exact in
values and in cycles at every port listed below.

7.1 Formats
-----------

Every quantity is two's complement unless the table says unsigned. The
formats are listed in the following table.

===================== ======== ============ =========================================
Quantity              Bits     Format       Unit
===================== ======== ============ =========================================
x, measurement z      24       Q8.16        ppm
d                     24       Q8.16        ppm per prediction tick
P00, P01, P11         24       Q8.16        ppm\ :sup:`2` (P00, P11 never negative)
R, Q, threshold       24       unsigned     same as the quantity they add to
K0, K1                24       Q1.22        gain, K0 in [0, 1], K1 in (-2, 2)
CFO angle             16       Q0.16        turn per 16-sample lag at 20 Msps
SFO value             24       free         chosen by software through SFO_RATIO
MEAS_RATIO            24       unsigned     Q8.16, z LSB per angle LSB
SFO_RATIO             24       Q2.22        ppm Q8.16 per SFO value LSB
NCO_RATIO             24       unsigned     Q10.14, NCO LSB per ppm
NCO word              24       Q0.24        turn per sample at the band rate
===================== ======== ============ =========================================

7.2 Arithmetic
--------------

Every product is formed by the multiply-add P = C + A·B (or C − A·B) of
``mls_tracker_mac`` on 25-bit operands with a 50-bit result, then shifted
right arithmetically (floor). Rounding is round half up, done by a term
2^(k−1) in C before a shift by k. Here ``sat`` limits to [−2^23, 2^23 − 1] and
``clamp`` to [0, 2^23 − 1].

Measurement scaling for a CFO angle a and for an SFO value v:

* z = sat((a · 2^6 · MEAS_RATIO + 2^21) >> 22), which equals
  sat((a · MEAS_RATIO + 2^15) >> 16),
* z = sat((v · SFO_RATIO + 2^21) >> 22).

State update with the gains K0, K1 of the source:

* y = z − x (25 bits, exact),
* x' = (x · 2^22 + 2^21 + K0 · y) >> 22, which stays within 24 bits because
  K0 is in [0, 2^22],
* d' = sat((d · 2^22 + 2^21 + K1 · y) >> 22).

Covariance update, from the covariance before the measurement:

* P00' = clamp((P00 · 2^22 + 2^21 − K0 · P00) >> 22),
* P01' = sat((P01 · 2^22 + 2^21 − K0 · P01) >> 22),
* P11' = clamp((P11 · 2^22 + 2^21 − K1 · P01) >> 22).

NCO words for both bands from the new offset:

* word_b = (x' · NCO_RATIO_b + 2^29) >> 30, sign-extended from 20 bits.

Prediction tick (F = [[1, 1], [0, 1]]):

* x' = sat(x + d), d' = d,
* P00' = clamp(P00 + 2 · P01 + P11 + PROC_NOISE_OFFSET),
* P01' = sat(P01 + P11),
* P11' = clamp(P11 + PROC_NOISE_DRIFT).

Gains of source s, with S = P00 + R_s (25 bits, unsigned) and M = abs(P01):

* K0 = floor(P00 · 2^22 / S),
* K1 = ±floor(M · 2^22 / S) with the sign of P01, or ±(2^23 − 1) when
  M ≥ 2S,
* K0 = K1 = 0 when S = 0.

The quotients are exact (non-restoring division, 23 quotient bits per lane,
both lanes sharing S).

Jump test: a load is flagged as a jump when x' > x + JUMP_THRESHOLD or
x' < x − JUMP_THRESHOLD, with x the offset before the operation. A
reinitialization never flags a jump.

7.3 Operations and timing
-------------------------

The tracker runs one operation at a time: a measurement of one source, a
prediction, or an initialization. An operation starts in a cycle in which
``busy`` is low, and ``busy`` is high from the next cycle until the last gain
is written. The following table gives the cycles of each operation counted
from its start cycle t0 (the cycle of ``meas*_valid`` when the tracker is
idle). A register written "at t0 + n" shows its new value from cycle t0 + n + 1.

=========================== ============ ============ ==============
Event                       Measurement  Prediction   Initialization
=========================== ============ ============ ==============
scaling multiply issued     t0           none         none
P00, P01 written            t0 + 4, + 5  t0 + 1       t0
x written                   t0 + 5       t0 + 1       t0
P11 written                 t0 + 7       t0 + 1       t0
NCO words, ``nco_load``     t0 + 8       t0 + 5       t0 (reinit only)
d written                   t0 + 10      unchanged    t0
gain recompute starts       t0 + 7       t0 + 3       t0 + 2
``busy`` last high cycle    t0 + 108     t0 + 104     t0 + 103
earliest next start         t0 + 109     t0 + 105     t0 + 104
=========================== ============ ============ ==============

With the tracker idle, ``nco_load`` is therefore high in cycle t0 + 9, where
t0 is the cycle in which ``meas6_valid`` or ``meas5_valid`` is high. With the
transport register into the tracker, the transport register out of it and the
derotator frequency register, ``est*_valid`` follows ``est*_detect`` by
1 + 9 + 1 + 1 = 12 cycles, against the limit of 16.

The measurement path in detail is listed in the following table.

===== =====================================================================
Cycle Step
===== =====================================================================
t0    source picked, angle or value and ratio into the multiplier
t0+1  Booth partial products and carry-save tree (P00 update issued)
t0+2  carry-propagate add (P01 update issued)
t0+3  z saturated, y = z − x, gain multiply for x issued
t0+4  P11 update issued
t0+5  x' from the adder, written and forwarded, NCO word of band 6 issued
t0+6  NCO word of band 5 issued, jump test
t0+7  drift multiply issued, gain recompute starts
t0+8  both NCO words written, ``nco_load`` and ``jump`` set
===== =====================================================================

The gain recompute takes 25 cycles per source in the order 6 GHz CFO, 5 GHz
CFO, 6 GHz SFO, 5 GHz SFO, and 2 further cycles to write the last gain.

7.4 Requests, holding registers and order
-----------------------------------------

There are five request sources, served in this fixed order: prediction tick,
6 GHz CFO (``meas6``), 5 GHz CFO (``meas5``), 6 GHz SFO (``sfo6``), 5 GHz SFO
(``sfo5``). Each has one holding register and a pending bit. The rules are:

* An arrival sets its pending bit and writes its holding register. A newer
  arrival of the same source replaces the held value, so a source is applied
  at most once per pending period and always with its newest value.
* Requests are served in rounds. When the tracker is idle and no round is
  open, the set of pending requests (including arrivals of that cycle) opens
  a round. Within a round the sources are served one operation each in the
  fixed order. A request raised while a round is open, for a source already
  served in it or not part of it, waits for the next round.
* Each measurement is applied with the gain computed after the operation
  before it, so two measurements in one cycle give the same result as the
  sequential filter.
* An idle tracker starts the first request of a new round in its arrival
  cycle. Arrivals in the same cycle are ordered by the fixed order.

A request arriving while the tracker is busy waits at most for the rest of the
current operation, the rest of the current round (at most three operations)
and its own position in the next round (at most four operations). Its
operation therefore starts at most 8 x 109 = 872 cycles after its arrival, and
its ``nco_load`` follows 9 cycles later. When all five sources are pending at
once and nothing else arrives, the tracker is idle again 105 + 4 x 109 = 541
cycles after the first of them starts.

7.5 Prediction ticks
--------------------

A tick is raised every PREDICT_INTERVAL cycles while PREDICT_INTERVAL is not
zero and ``track_enable`` is high. The counter restarts from reset, from a
reinitialization and whenever ``track_enable`` is low or the interval is zero.
On an idle tracker the first tick's operation starts PREDICT_INTERVAL + 1
cycles after the last cycle with ``track_enable`` low or ``reinit`` high, and
PREDICT_INTERVAL + 2 cycles after the last cycle with a zero interval. A new
nonzero interval takes effect when the count in progress ends. A tick
that comes while a tick is still pending is merged with it, so intervals
shorter than the operation time (109 cycles) lose ticks. A prediction loads
new NCO words like a measurement and applies the jump test to x + d.

7.6 Enable, reinitialization and reset
--------------------------------------

While ``track_enable`` is low, arrivals are dropped, pending requests and the
open round are cleared, and no tick is raised. An operation in progress
completes.

A ``reinit`` pulse aborts any operation and pending request and, at the next
clock edge, sets x = d = 0, P00 = P11 = min(INIT_VARIANCE, 2^23 − 1) and
P01 = 0, loads zero into both NCO words with ``nco_load`` high for one cycle
and ``jump`` low, and starts the gain recompute. Arrivals in the ``reinit``
cycle are dropped. While the core reset or the MBIST hold keeps the tracker
in reset, x, d and P read 0 and ``busy`` reads 1. When the reset ends, the
same initial state is loaded without ``nco_load`` at the end of cycle t, the
first cycle with ``rst_n`` high, and ``busy`` stays high up to cycle t + 103.
One cycle of reset is enough for the tracker.

Register inputs are sampled during an operation at the cycles of the table
above, and the model assumes them constant. Software changes them while
``busy`` is low.

7.7 Ports
---------

The ports of ``mls_tracker`` are listed in the following table.

=========================== ==== ====== ==============================================
Port                        Dir  Bits   Description
=========================== ==== ====== ==============================================
clk, rst_n                  in   1      core clock, synchronous active-low reset
scan_en                     in   1      not used (no clock gate in the unit)
meas6_valid, meas6_angle    in   1, 16  6 GHz CFO estimate (pulse)
meas5_valid, meas5_angle    in   1, 16  5 GHz CFO estimate (pulse)
sfo6_valid, sfo6_value      in   1, 24  6 GHz sampling-offset write (pulse)
sfo5_valid, sfo5_value      in   1, 24  5 GHz sampling-offset write (pulse)
meas*_ratio, nco*_ratio     in   24     scaling ratios per band
sfo*_ratio                  in   24     SFO scaling per band
cfo*_noise, sfo*_noise      in   24     R of each source
proc_noise_offset, _drift   in   24     Q
predict_interval            in   24     cycles between ticks, 0 = off
jump_threshold              in   24     jump limit
init_variance               in   24     initial P00 and P11
track_enable, reinit        in   1      CTRL bit, reinitialization pulse
nco_load                    out  1      one-cycle pulse with new words for both bands
nco6_freq, nco5_freq        out  24     NCO words, held between loads
state_offset, state_drift   out  24     x and d
cov00, cov01, cov11         out  24     P
jump                        out  1      with ``nco_load`` when the jump test is met
busy                        out  1      operation in progress
=========================== ==== ====== ==============================================

7.8 Register reset values
-------------------------

The reset values follow from a 6 GHz link with a 320 MHz channel centred at
6105 MHz, sampled at 320 Msps, with its primary 20 MHz channel at 5955 MHz,
and a 5 GHz link with a 160 MHz channel centred at 5250 MHz, sampled at
160 Msps, with its primary channel at 5180 MHz. The values are listed in the
following table.

================== ======== ============ =============================================
Register           Band     Reset        Derivation
================== ======== ============ =============================================
MEAS_RATIO         6 GHz    0xD1E85B     1.25·10^12 · 2^16 / 5955·10^6 = 13756507.1
MEAS_RATIO         5 GHz    0xF15010     1.25·10^12 · 2^16 / 5180·10^6 = 15814671.8
NCO_RATIO          6 GHz    0x5004FB     10^-6 · 6105 / 320 · 2^24 · 2^14 = 5244155.1
NCO_RATIO          5 GHz    0x89A027     10^-6 · 5250 / 160 · 2^24 · 2^14 = 9019431.3
SFO_RATIO          both     0x400000     1.0, SFO_MEAS written in ppm Q8.16
CFO_NOISE          both     0x004000     0.25 ppm^2, sigma 0.5 ppm
SFO_NOISE          both     0x000A3D     0.04 ppm^2, sigma 0.2 ppm
PROC_NOISE_OFFSET           0x000007     1.1·10^-4 ppm^2 per tick, sigma 0.01 ppm
PROC_NOISE_DRIFT            0x000001     smallest nonzero value
JUMP_THRESHOLD              0x008000     0.5 ppm
INIT_VARIANCE               0x640000     100 ppm^2, sigma 10 ppm
================== ======== ============ =============================================

One angle LSB is 1.25 MHz / 2^16 = 19.07 Hz of carrier offset at the primary
channel, which is 19.07 / f_primary ppm, so MEAS_RATIO = 1.25·10^12 · 2^16 /
f_primary with f_primary in Hz. The NCO word of an offset of e ppm is
e · 10^-6 · f_centre / f_sample · 2^24, and with x in Q8.16 and a shift of 30
this gives NCO_RATIO = 2^14 · 10^-6 · f_centre / f_sample · 2^24. Both ratios
fit 24 bits for primary channels above 4.88 GHz and for f_centre / f_sample
below 61.

The noise values are defaults for software to replace. CFO_NOISE follows from
1 / (2π · 0.8 µs · sqrt(48 · SNR)), about 2.9 kHz or 0.5 ppm for the 48-sample
window at 20 dB. JUMP_THRESHOLD keeps the phase ramp of an unreplayed ring
small: 0.5 ppm over 1,024 samples is 3.5 degrees on the 6 GHz link and 6.0
degrees on the 5 GHz link. INIT_VARIANCE covers a ±20 ppm crystal at two
sigma. Note that a prediction before the first measurement saturates P00 at
128 ppm^2 with this value.

7.9 Primary channel off centre
------------------------------

At 20 ppm the 6 GHz primary channel sees 119.1 kHz, an angle of 6244.27 LSB
that the CORDIC delivers as 6244, and the 5 GHz primary channel sees
103.6 kHz, an angle of 5431.62 delivered as 5432. The results are listed in
the following table, with the NCO words from each single measurement taken
as the offset.

================== ============ ============== ============== ==============
Offset from        z (LSB)      z (ppm)        word 6 GHz     word 5 GHz
================== ============ ============== ============== ==============
6 GHz angle 6244   1310663      19.99913       6401           11010
5 GHz angle 5432   1310811      20.00139       6402           11011
exact 20 ppm       1310720      20.00000       6402           11010
true offset                                    6401.56        11010.05
================== ============ ============== ============== ==============

Every word is within one NCO LSB of the true offset at its band centre. The
two bands agree within 0.0023 ppm, far below JUMP_THRESHOLD. With one ratio
for both the measurement and the correction, the 150 MHz between the 6 GHz
primary and centre leaves 3.0 kHz of offset at 20 ppm and a disagreement of
0.50 ppm between the bands, which would trip the jump test.

7.10 Verification notes
-----------------------

The model is driven with ``configure_defaults``, ``reset`` and one call of
``clock`` per rising edge with the inputs of that cycle. After the call its
package variables hold the outputs for the next cycle. ``add_arrival`` and
``run`` apply a list of arrivals from reset and leave each load (cycle, both
words, jump flag and x) in the ``load_*`` arrays.

8 Sample ring (mls_ring)
========================


Each band has one mls_ring. It keeps the last 1,024 accepted samples of both
chains in four fakeram_256x64 macros and is the only path from the ingress to
the derotators. In live operation every accepted sample is passed on a few
cycles after acceptance. A replay pulse restarts the output at the oldest
valid sample, or at an older sample that was never fetched, which is marked
as the restart beat, and the ring then reads at up to one sample per cycle
until it has caught up with the live stream.

8.1 Ports
---------

The ports are those of the working interface. All are synchronous to the
rising edge of ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 69

   * - Port
     - Dir
     - Width
     - Function
   * - clk
     - in
     - 1
     - core clock
   * - rst_n
     - in
     - 1
     - synchronous reset, active low, clears pointers, fill and FIFO
   * - scan_en
     - in
     - 1
     - test enable of the clock gates
   * - test_mode
     - in
     - 1
     - holds every macro chip enable low
   * - wr_valid
     - in
     - 1
     - accepted sample, at most one in any three cycles
   * - wr_data
     - in
     - 48
     - chain 0 in [23:0], chain 1 in [47:24]
   * - wr_tag
     - in
     - 16
     - band sample count of the sample, one higher than the previous one
   * - wr_ready
     - out
     - 1
     - flop output, low when a further sample cannot be stored
   * - replay
     - in
     - 1
     - one-cycle pulse that starts or restarts a replay
   * - replay_active
     - out
     - 1
     - high from the cycle after a replay pulse until the ring has caught up
   * - rd_valid, rd_ready
     - out, in
     - 1
     - output handshake, one sample per chain per beat
   * - rd_data
     - out
     - 48
     - same layout as wr_data
   * - rd_tag
     - out
     - 16
     - tag of the beat
   * - rd_restart
     - out
     - 1
     - first beat of a replay
   * - mbist_active
     - in
     - 1
     - selects the mbist_* inputs onto the macro pins
   * - mbist_ce, mbist_we
     - in
     - 4
     - chip and write enable per macro
   * - mbist_addr
     - in
     - 8
     - word address, common to the four macros
   * - mbist_wdata
     - in
     - 64
     - write data, common to the four macros
   * - mbist_rdata
     - out
     - 256
     - macro m on [64m+63:64m], valid in the cycle after its read

8.2 Storage
-----------

Macro m (instance ``u_sram<m>``) holds chain ``m / 2``, bank ``m % 2``. The
four macros always share one word address per bank. A word holds two
consecutive samples of one chain and the tag of the earlier one.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [63:48]
     - tag of sample0
   * - [47:24]
     - sample1 ([35:24] I, [47:36] Q)
   * - [23:0]
     - sample0, the earlier sample ([11:0] I, [23:12] Q)

The ring counts samples with 11-bit counters. Bit 0 selects the sample within
a word, bits 9:1 form the 9-bit word number, bit 1 selects the bank, bits 9:2
are the macro address and bit 10 is the wrap bit, so the word pointers are
10 bits with wrap bit as planned. The counters are listed below.

.. list-table::
   :header-rows: 1

   * - Counter
     - Width
     - Meaning
   * - write_count
     - 11
     - number of accepted samples, modulo 2,048
   * - read_count
     - 11
     - next sample to be fetched into the prefetch FIFO
   * - write_word
     - 10
     - next word to be written into the macros
   * - fill
     - 11
     - valid samples, 0 to 1,024, saturating
   * - oldest
     - 11
     - oldest valid sample, equal to write_count less fill
   * - pending
     - 11
     - write_count less read_count, 0 to 1,027
   * - unfetched
     - 11
     - samples never fetched, 0 to 1,027
   * - frontier
     - 11
     - oldest sample never fetched, equal to write_count less unfetched

All counters, the write buffer flag, the FIFO and the replay state are
cleared by ``rst_n``. The integrator holds ``rst_n`` low during MBIST, so the
end of MBIST clears the fill and no March data is ever replayed.

8.3 Write side
--------------

An accepted sample with an even write_count is held in the packer. The next
sample completes the word, which moves into a one-word write buffer and is
written into the macros of bank ``write_word[0]`` in the following cycle. The
sample's tag must be one higher than the previous tag, because only the tag
of sample0 is stored and the output derives the tag of sample1 by adding one.

The buffered word replaces the word 512 places earlier in the ring. Its write
waits while that word still holds an unfetched sample, which is the case
while pending is at least 1,025 plus the sample held in the packer. A write
therefore never overwrites an unfetched sample. ``wr_ready`` is a flop and is
low in the cycle after the write buffer holds a waiting word while the packer
is full, so at most 1,027 unfetched samples are stored (1,024 in the macros,
two in the write buffer, one in the packer). It is also low during reset.

8.4 Read side
-------------

The read side fetches the sample at read_count from one of three sources.

- The packer, when its sample is the only pending one. One sample is fetched.
- None, while the sample is in the write buffer. The word is written in that
  cycle and is read from the macros in the next.
- The macros otherwise, reading the whole word of bank ``read_count[1]``. When
  read_count is odd only sample1 is used.

A write and a read on the same bank in one cycle give the write priority, and
the read follows in the next cycle. Reads on the two banks alternate, so this
costs at most one cycle in every word written.

A fetch is issued only while the prefetch FIFO has a free entry, counting
fetches in flight. Read data is valid only in the cycle after the read, so the
bank mux and the FIFO capture it there. A packer fetch is captured one cycle
after its issue as well, which keeps every sample in order.

The prefetch FIFO has four entries of one word each. An entry holds both
samples of a macro word, sample1 alone after an odd start, or sample0 alone
from the packer, so it holds four to eight samples. ``rd_data``, ``rd_tag``
and ``rd_restart`` come from the head entry, and ``rd_valid`` is high while the
FIFO is not empty. Handshake timing follows the usual valid/ready rules, and
one beat can leave in every cycle.

In live operation a sample accepted in cycle c appears on ``rd_valid`` in
cycle c + 3 when it is sample0 and in cycle c + 4 when it is sample1, provided
the output is not stalled.

8.5 Replay
----------

A replay pulse in cycle t sets read_count to the window start, including a
sample accepted in cycle t, and sets pending to write_count less the window
start. The window start is the oldest valid sample (oldest), unless the oldest
sample never fetched (frontier) is older. That happens only while the output
is stalled with more than 1,024 samples unfetched, and then the replay starts
at frontier, so no accepted sample is skipped. With the ring full the restart
beat therefore carries the newest tag less 1,023, or less 1,024 to 1,026 when
one to three samples older than that were never fetched. After a reset only
samples accepted since then are replayed, min(1,024, accepted) samples in all.
The first sample fetched after the pulse carries ``rd_restart``.

A sample counts as fetched once any fetch has taken it, so unfetched falls
only when the read side fetches beyond every sample fetched before. Samples
that a replay fetches a second time leave unfetched unchanged.

A replay never discards a fetched sample. Beats already in the FIFO, and a
fetch issued in cycle t, leave in their order ahead of the restart beat. At
the ring output that is at most eight beats. A replay pulse during a replay
restarts it from the window start under the same rules. Pulses that
follow one another before the first sample is fetched give a single restart
beat, at the window of the last pulse. A replay with nothing accepted since
reset marks the next accepted sample as the restart beat.

The replay has caught up when every accepted sample has been fetched, that is
when pending is 0 after the restart sample was fetched. This is the same as
equal pointers and wrap bits with the packer empty, with a packer sample
already fetched counting as empty. ``replay_active`` falls in the cycle after.

8.5.1 Catch-up time
~~~~~~~~~~~~~~~~~~~

During a replay the output leaves at one beat per cycle while samples arrive
at 0.32 per cycle at 320 Msps, so a full replay catches up after about
1,024 / (1 - 0.32) = 1,506 cycles, less the samples that are prefetched when
the restart beat leaves. The condition is ``rd_ready`` high throughout. The
latency of the derotators and the output stage delays the restart beat and
the later beats alike, so the figure holds at the ports. The measured
figures, worst over 50 cycle offsets of the input pattern, are listed below.

.. list-table::
   :header-rows: 1

   * - Figure, cycles
     - 320 Msps
     - 160 Msps
   * - replay pulse to restart beat at the ring output, FIFO empty
     - 3
     - 3
   * - restart beat to ``replay_active`` low
     - 1,499
     - 1,214
   * - restart beat to the last sample accepted before catch-up leaving the ring
     - 1,504
     - 1,218
   * - requirement
     - 1,600
     -

8.5.2 Output stall tolerance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives the longest time ``rd_ready`` can be held low without
``wr_ready`` falling while a sample is waiting, with the 4-entry FIFO. The
input pattern is the paced pattern of the band (beats 3 or 4 cycles apart,
average 3.125, at 320 Msps, and 6 or 7 cycles apart, average 6.25, at
160 Msps), and the figures are the worst over 25 starting offsets. The
derotators, the output stage and the ingress skid buffer add their own
storage, so the figures at ``out*_tready`` and ``in*_tready`` are at least
these.

.. list-table::
   :header-rows: 1

   * - Condition
     - 320 Msps
     - 160 Msps
   * - live operation
     - 3,211
     - 6,430
   * - from the replay pulse
     - 18
     - 50

In live operation the ring absorbs about 1,031 samples (1,027 stored and four
in the FIFO), which is 3,222 cycles at 3.125 cycles per sample. At the start
of a replay pending is already 1,024 to 1,027, so at most the FIFO's free
entries and the write buffer and packer remain. A longer stall costs
throughput only, and no sample is lost, because a replay during the stall
starts at the oldest sample never fetched whenever that sample is older than
the oldest valid one.

8.6 Reset and MBIST
-------------------

While ``mbist_active`` is high the macro pins come from the mbist_* inputs
through a multiplexer, independent of every ring flop, so MBIST works while
``rst_n`` is low. ``mbist_rdata`` is wired directly from the four macro outputs.
Outside MBIST the ring drives a macro's chip enable only for a write or a
read, and ``mls_sram`` holds it low in test mode.

8.7 Implementation
------------------

Each select that drives more than about 30 inputs (bank mux, source mux and
FIFO head position) is held in one flop per 16-bit slice, with the ``keep``
attribute so that synthesis does not merge the copies. The packer, the write
buffer and each FIFO entry are clock gated by mls_clock_gate. The unit
synthesis figures, with the macro as a Liberty black box, SS corner at 1 GHz,
are listed below.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Worst setup slack
   * - mls_ring (four macros included)
     - 2,086
     - 748
     - +310 ps
   * - mls_band_out
     - 706
     - 140
     - +571 ps

8.8 Protocol models
-------------------

The replay rules of sections 8.3 to 8.6 are model-checked in Murphi with
rumur. The ring is cut down to four words and the FIFO to two entries. At
this size a write, the first read of a replay and a fetch into a full FIFO
can meet on one word, and each bank still has two addresses. Two models are
kept in ``model/murphi``, and both read their sizes and the output check from
``ring_check.m``.

``ring_messages`` treats the packer, the ring, the prefetch FIFO, the tracker
and the output as separate agents. They exchange samples, completed words,
fetch requests, read data, replay requests and beats in any order, and a
message that reaches an agent in a state that does not expect it is an
error. This model has no clock, no banks and no read latency.

``ring_pipeline`` follows mls_ring cycle by cycle with its counters, packer,
one-word write buffer, two banks, read stage and FIFO. Each step is one clock
edge with any choice of ``rst_n``, ``wr_valid``, ``replay`` and ``rd_ready``.
Only the stalls and bypasses stated in sections 8.3 to 8.6 are modelled: the
overwrite rule (which also gives the first read of a replay priority over the
write to its word), the one-word write buffer, the write's priority over a
read of the same bank, the packer and write buffer as read sources, the
FIFO's room, backpressure on ``wr_ready``, and a core reset or the end of
MBIST in any cycle.

Both models restart a replay at the older of the oldest valid sample and the
oldest sample never fetched. The ring counts the samples never fetched
(unfetched) and keeps the oldest of them (frontier, write_count less
unfetched). A fetch moves frontier only by the samples at or past it, and a
fetch issued in the cycle of the pulse still belongs to the old sequence.
When unfetched exceeds the 8 samples that the model keeps valid, a replay
sets read_count to frontier and pending to unfetched. Otherwise it sets
read_count to the oldest valid sample and pending to fill.

``make model`` installs rumur if it is missing, then generates, compiles and
runs both models with two threads (``scripts/model.sh``). It is not part of
``make ci``. A model that has not finished within 300 s counts as not run.

8.8.1 Model size
~~~~~~~~~~~~~~~~

The table compares the sizes of the models with those of the block.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Block
     - Models
   * - ring words
     - 512
     - 4
   * - valid samples kept
     - 1,024
     - 8
   * - sample counters, wrap bit included
     - 11 bits
     - 4 bits
   * - pending at which the buffered word waits, packer empty
     - 1,025
     - 9
   * - unfetched samples, at most
     - 1,027
     - 11
   * - prefetch FIFO entries
     - 4
     - 2
   * - old beats ahead of a restart beat, at most
     - 8
     - 4
   * - replays waiting for their restart beat
     - any number
     - 2

The buffered word waits one sample longer while the packer holds a sample.

``ring_messages`` stores one state for each class of rotations. Its rules
compare tags and pulse numbers only with each other, and a tag otherwise
only with the stale mark. Moving every tag by an even amount (write_word and
the macro words by half as much), or every pulse number by one, therefore
gives a state that behaves exactly like the original. The model keeps only
the rotation in which the oldest valid sample has tag 0 or 1 and the oldest
waiting pulse has number 0, which divides the state count by up to 16.

This reduction leaves out no behaviour and no check. Its only cost is in the
error traces, whose tags count from the oldest valid sample rounded down to
an even number. From the tenth sample after a reset on, every tag in a trace
drops by two at each second sample accepted, and the pulse numbers change
when a restart beat leaves. A rule that compared a tag or a pulse number
with a fixed value would break the reduction. ``ring_pipeline`` is stored
without it.

8.8.2 Checks
~~~~~~~~~~~~

Both models check the properties below in every reachable state. A read of a
field that the model has left undefined, such as an empty FIFO entry or the
packer after its word has moved on, also stops the run.

1. A beat that is not a restart beat carries the tag after that of the
   previous beat, so no sample is lost, repeated or reordered.
2. A restart beat carries the older of two samples. One is the window start
   of the replay whose pulse set its flag, the oldest valid sample when the
   pulse arrives, counting a sample accepted in the same cycle. The other is
   the oldest accepted sample that has not left yet. Every sample fetched
   before the pulse leaves ahead of the restart beat, so this is the oldest
   sample that the ring had not fetched when the pulse arrived.
3. A restart beat never lies past the oldest accepted sample that has not
   left yet. Every accepted sample therefore leaves at least once, ahead of
   the restart beat or inside the replay. A restart beat at a window start
   newer than that sample is reported as a skip.
4. After a replay pulse, at most two beats per FIFO entry leave ahead of the
   restart beat.
5. No beat comes from a word written before the last core reset or MBIST run.
6. Every counter stays in its range. pending equals write_count less
   read_count, and fill and write_count agree with the samples accepted since
   reset. ``ring_pipeline`` also checks that oldest equals write_count less
   fill. Both models check that frontier equals write_count less unfetched
   and that unfetched never exceeds pending, so the read side never passes a
   sample that was never fetched. ``ring_messages`` also checks that every
   state is stored in its own rotation (section 8.8.1).
7. A completed word never finds the write buffer full, and in
   ``ring_messages`` read data never finds the FIFO full.
8. From every reachable state, a state can be reached in which every accepted
   sample has left at least once and every replay has been delivered. In
   ``ring_pipeline``, ``wr_ready`` must then be high and ``replay_active``
   low. This liveness property is how the models show that nothing
   deadlocks. rumur's own check for states that cannot make progress is also
   on.

8.8.3 Decisions
~~~~~~~~~~~~~~~

The specification leaves the points below open, and the models settle them
as follows.

1. A macro word holds only the tag of its sample0, and sample1 is taken as
   one higher. Tags are counted modulo 16, twice the capacity.
2. The specification does not say how a restart beat that answers several
   merged pulses is told apart from two restart beats with the same window.
   The models carry the number of the pulse that set the restart flag through
   the read stage and the FIFO, for the check alone. Replays still waiting
   ahead of the answered one count as overtaken, so pulses in consecutive
   cycles may be answered by the single restart beat that section 8.5 asks
   for.
3. In ``ring_messages`` the window is taken when the ring takes the replay
   request, and old beats are counted from then, because fetches go on while
   the request waits on its link.
4. The packer counts towards the overwrite threshold whenever write_count is
   odd, also after its sample has been fetched, as in mls_ring. The threshold
   follows from the position of the completed word, so a fetch does not
   change it.
5. ``ring_pipeline`` accepts at most one sample in three cycles, the rule of
   section 8.1 for ``wr_valid``. ``replay`` and ``rd_ready`` may take any value in any
   cycle, and ``rd_ready`` is held low while the FIFO is empty, where it has
   no effect.
6. A core reset and the end of MBIST are one cycle with ``rst_n`` low, in
   which the other inputs are ignored. Every ring register and link is
   cleared. The macros keep their old words or March data, which are marked
   stale until they are written again.
7. At most two replays wait for their restart beat at one time, and a third
   pulse before either restart beat has left is not explored.
8. The output check keeps the age of each waiting window, the number of
   accepted samples that have not left and the number of beats still to be
   sent again as exact counts, not as tags. A restart entry can wait in the
   FIFO while 16 newer samples are accepted, when a second replay on a
   stalled output lets the ring take more, and its tag then equals that of
   a newer sample. Ages taken from tags would then report a skip that did
   not happen.

8.8.4 Results
~~~~~~~~~~~~~

The figures below come from one run of ``make model`` on the models of
commit c1774fd, with rumur v2025.02.02 and two threads (logs in
``build/model``). The run's peak memory was 0.31 GB. The states of
``ring_messages`` are classes of rotations (section 8.8.1).

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ring_messages
     - 3,375,931
     - 13,860,295
     - 17 s
     - no error
   * - ring_pipeline
     - 6,085,737
     - 25,833,399
     - 84 s
     - no error

Neither model found a counterexample. At this size the checks of section
8.8.2 hold for every order of messages and for every input sequence allowed
by section 8.8.3. That includes a replay at every cycle offset of the writes,
replay pulses in consecutive cycles, output stalls of any length, and a reset
in any cycle.

A replay that always restarts at the oldest valid sample fails check 6 in
both models, because the read side passes a sample that was never fetched.
With that part of check 6 taken out, check 3 finds the skip in both models
within a second. In ``ring_messages`` nine samples are accepted and none is
fetched, and the restart beat then carries sample 1, so sample 0 never
leaves. In ``ring_pipeline`` a first replay restarts at sample 0 and its
restart beat waits in the FIFO while the stalled output lets samples 1 to 9
arrive unfetched. A second pulse then restarts at sample 2, the oldest valid
one, and sample 1 never leaves. The bench run ``replay_stall`` repeats both
sequences on the block. Section 8.8.5 gives the states of these runs.

With a sample accepted in every cycle allowed (SPACING 1), ``ring_pipeline``
found no error in 2,516,232 states and 50 s, so at this size the ring's rules
do not depend on the spacing of ``wr_valid``.

8.8.5 Damaged models
~~~~~~~~~~~~~~~~~~~~

``make model-case`` breaks one rule at a time with a sed script from
``tests/cases`` and requires the model check to fail with status 1.
``model_replay_skip_output.sed`` also takes out the bound of check 6 on
unfetched samples, so that check 3 alone must find the skip. With two
threads the first error found, and so its message, can differ from run to
run. The table gives the result of one run on commit c1774fd.

.. list-table::
   :header-rows: 1

   * - Damage
     - Model
     - Result
   * - buffered word waits one sample late, from pending 10 instead of 9 (11
       instead of 10 while the packer holds a sample), ``model_overwrite.sed``
     - ring_messages
     - fails after 39,657 states, beat out of order
   * - buffered word waits from pending 10 instead of 9 with the packer empty,
       ``model_replay_priority.sed``
     - ring_pipeline
     - fails after 131,455 states, restart beat does not start the replay window
   * - replay always restarts at the oldest valid sample,
       ``model_replay_skip.sed``
     - ring_messages
     - fails after 13,196 states, the read side passes a sample that was never
       fetched
   * - the same, ``model_replay_skip.sed``
     - ring_pipeline
     - fails after 80,733 states, the read side passes a sample that was never
       fetched
   * - the same without the bound on unfetched samples,
       ``model_replay_skip_output.sed``
     - ring_messages
     - fails after 42,186 states, restart beat skips an accepted sample that
       never left
   * - the same, ``model_replay_skip_output.sed``
     - ring_pipeline
     - fails after 145,669 states, restart beat skips an accepted sample that
       never left

In the first two traces the completed word of samples 8 and 9 replaces word
0 while its sample 1 is still unfetched. In the ``ring_messages`` trace the
next fetch reads that word, and the beat after sample 0 carries sample 9. In
the ``ring_pipeline`` trace sample 1 starts a replay on a full ring, and the
restart beat carries sample 9, the newest (finding R1 of the design review).
In both traces of ``model_replay_skip.sed`` a first replay's restart entry
waits in the FIFO while samples 1 to 9 arrive unfetched. A second replay,
taken as sample 9 is accepted, then moves the read side to sample 2 while
sample 1 was never fetched. The traces of ``model_replay_skip_output.sed``
are those of section 8.8.4.

8.8.6 Limits
~~~~~~~~~~~~

The models leave out the following:

- the block's full size of 512 words and four FIFO entries,
- sample data, the layout of a word over the four macros, the per-slice copies
  of the selects, clock gating, scan and ``test_mode``,
- MBIST itself, of which only the end is modelled, and ``mbist_rdata``,
- tags wider than 4 bits,
- the skid buffer, the derotators, the output stage and the tracker, whose
  replay pulses are free inputs of the models,
- the latency, catch-up and stall figures of sections 8.4 and 8.5,
- the exact cycle in which ``replay_active`` falls, of which only the fall
  itself is checked,
- a third replay waiting for its restart beat.

The rotation classes of ``ring_messages`` (section 8.8.1) add nothing to this
list.

9 Output stage (mls_band_out)
=============================


mls_band_out registers the derotated beat of a band. It has an output
register and one skid entry, so ``in_ready`` is a flop and ``out_tready``
reaches no further than this stage. One beat passes in every cycle while
``out_tready`` is high, and ``out_tvalid`` and the beat stay unchanged while it
is low. The two derotators of a band run in step, so one valid and one ready
serve both chains, and the tag and restart flag are taken from chain 0.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - clk, rst_n
     - in
     - 1
     - clock and synchronous reset
   * - in_valid, in_ready
     - in, out
     - 1
     - handshake with the derotators
   * - in_sample0, in_sample1
     - in
     - 24
     - derotated sample of chain 0 and chain 1
   * - in_tag, in_restart
     - in
     - 16, 1
     - side band of chain 0
   * - out_tdata
     - out
     - 48
     - {in_sample1, in_sample0}
   * - out_tvalid, out_tready
     - out, in
     - 1
     - port handshake
   * - out_tag, out_restart
     - out
     - 16, 1
     - tag and restart flag of the beat

Reset clears ``out_tvalid``, ``out_restart`` and the skid entry. A beat held in
the stage when reset is asserted is dropped.

10 Derotator
============


Each chain has one ``mls_derotator``. It is an NCO followed by a pipelined rotating CORDIC and
takes one sample per cycle. Sample n leaves as in(n) multiplied by exp(-j 2 pi phase(n) 2^-24),
with the CORDIC gain removed, rounded and saturated to 12 bits per component. The reference model
is the package ``mls_model_cordic`` (functions ``derotate``, ``nco_phase`` and ``nco_next``).
It is bit-accurate to the RTL.

10.1 Ports
----------

The ports are listed in the following table.

============== ===== ========== ===========================================================
Port           Dir   Width      Description
============== ===== ========== ===========================================================
clk, rst_n     in    1          core clock, synchronous active-low reset
scan_en        in    1          test enable of the clock gates
freq_load      in    1          loads ``freq_word`` into the frequency register
freq_word      in    24         signed, 2^-24 turn per sample
in_valid       in    1          input beat valid
in_ready       out   1          ``out_ready | ~out_valid``
in_sample      in    24         [11:0] I, [23:12] Q, signed
in_restart     in    1          this sample has phase 0
in_side        in    SIDE       carried unchanged with the sample (SIDE = 17 by default)
out_valid      out   1          output beat valid, held until ``out_ready``
out_ready      in    1          output beat accepted
out_sample     out   24         [11:0] I, [23:12] Q, signed
out_side       out   SIDE       ``in_side`` of the same sample
freq_now       out   24         the frequency register
============== ===== ========== ===========================================================

10.2 NCO
--------

The phase accumulator and the frequency register are 24 bits and reset to 0. When a sample is
accepted (``in_valid & in_ready``), its phase is 0 if ``in_restart`` is set and the accumulator
otherwise, and the accumulator is loaded with that phase plus the frequency register. The addition
wraps modulo 2^24. The frequency register loads ``freq_word`` on the clock edge at the end of a cycle
with ``freq_load`` high, so ``freq_now`` shows the new word in the next cycle. A sample accepted in
the same cycle as a load still steps the accumulator with the old word.

10.3 Datapath
-------------

The phase is first rounded to the nearest quarter turn. The quadrant q is
``phase[23:22] + phase[21]`` (modulo 4), and the sample is multiplied by (-j)^q exactly. The
residual ``phase[21:4]`` is an 18-bit signed angle in units of 2^-20 turn within
[-1/8, 1/8) turn. The low four phase bits are dropped.

The gain 1/K of 15 iterations is applied next, as the exact product with 39797 / 2^16 followed by
an arithmetic shift right by 10 (floor). This gives x and y as 19-bit signed values with 6 fraction
bits. Iteration i (i = 0 to 14) rotates clockwise when the residual is zero or positive and
anticlockwise otherwise.

====================== =========================================== ==================
Direction              x, y update (shifts are arithmetic, floor)   residual update
====================== =========================================== ==================
residual >= 0          x + (y >>> i), y - (x >>> i)                 minus atan(i)
residual < 0           x - (y >>> i), y + (x >>> i)                 plus atan(i)
====================== =========================================== ==================

The arctangent table holds round(atan(2^-i) / 2 pi x 2^20) for i = 0 to 14. Its values are 131072,
77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163, 81, 41, 20 and 10. Each component is
then rounded half up, as (v + 32) >>> 6, and saturated to [-2048, 2047]. Saturation is needed
because a full-scale sample rotated off the axes exceeds 12 bits. For example, I = Q = 2047 at a
phase of 45 degrees gives I = 2047 and Q = 0, where the ideal I is 2895.

10.4 Timing
-----------

The pipeline has 17 register stages. A sample accepted in cycle c appears with ``out_valid`` in
cycle c + 17 when ``out_ready`` stays high. Every stage advances together while
``out_ready | ~out_valid`` is high, so a stall holds the whole pipeline, bubbles included, and
``in_ready`` follows ``out_ready`` combinationally. Each stage has its own ``mls_clock_gate``
keyed by the advance signal. The valid bits are reset by ``rst_n`` and the data registers are not.

10.5 Accuracy
-------------

The model was compared with the ideal rotation, clamped to [-2048, 2047], on 400,000 random
samples and phases and on corner samples (each component from -2048, -2047, -1, 0, 1 and 2047) at
64 phases per turn with offsets of up to two phase LSBs. The results are given in the following
table.

======================= ==============
Measure                 Value
======================= ==============
maximum error           0.723 LSB
RMS error               0.284 LSB
components compared     823,040
======================= ==============

11 Macro wrapper (mls_sram)
===========================


mls_sram contains one fakeram_256x64, named ``u_macro``, and gates its chip
enable with ``ce & ~test_mode``. Its ports are clk, test_mode, ce, we,
addr[7:0], wdata[63:0] and rdata[63:0], connected straight to the macro.
The eight instances in the block have the hierarchical names
``<band>.u_ring.u_sram<m>.u_macro``, with m from 0 to 3.

12 Macro simulation model (fakeram_256x64)
==========================================


The project simulates the macro with its own model in
``model/fakeram_256x64.sv``. The PDK's behavioural model ORs each write into
the old word, which fails March tests, so it is never used. The model has the
PDK's port names and order (rd_out, addr_in, we_in, wd_in, clk, ce_in) and
behaves as below at each rising edge of clk.

.. list-table::
   :header-rows: 1

   * - ce_in
     - we_in
     - Array
     - rd_out after the edge
   * - 1
     - 0
     - unchanged
     - word at addr_in
   * - 1
     - 1
     - word at addr_in replaced by wd_in
     - old word at addr_in (read before write)
   * - 0
     - any
     - unchanged
     - all X
   * - X, or 1 with X on we_in or addr_in
     - not 0
     - whole array X
     - all X

The array starts as X unless the simulator randomizes it.

A stuck bit can be injected for the MBIST fault run with three plusargs.

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Meaning
   * - +sram_stuck=PATH
     - instance whose path contains PATH
   * - +sram_stuck_bit=N
     - bit of rd_out, 0 to 63 (default 0)
   * - +sram_stuck_value=V
     - value of that bit on every read (default 0)

Before the comparison, backslashes and blanks are removed from both the
instance path and PATH and slashes become dots. One PATH then matches the RTL
hierarchy and the escaped flat names of a netlist alike. The ring index is
needed for a unique match, for example ``u_band6.u_ring.u_sram3`` for chain 1,
bank 1 of the 6 GHz band. Each matching instance prints one line naming
itself at time 0.

13 Ring transaction model (mls_model_ring)
==========================================


The package ``mls_model_ring`` in ``model/mls_model_ring.sv`` checks the order
of the beats that leave a ring, or a band's output port, against the accepted
samples and the replay pulses. It runs in Verilator and Icarus. Samples are
numbered in order of acceptance since the last reset. The class
``ring_model`` has the methods listed below, which the testbench calls once
per event in clock order. A sample accepted in the cycle of a replay pulse is
passed to ``accept`` before ``replay`` is called.

.. list-table::
   :header-rows: 1

   * - Method
     - Function
   * - new(slack_beats)
     - slack_beats is the most beats of the old sequence allowed after a
       replay before its restart beat (8 at the ring output)
   * - reset()
     - core reset or end of MBIST, forgets every sample
   * - accept(tag)
     - one accepted sample, returns a message if the tag does not follow
   * - replay()
     - one replay pulse, records the window start written less min(1,024, written)
   * - oldest_tag()
     - tag the next restart beat must carry, the older of the window start and
       the oldest sample that has not left
   * - check(tag, restart)
     - one beat leaving, returns an empty string when it is correct
   * - drained()
     - called with input stopped and output drained, reports lost samples and
       replays without a restart beat

A beat is correct when it is the next sample of the current sequence, or,
when restart is set, the older of a pending replay's window start and the
oldest sample that has not left. A restart beat past that sample is an error,
as is a sample that has not left when the output is drained. Pending replays
before the matched one were overtaken and are dropped. A beat of the current
sequence beyond slack_beats after a replay is an error.

13.1 Simulation results
-----------------------

mls_ring was simulated with the project's macro model and clock gate model
in Verilator, and the same testbench was run in Icarus (four-state). The runs
below passed with the transaction model checking every beat and a data
pattern derived from each tag checking every sample.

.. list-table::
   :header-rows: 1

   * - Case
     - Result
   * - live operation, 320 Msps
     - latency 3 cycles for sample0 and 4 for sample1
   * - replay at each of 50 cycle offsets of the input pattern, 320 and 160 Msps, full ring
     - restart tag newest less 1,023 and consecutive tags every time
   * - replay with no sample since reset, and after 300 samples
     - restart on the next sample, and 300 samples from tag 0
   * - MBIST write and read of every address while rst_n is low
     - all words read back, then replay contains no March data
   * - ``rd_ready`` low 3,300 cycles live at 320 Msps
     - ``wr_ready`` fell, no sample lost
   * - ``rd_ready`` low 40 cycles from a replay pulse at 320 Msps
     - ``wr_ready`` fell, no sample lost
   * - replay with a full FIFO under backpressure, and with the write buffer blocked
     - fetched beats left first, then the restart beat
   * - replay pulses 500 cycles apart, in consecutive cycles and 3 to 7 cycles apart
     - one restart beat per effective replay, order kept
   * - 400 random intervals at each rate, with stalls up to 2,000 cycles, replays and ``rd_ready`` at 50%
     - no error
   * - stuck bit injected by a dotted path (``u_sram2``) and a slashed path (``u_sram1``)
     - only the named macro returned the stuck bit

Not covered by these runs are the gate-level netlist, the ring inside the
band slice with the real derotators, and scan shift through the gated
registers.

14 Control interface (mls_axi_slave, mls_regs)
==============================================


Software reaches the block through one AXI4-Lite slave with a 12-bit byte
address and 32-bit data. The front end, mls_axi_slave, runs on ``aclk`` and
holds the AXI handshakes. The register file, mls_regs, runs on ``clk`` next to
the logic it controls. The two clocks are related, with the rising edges of
``aclk`` on every other rising edge of ``clk``, so requests and responses pass
between them through ordinary registers without synchronizers. The slave takes
one write and one read at a time, and the two channels are independent.

14.1 Ports
----------

The slave ports are listed below. The AXI ports are the block's ``s_axi_*``
ports. ``rst_n`` is the output of the ``aresetn`` synchronizer and
``core_rst_n`` the output of the core reset synchronizer, the same signal that
drives ``rst_n`` of mls_regs.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 65

   * - Port
     - Dir
     - Width
     - Function
   * - aclk
     - in
     - 1
     - AXI clock, 2 ns
   * - rst_n
     - in
     - 1
     - synchronized ``aresetn``, aclk domain, active low
   * - core_rst_n
     - in
     - 1
     - synchronized core reset, clk domain, active low (not the MBIST hold)
   * - s_axi_aw*, s_axi_w*, s_axi_b*, s_axi_ar*, s_axi_r*
     - 
     - 
     - AXI4-Lite slave, aclk domain
   * - write_request
     - out
     - 1
     - level to mls_regs, high from acceptance until the acknowledge is seen
   * - write_address
     - out
     - 10
     - word address, bits [11:2] of ``s_axi_awaddr``
   * - write_data, write_strobe
     - out
     - 32, 4
     - ``s_axi_wdata`` and ``s_axi_wstrb`` of the accepted write
   * - write_ack, write_error
     - in
     - 1, 1
     - acknowledge level and SLVERR flag from mls_regs
   * - read_request, read_address
     - out
     - 1, 10
     - as for writes
   * - read_ack, read_error, read_data
     - in
     - 1, 1, 32
     - acknowledge level, SLVERR flag and read value from mls_regs

The register file ports other than the request interface are listed below.
Every output is a flop output. The status inputs are sampled on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 30 6 7 57

   * - Port
     - Dir
     - Width
     - Function
   * - clk, rst_n
     - in
     - 1
     - core clock, synchronized core reset (not the MBIST hold)
   * - detect6_en, detect5_en, track_enable
     - out
     - 1
     - CTRL bits 0, 1 and 2
   * - ddc6_freq, ddc5_freq
     - out
     - 24
     - DDC_FREQ of each band
   * - det6_threshold, det5_threshold
     - out
     - 8
     - DET_THRESHOLD of each band
   * - meas6_ratio, nco6_ratio, sfo6_ratio, cfo6_noise, sfo6_noise (and band 5 alike)
     - out
     - 24
     - tracker settings of each band
   * - sfo6_valid, sfo5_valid
     - out
     - 1
     - one-cycle pulse for every SFO_MEAS write of that band
   * - sfo6_value, sfo5_value
     - out
     - 24
     - SFO_MEAS contents, already new in the cycle of the pulse
   * - proc_noise_offset, proc_noise_drift, predict_interval, jump_threshold, init_variance
     - out
     - 24
     - global tracker settings
   * - reinit
     - out
     - 1
     - one-cycle pulse for a TRACK_CMD write with bit 0 set
   * - tracker_busy, replay6_active, replay5_active, mbist_select
     - in
     - 1
     - STATUS bits 0 to 3, read as they are
   * - jump
     - in
     - 1
     - pulse counted in JUMP_COUNT
   * - est6_detect, est6_angle (and band 5 alike)
     - in
     - 1, 16
     - estimate pulse counted in EST_COUNT, angle captured in EST_ANGLE
   * - replay6, replay5
     - in
     - 1
     - restart beat taken at the band's output port (``out*_tvalid``, ``out*_tready`` and ``out*_restart`` high together), registered once and counted in REPLAY_COUNT
   * - nco6_freq, nco5_freq
     - in
     - 24
     - NCO frequency register of the band, read as NCO_FREQ
   * - state_offset, state_drift, cov00, cov01, cov11
     - in
     - 24
     - tracker state and covariance, read as they are

14.2 Register map
-----------------

The register map is given in the interface specification, section 3.

14.3 AXI behaviour
------------------

A write is accepted at the ``aclk`` edge at which the later of its AW and W
handshakes completes. AW and W can come in either order and at any distance.
``awready`` and ``wready`` are flop outputs, each low once its half has been
taken, and both stay low until the write response has been taken. A read is
accepted at its AR handshake, and ``arready`` stays low until the read
response has been taken.

``bvalid`` and ``rvalid`` are asserted after the second ``aclk`` rising edge
following the acceptance edge. With ``bready`` or ``rready`` held high, the
next transfer of the same kind can be accepted four ``aclk`` cycles after the
previous one. The response is OKAY for every mapped address and SLVERR for an
unmapped one. A read answered SLVERR returns 0. ``bvalid`` and ``rvalid``
are held until taken, with their response fields stable.

A write takes effect at the second ``clk`` rising edge after its acceptance
edge. The register outputs change after that edge, and the ``sfo*_valid`` or
``reinit`` pulse is high in the ``clk`` cycle after it. A read returns the
register file contents as they are after the second ``clk`` rising edge
following its acceptance edge. The level inputs (STATUS, NCO_FREQ, the state
and the covariance) are read as they are in the ``clk`` cycle after that
edge.

14.4 Ordering
-------------

Accesses take effect in the order of their acceptance edges. A read returns
every write accepted at the same or an earlier ``aclk`` edge, and no write
accepted at a later one. A write and a read accepted at the same edge on one
register therefore return the newly written value. The write and read
channels do not wait for each other, so a read can be accepted while a write
waits for its response.

14.5 Crossing between aclk and clk
----------------------------------

Each direction uses a four-phase handshake. The request level and the
captured address, data and strobes are ``aclk`` flops. They stay unchanged
from acceptance until mls_regs has withdrawn its acknowledge, so they are
stable for more than one ``aclk`` period when ``clk`` samples them. The
acknowledge level, error flag and read data are ``clk`` flops that are
stable until the request has been withdrawn. mls_regs picks up a request in
the first ``clk`` cycle in which it is high, whichever ``clk`` edge is
aligned with ``aclk``.

Every path from ``aclk`` flops to ``clk`` flops and from ``clk`` flops to
``aclk`` flops is a single-cycle path of 1 ns, because the nearest capturing
edge of the other clock is 1 ns after the launching edge. These paths need no
exception. No ``clk`` flop reaches an AXI output and no AXI input reaches a
``clk`` flop, so the 1.0 ns port budget is met against ``aclk`` flops alone.

14.6 Resets
-----------

No AXI port accepts a transfer while ``aresetn`` or the core reset is
asserted. ``awready``, ``wready`` and ``arready`` are masked with the
synchronized ``aresetn``. The slave also samples the synchronized core reset
on every ``aclk`` edge and holds the ready flops low while it is low. The
register file takes the core reset one ``clk`` cycle later than the slave
sees it, so no transfer is accepted after the register file has been reset.

The timing at the ports is given below. Edge t is the first ``clk`` rising
edge that samples ``rst_n`` low, and edge e the first ``aclk`` rising edge
that samples ``aresetn`` low. The synchronizers keep the length of a reset.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Event
     - Time
   * - readies low after core reset assertion
     - from the first ``aclk`` edge at or after ``clk`` edge t+2
   * - register file at reset values
     - after ``clk`` edge t+3
   * - first transfer after the core reset
     - accepted 4 or 5 ``clk`` cycles after the first ``clk`` edge that samples ``rst_n`` high
   * - readies low after ``aresetn`` assertion
     - from ``aclk`` edge e+1
   * - slave state cleared
     - at ``aclk`` edge e+2
   * - readies high after ``aresetn``
     - in the first ``aclk`` cycle in which the synchronized ``aresetn`` is high, if the core is out of reset

The minimum reset lengths are listed below. A reset is counted in the clock
edges that sample the port low.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Reset
     - Minimum
     - Reason
   * - rst_n
     - 4 ``clk`` cycles
     - The slave must see the core reset and withdraw a pending request before the register file leaves reset, which takes 3 ``clk`` cycles in the worst phase. It is rounded up to two ``aclk`` periods.
   * - aresetn
     - 2 ``aclk`` cycles
     - One ``aclk`` edge clears the slave. The register file completes and withdraws its acknowledge without help, and the readies stay low until it has.

A core reset alone does the following:

* An access accepted before edge t is answered as usual. An access accepted
  at edge t or later is answered SLVERR. The register file ends at its reset
  values either way, so such a write has no lasting effect. A write accepted
  at edge t is performed at edge t + 2 and cleared at t + 3.
* An access accepted at the ``aclk`` edge at which the readies fall (the
  first ``aclk`` edge at or after ``clk`` edge t + 2) is answered SLVERR after
  the first ``aclk`` edge following its acceptance instead of the second.
* A write with only its AW or only its W accepted before the core reset is
  answered SLVERR, with ``bvalid`` high from the ``aclk`` edge that accepts
  its other half after the reset, and has no effect.
* A read answered SLVERR returns 0.

An ``aresetn`` alone does the following:

* A write whose AW and W have both been accepted is always performed in full
  by the register file, even when ``aresetn`` follows at once. Its response is
  lost.
* A write with only one half accepted is discarded.
* A read in progress completes in the register file and its data are
  discarded.
* The register file never performs a half write, because a write changes
  every enabled byte at one ``clk`` edge from flops that the reset does not
  touch.

When both resets are asserted, each does its own part and no response is
given for a transfer in progress.

14.7 Wrappers
-------------

Three wrappers keep the kit cells and the synchronizer structure in one place.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Module
     - Ports
     - Behaviour
   * - mls_clock_gate
     - clk, enable, test_enable, gclk
     - ICGx1_ASAP7_75t_L. The enable latch is transparent while ``clk`` is low and holds ``enable | test_enable``. ``gclk`` is ``clk`` AND the latch.
   * - mls_sync
     - clk, d[WIDTH-1:0], q[WIDTH-1:0]
     - STAGES plain flops in series (default 2), no reset. The first stage is named ``stage1`` in every instance.
   * - mls_reset_sync
     - clk, rst_in_n, test_mode, rst_out_n
     - Two plain flops that sample ``rst_in_n`` as data, so assertion and release both take two ``clk`` edges. With ``test_mode`` high, ``rst_out_n`` is ``rst_in_n`` directly.

mls_clock_gate contains the kit cell itself. For simulation,
model/cells/ICGx1_ASAP7_75t_L.v gives the cell's function for Verilator and
Icarus. The sign-off bench builds its own model of a kit cell from the Liberty
file when the bench files do not define the cell, and uses the bench's module
of that name when they do, with no clash between the two.

15 Memory BIST and test access port
===================================


Each band slice contains one MBIST engine (``mls_mbist``) that tests the
band's four fakeram_256x64 macros in parallel at 1.0 GHz with March C-. The
engine issues one operation per clk cycle to all four macros, compares every
read word with the value a good memory returns, and compresses the read words
of each macro into a 64-bit multiple-input signature register (MISR). The
IEEE 1149.1 test access port (``mls_tap``) starts both engines and reads done,
pass per macro and the eight signatures. The reference model is the package
``mls_model_mbist`` in ``model/mls_model_mbist.sv``. It gives the operation
sequence, the expected read data, the MISR step, the good signature and the
effect of a stuck bit, and the testbench predicts every result from it.

15.1 MBIST engine
-----------------

15.1.1 Ports
~~~~~~~~~~~~

The engine ports are listed below. All run on ``clk``.

=============  =====  =====  ==========================================================
Port           Dir    Width  Meaning
=============  =====  =====  ==========================================================
clk            in     1      core clock
rst_n          in     1      plain synchronized core reset (not the MBIST hold)
scan_en        in     1      test enable of the clock gates
start          in     1      request, the TAP's start and select formed in tck, synchronized
select         in     1      synchronized MBIST select level
active         out    1      macro pins owned by MBIST (to ``mls_ring`` ``mbist_active``)
ce, we         out    4      macro chip enable and write enable, index m = 2*chain + bank
addr           out    8      word address, shared by the four macros
wdata          out    64     write data, shared by the four macros
rdata          in     256    macro m at [64m+63:64m], valid in the cycle after its read
done           out    1      run complete, held until the next launch or reset
pass           out    4      per macro, 1 = no read mismatch, 0 while done is low
signature      out    256    MISR of macro m at [64m+63:64m]
=============  =====  =====  ==========================================================

15.1.2 Session, launch and abort
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``active`` is ``select`` delayed by one register, so the macros belong to the
engine for the whole MBIST session and not only during a run. A run is
launched in the clk cycle in which ``start & select`` rises, which is the
first edge at which both are sampled high after either was low. ``start`` can
therefore be the synchronized TAP level or a one-cycle pulse, and ``start``
and ``select`` may arrive in different cycles. ``start`` alone never launches
a run.

At the top level ``start`` is the TAP's request level, which is set only
together with select (section 15.2.3). A request whose synchronized copy
arrives before select waits for it, and select arriving alone finds no
request, so the launch does not depend on which of the two bits reaches clk
first.

Launch clears ``done``, the fail flags and the read pipeline and resets the
sequencer. A new rising edge of ``start & select`` during a run restarts the
run from its first operation, and reads still in flight from the old run are
discarded. ``select`` falling during a run stops it at once (``ce`` is low
from the next cycle) and leaves ``done`` low. ``rst_n`` low stops a run,
clears ``done`` and the fail flags and loads the seed into every MISR.

15.1.3 March C- sequence
~~~~~~~~~~~~~~~~~~~~~~~~

The engine runs the six March C- elements below once per data background, for
four backgrounds, with no idle cycle between operations, elements or
backgrounds. Data 0 is the background word ``D(a)`` and data 1 its bitwise
complement. Up order is address 0 to 255 and down order 255 to 0. The two
elements marked either order in March C- are run in up order.

=======  =====  ==========  ====================
Element  Order  Operations  Cycles per element
=======  =====  ==========  ====================
M0       up     w0          256
M1       up     r0, w1      512
M2       up     r1, w0      512
M3       down   r0, w1      512
M4       down   r1, w0      512
M5       up     r0          256
=======  =====  ==========  ====================

In M1 to M4 the read and the write of one address take two consecutive
cycles, the read first. The backgrounds are run in the order of the next
table, where ``a[0]`` is bit 0 of the word address.

==========  =================  ================================================
Background  Name               ``D(a)``
==========  =================  ================================================
0           solid              0x0000_0000_0000_0000
1           checkerboard       0x5555_5555_5555_5555 for even a, 0xAAAA_AAAA_AAAA_AAAA for odd a
2           column stripe 1    0x5555_5555_5555_5555
3           column stripe 2    0x3333_3333_3333_3333
==========  =================  ================================================

One background takes 2,560 operations, of which 1,280 are reads, and a run
takes 10,240 operations and 5,120 reads per macro. Every macro receives the
same operation in the same cycle.

15.1.4 Pipeline and run length
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macro pins (``ce``, ``we``, ``addr``, ``wdata``) are driven from
registers. The macro performs the operation at the next clk edge. Read data is
captured in a register at the edge after that, because the macro model drives
X on ``rd_out`` in every other cycle, and the compare and MISR update use the
captured word one edge later. The capture registers are clocked only after a
read, through ``mls_clock_gate``.

If the launch edge is edge 0, operation k (0 to 10,239) is on the macro pins
after edge k + 1, and ``done`` is set by edge 10,243 together with the last
MISR update. A run is therefore 10,243 clk cycles from launch to ``done``
(10.243 us at 1 GHz). ``pass`` and ``signature`` are final when ``done`` rises
and do not change until the next launch or reset.

15.1.5 Comparator and MISR
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each macro has a sticky fail flag, set by any read whose 64-bit word differs
from the expected word, and ``pass[m]`` is ``done & ~fail[m]``. The MISR of
each macro is an internal-XOR (Galois) register over the primitive polynomial

.. math::

   P(x) = x^{64} + x^4 + x^3 + x + 1

Bit i of the register holds the coefficient of :math:`x^i`. Every read word d
of the macro, in issue order, updates the state s as

.. math::

   s \leftarrow (x \cdot s + d) \ \mathrm{mod}\ P(x)

which in bits is ``s_next = {s[62:0], 1'b0} ^ (s[63] ? 64'h1B : 64'h0) ^ d``.
Writes do not update the MISR. The seed is 0xFFFF_FFFF_FFFF_FFFF. It is
loaded during reset and again at each launch, one 16-bit slice per cycle in
the first 16 cycles of M0 of the solid background, so it is in place 240
cycles before the first read. The polynomial was checked to be primitive by
testing that x has order exactly 2^64 - 1 modulo P(x).

The probability that an error sequence leaves the signature unchanged
(aliasing) is set by the polynomial and not by the seed, as "A Simulation
Experiment on a Built-In Self Test Equipped with Pseudorandom Test Pattern
Generator and Multi-Input Shift Register (MISR)" shows for MISRs. The seed is
all ones only so that the register is not at zero during the solid
background.

15.1.6 Expected results
~~~~~~~~~~~~~~~~~~~~~~~

The results of a good macro and of two stuck bits are given below, as
computed by the reference model and reproduced by the RTL in simulation.

=============================  =====  =================  =====================
Macro contents                 pass   failing reads      signature
=============================  =====  =================  =====================
good                           1      0                  0x0C7F_AD2F_10F7_69E0
word 17, bit 5 stuck at 0      0      10                 0x7F29_8DE9_77C8_D203
word 200, bit 63 stuck at 1    0      12                 0x7AB7_1748_42C5_D622
=============================  =====  =================  =====================

A bit of word a stuck at value v fails every read of word a whose expected bit
differs from v. In each background word a is read five times, with expected
bits ``D``, ``~D``, ``D``, ``~D``, ``D``, so the bit fails 2 reads when its
background bit equals v and 3 reads otherwise. Every stuck bit therefore
clears ``pass`` of its own macro only, and the other macros keep the good
signature. The model function ``run_macro`` gives the signature for any
stuck bit.

15.2 Test access port
---------------------

15.2.1 Ports
~~~~~~~~~~~~

The TAP ports are listed below. ``mbist_select`` and ``mbist_request`` are tck
flop outputs and must be synchronized into clk (``mls_sync``) and ignored
while the clk copy of ``trst_n`` is low. ``mbist_start`` is not used outside
the TAP. ``mbist_done`` is the AND of the two
engines' ``done``, registered in clk (``done_all``) and cleared by the
synchronized ``rst_n`` as the engines are. It rises one clk cycle after both
engines' ``done`` and is synchronized into tck inside the TAP. The register
keeps a gate from driving the first synchronizer stage, because such a gate can
glitch while its inputs change.

===============  =====  =====  =====================================================
Port             Dir    Width  Meaning
===============  =====  =====  =====================================================
tck              in     1      test clock
trst_n           in     1      asynchronous TAP reset, active low
test_mode        in     1      blocks the ``trst_n`` clear during scan
scan_en          in     1      test enable of the data register clock gate
tap_tms          in     1      sampled on rising tck
tap_tdi          in     1      sampled on rising tck
tap_tdo          out    1      changes on falling tck, 0 outside Shift-DR and Shift-IR
mbist_select     out    1      MBIST select level (tck)
mbist_start      out    1      MBIST start level (tck), as read back by MBIST_CTRL
mbist_request    out    1      start and select together (tck), the engines' launch request
mbist_done       in     1      both engines done (clk flop, synchronized inside)
mbist_pass       in     8      band 6 macros 0 to 3 at [3:0], band 5 at [7:4]
mbist_signature  in     512    band 6 at [255:0], band 5 at [511:256], 64 bits per macro
===============  =====  =====  =====================================================

``tap_tdo`` has no tri-state at this level, so it is driven low in every state
other than Shift-DR and Shift-IR.

15.2.2 Instructions
~~~~~~~~~~~~~~~~~~~

The instruction register is 4 bits and captures 0b0001 in Capture-IR. The
instructions and their data registers are listed below. Unlisted codes select
BYPASS. The block has no boundary-scan register.

=============  ======  =========  ====================================================
Instruction    Code    DR length  DR contents, bit 0 first out of TDO
=============  ======  =========  ====================================================
IDCODE         0b0001  32         0x1B0C_A001 (bit 0 = 1)
MBIST_CTRL     0b1000  2          bit 0 start, bit 1 select
MBIST_STATUS   0b1001  9          bit 0 done, bits 8:1 pass[7:0]
MBIST_SIG      0b1010  512        signature[511:0], macro 0 of band 6 at bits 63:0
BYPASS         0b1111  1          captures 0
=============  ======  =========  ====================================================

Data shifted in on TDI reaches TDO after exactly the DR length. All data
registers share one 512-bit shift register whose TDI end is the top bit of the
selected length. The instruction and the MBIST control bits are updated on the
rising tck edge that leaves Update-IR or Update-DR.

Capture values are as follows. MBIST_CTRL captures the current select and
start bits. MBIST_STATUS and MBIST_SIG capture done, pass and signature
qualified by the reported done bit, which is the synchronized ``mbist_done``
while ``mbist_start`` is low. Pass and signature therefore read as 0 until a
run has completed, and a done level left over from an earlier run is hidden
while a new start is pending. Because pass and signature are static while the
reported done is 1, their paths from the engines to the TAP are timing
exceptions (false paths) and need no synchronizer.

A core reset is the one exception. It clears done, pass and the fail flags
and loads the seed into every MISR within five clk cycles, but the reported
done falls only at the second tck edge after that. A capture in that tck
cycle therefore reads done with every pass bit 0 and the seed as every
signature. If the capture edge falls within the five clk cycles, the captured
bits can be any mix of the old and the new values.

15.2.3 Start and done handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An Update-DR of MBIST_CTRL loads both bits from the shift register, so writing
0b11 sets select and start in one scan. Start is then held high until the TAP
has seen the synchronized done low and afterwards high, and is cleared in the
next tck cycle. The next Update-DR of MBIST_CTRL also overwrites it.

The core does not receive start itself. A request flop holds start and
select together. It is loaded with both bits at the same Update-DR and cleared
with start, and it is synchronized into clk beside select. Because the request
is never set while select is clear, an Update-DR moves request and select in
one direction only (both up, both down, or one of them alone), so the engines
see one rising edge of ``request & select`` per request whichever bit reaches
clk first, and perform exactly one run. Writing start without select, or
clearing select after a completed run, launches nothing and leaves that run's
result in place. Writing start again while it is still high does not start
another run. Writing 0 to select ends
the MBIST session, which releases the core from its hold and stops a run in
progress. A run that completes normally is read as follows:

#. IR = MBIST_CTRL, DR = 0b11.
#. IR = MBIST_STATUS, scan the 9-bit DR until bit 0 is 1 (about 10.3 us).
#. IR = MBIST_SIG, scan the 512-bit DR.
#. IR = MBIST_CTRL, DR = 0b00.

15.2.4 Reset and clear
~~~~~~~~~~~~~~~~~~~~~~

The controller state, the instruction register, the select, start and
handshake flops and the TDO flop are cleared asynchronously by ``trst_n`` low
through ``clear_n = trst_n | test_mode``. Their reset values are
Test-Logic-Reset, IDCODE, 0, 0, 0 and 0. The clear needs no tck edge, so with
tck parked and ``trst_n`` low from power-up every MBIST control is already 0
when ``trst_n`` rises, and no run can start before the first Update-DR. In
test_mode the clear is blocked and the scan chain controls the flops. Each of
these flops is a plain asynchronous-clear flop, so a scan multiplexer can be
placed at its D input. The Test-Logic-Reset state also clears select, start
and the handshake flop and loads IDCODE.

``trst_n`` low during a run clears select and start at once. The core ignores
both while its copy of ``trst_n`` is low, so the engines see select fall,
stop the run and leave done low. No run starts when ``trst_n`` rises again.

15.3 Implementation figures
---------------------------

The next table gives the results of the unit synthesis (yosys flattened, ABC
to ASAP7 LVT, SS corner, 5% derate, 30 ps uncertainty, ideal clocks).

==========  =====  ======  ==========
Unit        Cells  Period  Worst setup slack
==========  =====  ======  ==========
mls_mbist   1,762  1 ns    +628 ps
mls_tap     1,682  20 ns   +1,891 ps
==========  =====  ======  ==========

The TAP figure was taken with 8 ns input and output budgets on the TAP ports.
The TAP needs the kit's asynchronous flop DFFASRHQNx1 for its cleared flops,
so that cell must be allowed in synthesis. The 512-bit data register is most
of the TAP's area.

16 Scan chains
==============


Every register of the block is a scan register, the reset synchronizers and
the TAP included. The scan stage of the flow swaps each DFFHQN register of the
synthesized netlist for the SDFH cell of the same drive, with SE on
``scan_en``, before the floorplan is made. After placement, the stitching
stage (``flow/scan_stitch.tcl``) connects the registers into 24 chains in
order of placement, adds the lockup latches and scan muxes, legalizes the new
cells and writes the chain definitions.

16.1 Test ports
---------------

The test ports are listed in the following table. All are placed on the west
edge.

============= ===== ====== ======================================================
Port          Dir   Width  Function
============= ===== ====== ======================================================
scan_in       in    24     serial input of chain c on bit c
scan_out      out   24     serial output of chain c on bit c (tied low in the RTL)
scan_en       in    1      selects the serial input of every scan register and
                           scan mux, and enables every clock gate
test_mode     in    1      blocks the TAP clear, bypasses the reset synchronizers
                           and holds the macros' chip enables off
============= ===== ====== ======================================================

In shift mode ``test_mode`` and ``scan_en`` are 1, and the tester drives
``clk``, ``aclk`` and ``tck`` at 10 ns, in phase. One shift cycle is one rising
edge of the three clocks. The tester changes ``scan_in`` after the rising edge
and strobes ``scan_out`` before the next one.

16.2 Chain order
----------------

The registers are divided into 24 chains whose lengths differ by at most one
register, so the requirement of 5% of the mean is met with a wide margin. The
stage stops with an error if it is not.

The registers of ``clk`` are sorted by height and cut into 24 horizontal
stripes of equal count. Each chain starts at the west edge, runs east along the
half of its stripe nearer its ``scan_in`` pin and returns west along the other
half, so both ends lie near the scan pins. Within each half the registers are
taken in order of x. A windowed 2-opt pass over 16 neighbouring cells then
reverses any stretch of the chain that shortens the path. Stripes are assigned
to chains in the order of the mean height of the chain's two pins.

The registers of ``aclk`` and ``tck`` form small groups, and each group heads
one chain. The chain chosen is the one whose stripe is nearest the median
height of the group. A head is ordered by nearest neighbour and improved by the
same 2-opt pass, and a lockup latch separates it from the ``clk`` part of the
chain. The block therefore has exactly two clock changes, one in each of these
chains.

Every register is assigned to the clock port that its clock pin traces back
to through clock gates, buffers and inverters. An odd number of inverters makes
it a falling-edge register.

16.3 Lockup latches
-------------------

Where a chain passes from one clock to another, a DLLx1 latch
(``scan_lockup_<chain>``) is placed between the last register of the first
clock and the first register of the next. Its clock pin is on the clock net of
the launching register, and it is transparent while that clock is low. A bit
launched at a rising edge passes the latch at the falling edge and is captured
at the next rising edge. The latch gives the crossing half a period of hold
margin against the skew between the two clock trees and adds no shift cycle.

16.4 TDO register
-----------------

The TDO register ``u_tap.tap_tdo`` is the only falling-edge register. Its
clock pin is driven by an inverter of ``tck``. It is placed first in the
``tck`` chain and fed directly from ``scan_in``. It captures ``scan_in`` at the
falling edge, and the rising-edge register after it takes the bit half a period
later. The TDO register therefore adds no shift cycle. The path to the next
register is a half-period path within ``tck`` with half a period of hold
margin, so no latch is placed there.

A falling-edge register must never follow a rising-edge register directly in a
chain. The falling-edge register would copy each bit half a period after the
rising-edge register took it, so the value captured by the rising-edge
register would be lost. The stage stops with an error if its order would do
this.

16.5 Scan muxes of the TAP
--------------------------

The 24 TAP registers with an asynchronous clear or preset (DFFASRHQNx1) have
no scan twin. These are the controller state, the instruction register, the
MBIST select, start and start_seen registers, and the TDO register. Each gets an
AO22x1 (``scan_mux_<n>``) ahead of its D pin, connected as given in the
following table.

======== ==================================================
AO22 pin Connection
======== ==================================================
A1       functional D
A2       ``scan_en_n``
B1       serial input from the chain
B2       ``scan_en``
Y        D of the register
======== ==================================================

``scan_en_n`` is driven by one INVx2 (``scan_en_inv``) placed at the centroid
of these registers. The clear is blocked while ``test_mode`` is 1
(``clear_n = trst_n | test_mode``), so these registers shift like the others.

16.6 Inversion
--------------

SDFH and DFFASRHQN cells have only a QN output, so every register inverts the
bit that it passes on. Latches and scan muxes do not invert. The value held by
the register at position p is the source bit inverted once for each register
from position 0 up to and including p. The bit at ``scan_out[c]`` is the bit
applied at ``scan_in[c]`` one latency earlier, inverted when the chain holds an
odd number of registers.

16.7 Synchronizers
------------------

No chain ends on the first stage of a synchronizer (``stage1`` of mls_sync and
mls_reset_sync), nor on a register whose output already drives a port. When
the placement order would end a chain on such a register, the last register
that is neither is moved to the end.

16.8 Chain definitions
----------------------

The stage writes ``scan_chains.txt`` next to the stitched database
(``4_stitch.odb``) and netlist (``4_stitch.v``). Lines that start with ``#``
are comments. Every other line describes one cell of a chain, in order of chain
and position, with the seven fields given in the following table, separated by
spaces.

========= =====================================================================
Field     Content
========= =====================================================================
chain     chain number c, served by ``scan_in[c]`` and ``scan_out[c]``
position  0 for the cell next to ``scan_in``, consecutive along the chain
kind      ``scan`` (SDFH), ``muxed`` (DFFASRHQN behind a scan mux) or
          ``lockup`` (DLLx1)
clock     clock port that the cell's clock pin traces back to
edge      ``rise`` or ``fall`` for a register, and ``low`` or ``high`` for a
          latch, the phase of the clock port in which it is transparent
invert    1 for a register, 0 for a latch
instance  instance name in the netlist, without Verilog escapes
========= =====================================================================

The shift latency of a chain follows from its cells. A bit applied after a
rising edge is taken by a rising-edge register at the next rising edge and by a
falling-edge register at the next falling edge. A latch passes it at once in
its transparent phase and otherwise when that phase begins. The latency is the
number of rising edges until the bit appears at ``scan_out``. For a chain of
rising-edge registers and lockup latches this is its register count, and the
TDO register's chain has one cycle less.

16.9 Stitched result
--------------------

The chains of the current placement are summarized in the following table.
Chain numbers depend on the pin and register placement.

========================= ================ ========= ======== ========= ========
Chains                    Clocks           Registers Latches  Latency   Inverts
========================= ================ ========= ======== ========= ========
20                        tck (542), clk   1060      1        1059      no
11                        aclk (88), clk   1060      1        1060      no
0                         clk              1059      0        1059      yes
the other 21              clk              1060      0        1060      no
========================= ================ ========= ======== ========= ========

The design has 25,439 scan registers, a mean chain length of 1060.0 and a
largest deviation from the mean of 0.09%. The stage adds 27 cells (two DLLx1,
24 AO22x1 and one INVx2) and removes the serial-input tie. The estimated chain
wire length, as the sum of the Manhattan distances between consecutive cells
and pins, is 40.1 mm. Legalization moved no cell more than 0.8 um.

16.10 Shift simulation
----------------------

``scripts/scan_shift.sh NETLIST CHAINS WORKDIR`` simulates the stitched
netlist in Icarus Verilog with run-time copies of the PDK's cell models under
the LVT and SLVT names, the project's models of ICGx1 and fakeram_256x64, and
``scripts/scan_shift_tb.sv``. All registers start unknown. Every chain is
shifted with its own pattern, which changes value with a probability of 1/8
per cycle, for the longest latency plus 64 cycles. The testbench computes each
chain's latency and inversion from the chain definitions and checks the
following:

* every ``scan_out[c]`` stays unknown until exactly the predicted latency, and
  then equals the applied pattern, inverted as predicted, in every cycle;
* in the last 64 cycles every register holds the bit predicted for its
  position.

The second check is needed because a swap of two registers of equal inversion
does not change what ``scan_out`` shows. The run passed on the stitched netlist
of the current placement in about 3 minutes, with 1,124 shift cycles.

``tests/cases/scan_shift_damage.txt`` holds deliberately damaged inputs, which
the script applies to copies of the netlist and the definitions when the file
is given as a fourth argument. One damage ties the serial input of chain 5
position 600 low in the netlist, and the other swaps chain 17 positions 200
and 900 in the definitions. The run must fail on both chains. On the current
netlist it did: ``scan_out[5]`` was known from cycle 459, 601 cycles before its
latency, and chain 17 showed no error at ``scan_out`` but 48 register reads
that differed from the definitions.

Capture cycles, shift timing and the netlist after clock tree synthesis are
not covered by this simulation. The simulation has zero delay, so it relies on
the clock reaching each register before the data launched by the same edge.

17 Floorplan
============

17.1 Outline
------------

The outline is a 5:1 rectangle sized at a starting utilization of 54%, counting standard cells
with their scan flops and the eight macros over the core area. Flops are swapped to scan cells on
the synthesized netlist before the outline is sized, so the scan cells are in the count. The core
lies 1.08 um inside the die, and its height is a whole number of row pairs so that both rails of
the grid end alike. The die height H follows from (5 H - 2 m)(H - 2 m) = A, with m the margin and
A the core area.

The table gives the derivation from the first synthesis at W = 32 (run r02).

==============================================  ==================
Quantity                                        Value
==============================================  ==================
standard cells, with scan flops                 18,638 um2
macros, 8 x 16.72 x 42.00 um                    5,618 um2
core area at 54%                                44,919 um2
core                                            478.44 x 93.96 um
die                                             480.60 x 96.12 um
==============================================  ==================

The outline is larger than the 350 by 70 um of the first estimate because the design is larger
than planned (section 19). It was fixed at RTL freeze (section 21): the floorplan now takes the
die of 480.600 by 96.120 um and the core of 478.440 by 93.960 um as given, and stops if a netlist
fills more than 56% of that core.

17.2 Arrangement
----------------

From west to east the block holds the control column (AXI slave, register file, TAP, reset
synchronizers), the 5 GHz band slice, the tracker at the centre and the 6 GHz band slice. Each band
slice is ordered north to south as its data flows: the input registers, DDCs and detectors lie
under the north edge, the four macros lie in a row across the middle of the height, and the
derotators and output registers lie above the south edge.

The two macros of a chain face each other, bank 0 mirrored (MY, pins east) and bank 1 unmirrored
(R0, pins west), so that their pin edges meet across a 20.52 um channel that holds the bank mux,
read capture and MBIST comparators. The two chains of a band abut back to back. The macros block
M1 to M4 only, so signals cross them on M5 to M7. Rows shorter than 14 um beside a macro are
removed, because they could not hold a tap cell.

The macros' signal pins are 24 nm squares on M4 at the pin edge, 0.288 um apart. At the
row-aligned height of 27.000 um every pin centre lay halfway between two M4 tracks, and detailed
routing of run r08a stopped with no path into some of them (DRT-0255). The floorplan therefore
places each macro with ``place_macro``, which raises the row of macros by 24 nm to 27.024 um so
that every pin centre lies on an M4 track, and the floorplan check fails on any macro pin off its
track.

17.3 Pins
---------

The sample inputs lie on the north edge, ``in6_*`` over the east half and ``in5_*`` over the west
half, with ``clk`` and ``rst_n`` at the middle. Outputs, estimates and restart flags lie on the
south edge, each band's over its own slice. AXI, TAP, scan, ``test_mode``, ``aclk``, ``aresetn``,
``tck`` and ``trst_n`` lie on the west edge. The table gives the pin count of each edge.

==========  =====  ==========================================================
Edge        Pins   Ports
==========  =====  ==========================================================
north       102    ``in6_*``, ``in5_*``, ``clk``, ``rst_n``
south       234    ``out6_*``, ``out5_*``, ``est6_*``, ``est5_*``
west        163    ``s_axi_*``, ``tap_*``, ``scan_*``, ``test_mode``, ``aclk``,
                   ``aresetn``, ``tck``, ``trst_n``
==========  =====  ==========================================================

Every port register is placed at its pin. A port register drives an output port, or takes an
input port at D, through buffers and inverters only, the hold buffers and the scan mux ahead of D
included. The estimates come from the tracker at the centre and the beats from the derotators, so
the long wire lies ahead of the output register, in the cycle before it, and the port buffer drives
a few microns. Placement fixes each port register over its pin for global placement and releases
it for legalization. A register that drives several ports is placed at the centre of their pins.
Synthesis merges registers of equal function, so one register may serve ports on both slices, as
for each bit of ``est5_sfo`` and ``est6_sfo``. An input whose first register lies behind a gate
(``in*_tdata`` behind the skid buffer's hold mux) has no port register and is not held by the rule.

The floorplan check measures each port register from its data pin to the nearest point of the box
around its ports' pins, which is the pin itself for a register of one port, and fails above
5.0 um (Manhattan). The table gives the derivation for a register on the south edge.

==================================================  =======
Allowance                                           um
==================================================  =======
pin centre to the core edge, 1.08 less 0.096        0.98
data pin across the register's width (SDFHx1)       1.35
legalization along the edge, register and BUFx4     1.73
legalization across the edge, one row               0.27
sum                                                 4.33
limit                                               5.0
==================================================  =======

17.4 Routing layers and grid
----------------------------

Signals route on M2 to M7. The power grid has M1 and M2 rails, M5 and M6 straps and an M8 and M9
mesh, fed from a 50 um bump array with VDD and VSS in a checkerboard, the first row and column
10 um inside the die.

In sign-off's resistance model M7, M8 and M9 have about the sheet resistance of M5 (0.40 ohm a
square), so the upper mesh must cover most of its two layers. M8 and M9 carry straps of 1.8 um,
just under the 2 um width limit of the kit's rules, with VDD and VSS alternating every 3.125 um
(58% of each layer). M7 straps of 0.544 um lie under every second M9 strap of each net, so that M8
reaches M7 every 6.25 um and M7 reaches each M6 strap every 12.5 um. The first mesh, 1.6 um pairs
every 25 um, read 3.30% of drop on VDD and 3.47% on VSS in run r09.

Each bump is a 16 um pad. The sign-off power sources are five points, 4 um apart, on each of the
two M9 straps of the bump's own net that lie wholly under its pad; scripts/bump_sources.py writes
them from the bump array and the mesh, and the floorplan check fails if any point lies off an M9
strap of its net.

17.5 Clock trees
----------------

Each of clk, aclk and tck has a tree of its own, rooted at its pin. The clk pin lies at the middle
of the north edge, so its trunk reaches both band slices over the same length. The trees use SLVT
buffers from BUFx4 to BUFx12, and their wires are estimated with the resistance of M5, on which
the trunks run, rather than the platform's default. The 153 clock gates are sinks of the clk tree,
each with its own subtree. A leaf cluster holds at most 16 registers within 30 um: in run r09 one
BUFx12 drove 22 registers of a gated leaf net over 48 by 17 um, whose clock pins read 86 ps of slew
at TT against the 60 ps limit.

The tree builder keeps the cluster size but not the diameter where the sinks are sparse. The TAP's
data register, whose 513 bits sit beside the logic that they capture along the whole die, had a
leaf of 16 registers in three groups between x = 101 and 339 um in run r12, and legalisation left
three leaf drivers of the ring buffer's gated clock about 45 um from their registers. Of the 74
clock pins over 60 ps at TT in r12's sign-off extraction, all lay on nets of these two kinds. Once
the tree is built, every buffer-driven clock net with register loads is therefore cut at its widest
gaps into groups no wider than 30 um. A net with one group gets its driver moved to the group when
it stands more than 10 um away. A net with several keeps its driver for the first group, and every
other group gets a copy of the driver at its centre, fed from the driver's own input, so the split
adds no stage. In run r16 each group had a buffer under the driver instead, and its registers
arrived one stage after the rest of their tree.

The tree builder balances each gate's subtree on its own delay estimate. On the tree of run r16,
timed on placement estimates at SS, the means of the 152 gated branches of clk spread from 336 to
433 ps, and aclk arrived at 196 ps against a mean of 381 ps for clk, although the crossing between
them is timed as synchronous (section 14.5). These mismatches made up most of the hold deficit at
the tree (run r18). Once the tree is built, every sink is therefore brought to one target, the late arrival at
SS that 98% of the clk sinks meet. Each buffer and clock gate of the three trees gets a chain of
BUFx4 delay buffers in front of its input, as long as the earliest sink below it allows. The trees
are visited from their roots, so a delay stands as high in the tree as it can. aclk and tck take
the target of clk, because aclk is synchronous to clk and shift mode clocks all three in phase. The
first pass assumes the stage delay of the kit's table, and a second pass measures it on the chains
of the first and adds where a sink is still short by half a stage or more.

Matched insertion does not help a shift path between neighbours under different clock gates. The
clk tree forks at its pin into the gates' tree and the register tree, so the two clock paths of
such a pair share nothing below the pin, and the 5% derates apply to both in full. That is about
25 ps of hold at FF, against the 30 ps of a QN to SI wire (run r18). The scan chains are therefore
ordered so that neighbours share a clock gate where that costs little wire. The windowed 2-opt of
the chain order (section 16.2) counts each change of gate between neighbours as 5 um of wire,
which on r15's placement halves the changes, from 4,592 to 2,035, for 9% more chain wire
(run r18a).

The SRAM clock pins are taken off the net before the tree is built, because the tree builder would
otherwise balance them apart from the registers. Each pin (25 fF) is then driven by a BUFx8 of its
own, placed beside the pin just outside the macro. The SRAM view holds its inputs 50 ps after the
clock, against about 5 ps for a register, so the SRAM clock pins are given a lead on the register
target. The SRAM inputs had 208 ps or more of setup slack on r16's tree, which the lead leaves
ample. The buffer hangs on the register tree above the nearest leaf, one level up or higher while
that net arrives too late for the lead, and the delay chains then bring it to its target. Until run
r16 the buffer was a BUFx4 halfway between the macro's origin and the leaf driver, up to 40 um from
the pin at the macro's top corner, and r12's extraction gave the SRAM clock pins 76 to 121 ps of
slew at TT.

The following table gives the settings of the insertion balance and the chain order.

==============================  ==================  ==============================================
Setting                         Value               Note
==============================  ==================  ==============================================
target                          98% of clk sinks    late arrival at SS, placement estimate
delay buffer                    BUFx4 (SLVT)        about 25 ps a stage at SS
SRAM lead                       65 ps at SS         about 40 ps at FF, where hold is repaired
SRAM buffer and wire            30 ps               assumed when the hang point is chosen
change of gate in a chain       5 um of wire        cost in the chain order's 2-opt
==============================  ==================  ==============================================

The constraints are read again on the built tree and once more after the balance, so that the
port budgets count from the mean register arrival, and timing is then repaired with the clocks
propagated.

17.6 Timing repair
------------------

Setup is repaired at the SS corner and hold at the FF corner, in one session with both corners
loaded, after the tree and again on the global routes. The hold repair after the tree runs until
every endpoint meets its margin, since the tool's default limit of 10,000 passes, one for each
repaired endpoint, ended it after a single sweep in run r12. On the global routes, every buffer
that repair inserts on global-route parasitics waits for an incremental route of its own (0.7 s
in r12). Hold repair there therefore estimates the nets that it changes from placement, the
changed nets are routed in one incremental route, and a second repair on global-route parasitics
takes what is left. In run r13 this cut timing repair at global route from 5,828 s to 304 s. The flow's constraints are those of the
functional mode with scan enable released, so that hold repair also sees the shift paths from each
scan cell to the next. The margins are 10 ps for setup and 12 ps for hold, on top of the 30 ps and
10 ps of clock uncertainty and the 5% derates. repair_design keeps 30% of margin to the slew limit
and 10% to the capacitance limit: on run r12's placement the flow's estimate gave the three
port-buffer inputs that sign-off found over 320 ps 243 to 277 ps, 1.30 to 1.41 times less than
sign-off's extraction of their routed wires (about 100 to 205 um long). Every switching port gets a BUFx4 beside its pin once the chains are
stitched, so no port net is left to an internal driver.

The flow's constraints are stricter than the functional mode's in two places. Shift mode times
clk, aclk and tck in phase, so the paths from the MBIST signature slices (clk) into the TAP's data
register (tck) have a hold check there, which the functional mode's false path removes. OpenSTA
also passes no clock through a clock gate whose test enable is held at 1, so shift mode's own
constraints, read in OpenROAD, would leave those registers untimed. The flow therefore keeps the
hold checks of both crossings; run r09, without them, missed hold there by up to 37.8 ps at FF.
Every input's minimum delay is also 20 ps below zero in the flow, since r09's port inputs missed
hold by 5.3 ps at FF where the flow had read them as met. The sign-off modes keep their minimum
delay of 0.

The routed database first passes a names stage (``flow/names.tcl``), which renames every net that
shares its name with an instance (the clock balance's delay buffers and the port ties). A SPEF
reader takes a node of such a net for a pin of the instance, and Verilog readers refuse the
netlist.

The ECO stage (``flow/eco.tcl``) then makes targeted edits on the routed database, timed with
shift mode's constraints, scan enable released, and an extraction made with sign-off's rules and
via resistances (``flow/route_spef.tcl``), which on run r22's database gave sign-off's SPEF but
for its date line. A driver of a
data net whose load slew exceeds 310 ps at SS is first swapped for its SLVT twin. The kit's LVT and
SLVT views of a cell differ only in their implant layers, so the swap moves no pin and no wire,
and the timer's slew with sign-off's extraction is exact. The swap is kept if every path through
the cell keeps 3 ps of hold, and the net is done if its loads are then within sign-off's 320 ps.
In run r22 two swaps closed the four port-buffer inputs of the merged drift register, and the
stage then wrote the database without placing or routing anything.

The other edits need new cells and a route. A clock leaf whose register slew exceeds 57 ps at SS
is split into groups under buffers of their own, or its driver moves to a compact group, with the
grouping that the clock-tree stage uses. A buffer goes midway on each data net that the swap did
not close, and a delay cell on each hold endpoint whose sign-off slack plus the edits' estimated
change stays under 3 ps. Fill is removed only near the new cells, and every other cell stays
locked. The detailed router still sweeps the whole die in its first two passes, with the route
stage's memory (45.9 GB in run r14), so such a round costs about half a route. In r14 the router
twice stopped in its third pass on a pin without an access point (DRT-1231). The round then
destroys that net's wire and routes again from pin access. This part has not yet finished a
detailed route on any database.

17.7 Routing and layout views
-----------------------------

Global routing reserves 50% of M2, 40% of M3, 30% of M4 and 20% of M5 to M7 for the detailed
router and the pin access of the dense ASAP7 cells. The rows are filled with decap cells and
fillers before detailed routing, because the decaps carry M1 shapes of their own, and detailed
routing must end with no violation. Pin access is computed once, by the detailed router, which
runs with 12 threads and with jemalloc as its allocator. The router works on one batch of regions
at a time and frees their data at the batch's end. Under glibc's allocator that memory stayed
with the process, and the router reached 47.75 GB in run r11, above the machine's 47.2 GB. With
jemalloc the memory is handed back, and the peak is that of the largest batch: 43.8 GB in
run r12. The thread count hardly changes it, and the design's size (151,357 cells in the final
database of run r11, fill left out, against the 48,000 planned) sets it. The database, DEF and netlist are written
before any extraction. The GDS is streamed from the DEF with the kit's cell layouts, and
the SRAM remains an abstract without a layout.

18 Power
========

The IR-drop limit of 3% applies at 1.25 times the power of the peak workload, in which both links
detect while all four chains replay. Because the static drop is linear in the current, this is a
limit of 3% / 1.25 = 2.4% at the workload's own power. At the typical corner of 0.70 V that is
16.8 mV per rail.

Each macro is taken at 3 mW active. The macro's Liberty view gives about 2.8 mW when it is clocked
every cycle, so only the difference to 3 mW is added over the peak window, to avoid counting the
SRAM power twice. The Liberty view is typical only, so every SRAM power figure is an estimate.

The testbench's workload run prints the peak window as ``peak_start_ns`` and ``peak_end_ns``. SLVT
cells are limited to 35% of the cells.

19 Size
=======

The detector window W is the sizing parameter of the block, accepted from 32 to 64. Sixteen steps
of W move the four detectors by about 4,100 cells. The first synthesis at W = 48 gave 123,258
cells, and W = 32 gives 119,281, so W is set to 32, the setting nearest the 48,000 cells of the
requirements. The remaining difference is not padded or cut, so the planned size is corrected to
about 120,000 cells after synthesis. The locked ceiling of the sign-off configuration is 96,000
cells, of which the synthesized netlist may hold 1.5 times.

The table gives the cells by module of the RTL at W = 32, from the synthesis stage's report of
run r26, which synthesizes each module once with the hierarchy kept. Scan flops are not yet
swapped in. The flattened netlist that the flow carries on holds 118,167 cells, because
flattening shares logic across the module boundaries.

==========================  =========  =======  ==========
Module                      Instances    Cells  Area (um2)
==========================  =========  =======  ==========
mls_derotator                       4   29,636     4,160.0
mls_detector                        4   29,004     4,320.0
mls_halfband                       14   18,308     2,738.2
mls_ddc                             4    9,771     1,311.0
mls_cordic_vec                      2    6,190       722.1
mls_ring                            2    4,592       767.2
mls_tracker                         1    4,570       622.2
mls_mbist                           2    3,532       551.4
mls_regs                            1    3,341       432.2
mls_tracker_mac                     1    3,253       425.6
mls_tap                             1    2,160       280.6
mls_band                            2    1,763       238.8
mls_tracker_divider                 1    1,546       212.7
mls_band_out                        2    1,138       162.3
mls_axi_slave                       1      396        52.4
balloch_mls                         1      313        40.2
mls_clock_gate                    153      153        40.1
mls_sram                            8       24     5,504.8
mls_reset_sync                      3       15         2.4
mls_sync                            2       12         2.0
total                                  119,717    22,586.3
==========================  =========  =======  ==========

Layout adds the clock tree, the hold and slew repair, the scan muxes of the TAP and the tap
cells. The final database of run r15 holds 151,897 cells, fill left out.

20 Verification
===============

20.1 Reference model
--------------------

The reference model is a set of SystemVerilog packages, one for each unit, composed into a model
of the whole block. Each unit's package is bit-accurate to its RTL: the DDC and detector, the
vectoring CORDIC and detection trigger, the tracker (values and cycles at its ports), the derotator
and NCO, the ring's order of beats, and the March sequence and MISR signatures of MBIST. The model
of the macro is the project's own and is named as the macro's model in the sign-off configuration.

20.2 Testbench runs
-------------------

The self-checking testbench drives only the block's ports and compares them with the model. Each
run ends with BENCH PASS when every check passed. The table lists the runs.

=================  ===================================================================================
Run                Checks
=================  ===================================================================================
workload           sustained traffic on both links with tvalid and ready high (figures ``in6_msps``,
                   ``in5_msps``), then the peak window with both links detecting while all four chains
                   replay (``peak_start_ns``, ``peak_end_ns``)
replay             catch-up (``replay_catchup_cycles``), replays after a core reset and after MBIST,
                   output backpressure at a replay start and in live operation, a jump during a replay,
                   a replay that starts with fetched samples pending
replay_offsets     a jump at every cycle offset of the 320 and 160 Msps input patterns
tracker            ``update_latency_cycles``, estimates in one cycle and 1 to 12 cycles apart with an
                   AXI sampling-offset write, the primary channel 150 MHz off centre at 20 ppm,
                   carrier offsets beyond a quarter turn per lag, measurements that saturate,
                   prediction ticks with and without measurements, no tick within 300 cycles at
                   intervals of 2^k + 1 (k = 9 to 23), packets at levels down to 3 LSB, a packet
                   on one chain of one link, full-scale random input, ``EST_ANGLE`` read back after
                   each estimate and the estimate outputs held between loads
derotation         every output sample against the model's derotation, corner samples at 45-degree
                   NCO steps
resets             each reset alone in mid-traffic and at its minimum length, together from a random
                   start, in each cycle of an AXI transfer, an access in the first cycle after each
                   reset, no transfer accepted in reset
axi                every register's reset value, write and read, each byte lane alone on every RW
                   register, requests meeting on one register
tap                BYPASS, IDCODE, instruction capture, a data scan through Pause-DR
mbist              a pass with signatures equal to the model's, MBIST started during a backpressured
                   replay, ``trst_n`` pulsed within a March element, ``trst_n`` raised with ``tck``
                   parked, start without select after a run, a core reset in the tck cycle before a
                   capture of MBIST_SIG, which reads the seed in every macro
mbist_fault        a stuck bit in one macro, reported as that macro's fail with the model's signature
                   (two runs, bit 17 of 5 GHz macro 2 stuck at 1 and bit 5 of 6 GHz macro 1 stuck
                   at 0)
=================  ===================================================================================

The figures of the runs are given in the README with the run that made them.

20.3 Unit benches
-----------------

Six unit benches reach what the top-level runs leave out. Each instantiates one unit with the
block's parameters, compares it with its package of the reference model or with this
specification, and ends with BENCH PASS when every check passed. They are extra benches of the
sign-off configuration, so they count for coverage and mutants but not at a release. The table
lists them.

=====================  ===========================  ================================================================
Bench                  Unit                         Checks
=====================  ===========================  ================================================================
mls_tracker_tb         mls_tracker                  every output port in every cycle against ``mls_model_tracker``:
                                                    prediction ticks slower and faster than an operation, the
                                                    interval leaving zero, ``track_enable`` low with requests
                                                    pending, ``reinit`` pulses, one cycle of reset, zero variance
                                                    and noise (zero gains), extreme ratios and random settings
mls_cordic_vec_tb      mls_cordic_vec, W = 32       trigger and angle against ``trigger_step`` and ``vector``,
                                                    ``est_valid`` 48 cycles after the vectored sample, sums in all
                                                    four quadrants, at full scale, small, zero and on the axes,
                                                    ``enable`` falling during a count, reset during a count
mls_ddc_tb             mls_ddc, DECIM 16 and 8      every output against ``ddc_step`` at the latency of section 4.4
                                                    and held between pulses, random frequency words, a reset that
                                                    drops a result, and full-scale inputs signed as the cascade's
                                                    weights at a phase of 1/8 turn, which saturate the last stage
                                                    at both limits
mls_tap_tb             mls_tap                      IDCODE and BYPASS through Pause-DR and Pause-IR, Update-DR and
                                                    Update-IR from Exit2, Capture-DR straight to Exit1-DR, the
                                                    start and done handshake, MBIST_STATUS and MBIST_SIG,
                                                    Test-Logic-Reset from Pause-DR
mls_axi_slave_tb       mls_axi_slave                a write with only AW or only W accepted before a core reset of 4
                                                    to 7 cycles answered SLVERR without reaching the register file,
                                                    no transfer taken in reset, plain and unmapped accesses
mls_reset_sync_tb      mls_reset_sync               assertion and release after two edges, ``rst_out_n`` equal to
                                                    ``rst_in_n`` while ``test_mode`` is high
=====================  ===========================  ================================================================

Together with the top-level runs they reach every line and branch of the RTL. One branch is
excluded in the sign-off configuration. ``mls_tracker_divider`` never negates the drift gain,
because P01 cannot become negative under the updates of section 7.2.

20.4 Mutant survivors
---------------------

With the default draw the benches catch 29 of the 30 mutants over all modules and 19 of the 20 in
control logic. By the reasoning in the following table, neither of the two survivors can change a
port of the block. The prover does not settle them within its time limit.

=================================  ==============================================================
Mutant                             Why no port shows it
=================================  ==============================================================
bit 25 of the 15-tap half-band     Each lane adds each of its ten terms once per output, and a
accumulator stuck at 1 in the      term is at most its power of two times a full-scale operand.
saturation test of ``out_q``       With 16-bit inputs this bounds the sum by 2^22 for the centre
                                   tap and 152 * 2^16 for the pair sums, even when the lines move
                                   during a read. The accumulator therefore stays below 2^24, and
                                   its top three bits are never 011.
``step == LAST_STEP`` inverted     ``corr_q`` is then loaded in every step but 31, and in step 30
for the detector's ``corr_q``      it takes the final value, because the running sums settle
                                   before the normalization reads them in step 18. The vectoring
                                   CORDIC reads it only with ``det_valid``.
=================================  ==============================================================

21 RTL freeze
=============

RTL freeze is declared at commit 3a36348 ("Register the MBIST done AND before it crosses into
tck"), the last commit that changed the RTL. It followed the first pass of the flow through clock
trees and global routing, whose crossing check found the combinational AND of the two MBIST done
flags ahead of the TAP's synchronizer. From here on an RTL change needs a reason from a report, a
review or a failing test, and its commit names that reason. The outline is fixed at the same point
(section 17.1).

The layout runs r06 to r08 were made from the RTL before that fix, so the database must be built
again from the frozen RTL before any sign-off figure of the layout can stand.

