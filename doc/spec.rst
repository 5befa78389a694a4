.. ====================================================================
.. spec.rst
.. Cacique-DEMB design specification
.. ====================================================================

=====================================
Cacique-DEMB De-embedding Engine
=====================================

1. Design
=========

Cacique-DEMB is one de-embedding engine of the scope acquisition ASIC.
It reads records of a differential channel pair back from acquisition
memory, removes the fixture's skew and crosstalk by overlap-save
filtering in the frequency domain, and returns differential and
common-mode samples. The block is built in ASAP7 and runs at 1.125 GHz.
A faster grade of the same design runs at 1.25 GHz (section 5.1).

The block is one flat level, ``demb`` (top module ``demb``). The DSP
section is the instance ``u_dsp`` (module ``demb_dsp``) on the
switchable supply VDD_DSP, placed in one fenced rectangular region.
Everything else is always-on (AO) logic on VDD_AO in a strip along the
south edge. VSS is common to both.

The transform length is the parameter ``FFT_POINTS``, set to 512. The
overlap is 128 samples, so a segment carries 384 new sample pairs and
the sustained throughput is 384 samples per leg every 512 cycles
(750 samples per 1000 clk_eng cycles).

The ports, packet formats, status fields, resets and the power
handshake are given in the interface specification (Cacique-DEMB
Interface Specification). This document gives the data path, its
arithmetic, the units, the clocks and the floorplan.

The design departs from its architecture plan in the points listed
below, each for a fault that the design review table shows with its
failing case.

.. table:: Departures from the architecture plan

   ==================================  ======================================  =========  ========
   Plan                                Design                                  Review     Section
   ==================================  ======================================  =========  ========
   coefficient macros on their side    upright in an always-on column at the   R-18       7.2
   in the always-on strip              west end, pins facing east
   frame positions 128 to 511 kept     positions 64 to 447 kept, a record's    R-13       2.3
                                       first 64 results dropped
   coefficient macros clocked from     each behind its own always-on clock     R-14       3
   the register tree                   gate, enabled with the DSP clock
   raw ``dsp_pgood`` in the clamp      clamp enable from a clk_eng register    R-15       4
   enable                              on the synchronized ``dsp_pgood``, the
                                       rail held 10 ns after its fall
   ==================================  ======================================  =========  ========

2. Data path
============

2.1 Overview
------------

Samples flow through the units in the table below. Every DSP unit
moves at most one complex sample per cycle with a valid qualifier.
Inside ``u_dsp`` there is no backpressure. The whole DSP section stops
together when the DSP root clock gate closes (section 5.2).

.. table:: Units

   ==================  ========================  ======  ============================================
   Instance            Module                    Domain  Function
   ==================  ========================  ======  ============================================
   u_dec               demb_packet_decoder       AO      splits samples, headers and configuration
   u_track             demb_record_tracker       AO      records in flight, status beats, FIFO writes
   u_coef              demb_coef_store           AO      two coefficient sets, Nyquist registers
   u_byp               demb_bypass               AO      differential and common mode from raw legs
   u_fifo              demb_out_fifo             AO      asynchronous FIFO, clk_eng to clk_wfm
   u_seq               demb_power_seq            AO      power handshake, clamps, DSP clock and reset
   u_clamp             demb_clamp                AO      one AND2 per DSP output
   u_dsp.u_seg         demb_segmenter            DSP     overlap, zero padding, frame descriptors
   u_dsp.u_fwd         demb_fft (forward)        DSP     512-point radix-2^2 SDF, natural in
   u_dsp.u_sep         demb_separator            DSP     each leg's spectrum from bins k and N-k
   u_dsp.u_mm          demb_mode_matrix          DSP     2x2 complex matrix per bin
   u_dsp.u_rep         demb_repacker             DSP     differential and common mode packed
   u_dsp.u_inv         demb_fft (inverse)        DSP     512-point, bit-reversed in, natural out
   u_dsp.u_out         demb_output_stage         DSP     trim, count, saturate
   ==================  ========================  ======  ============================================

2.2 Number formats
------------------

All data words are two's complement. A complex sample is 32 bits, the
real part in bits 15:0 and the imaginary part in bits 31:16. The
operators below are used throughout.

.. table:: Arithmetic operators

   ==============  ===========================================================
   Operator        Definition
   ==============  ===========================================================
   sat16(v)        v limited to -32768 .. 32767
   half(v)         sat16(floor((v + t) / 2)), with t = bit 1 of v, so that v / 2
                   is rounded with ties to even; only half(32767 - (-32768))
                   saturates
   halfd(v, d)     sat16(floor((v + t) / 2)), with t = (bit 1 of v) xor d, so
                   that a tie is rounded to even for d = 0 and to odd for
                   d = 1; only halfd(32767 - (-32768), 0) saturates
   neg16(v)        sat16(-v)
   rnd14(v)        floor((v + 8192) / 16384)
   rnd14e(v)       floor((v + 8191 + t) / 16384), with t = bit 14 of v, so
                   that v / 16384 is rounded with ties to even
   ==============  ===========================================================

Twiddle factors are stored as W(e) = (wr, wi) with
wr = floor(cos(2 pi e / 512) * 16384 + 0.5) and
wi = floor(-sin(2 pi e / 512) * 16384 + 0.5), for e = 0 .. 511.
For a block of M points, W_M^e is W(e * 512 / M). A product of a
sample x and a twiddle w is

   re = sat16(rnd14(xr * wr - xi * wi)),
   im = sat16(rnd14(xr * wi + xi * wr)).

A product by W(0) returns x unchanged, so it can be left out.

2.3 Segmenter
-------------

A record of L sample pairs (leg A, leg B, each 12 bits signed) is cut
into segments of 512 complex samples. Segment t holds input pairs
384 t - 128 to 384 t + 383, with pairs before 0 or after L - 1 taken as
zero. The sample is packed as re = A * 8 and im = B * 8.

Segment t yields results y(384 t - 64) to y(384 t + 319), from frame
positions 64 to 447. Results before 0 and from L onwards are dropped,
so every record returns exactly L results. The segmenter issues
segments t = 0 .. T - 1, where T = 1 for L <= 320 and
T = ceil((L - 320) / 384) + 1 otherwise. The last segment can carry
no new input, only its 128 pairs of overlap, when L mod 384 is 0 or
above 320.

After the last segment of a record the segmenter issues one flush
frame of 512 zero samples, so that the delay-feedback stages release
the record's last frame without waiting for the next record.

Each frame has a descriptor of 13 bits that travels with it:

.. table:: Frame descriptor

   =======  =======  ========================================================
   Bits     Name     Meaning
   =======  =======  ========================================================
   12       flush    1 for a flush frame, whose results are dropped
   11       first    first segment of its record (t = 0)
   10       last     last segment of its record (t = T - 1)
   9        set      coefficient set of the record
   8:0      count    results kept from this frame (1 .. 384)
   =======  =======  ========================================================

The first kept position is 128 when ``first`` is set and 64 otherwise.
For segment t, count = min(384 t + 319, L - 1) - max(384 t - 64, 0) + 1.

2.4 Forward FFT
---------------

The forward transform is a 512-point decimation-in-frequency FFT in
radix-2^2 single-path delay feedback form, natural order in and
bit-reversed order out. It is defined below on the array x(0..511) of
one frame. Four stage pairs with M = 512, 128, 32 and 8 are followed
by one radix-2 stage. In a pair, L = M / 4, and for every block of M
positions and every n = 0 .. L - 1, with x0 .. x3 at positions n,
n + L, n + 2L and n + 3L of the block:

#. a0 = half(x0 + x2), a2 = half(x0 - x2), a1 = half(x1 + x3),
   a3 = half(x1 - x3), each part separately (delay 2L).
#. a3 is multiplied by -j: (re, im) becomes (a3.im, neg16(a3.re)).
#. y0 = half(a0 + a1), y1 = half(a0 - a1), y2 = half(a2 + a3),
   y3 = half(a2 - a3) (delay L).
#. Position n keeps y0. Position n + L gets y1 times W_M^(2n),
   position n + 2L gets y2 times W_M^n and position n + 3L gets y3
   times W_M^(3n).

The last stage forms halfd(x(2m) + x(2m + 1), d) at position 2m and
halfd(x(2m) - x(2m + 1), d) at position 2m + 1, when sample 2m + 1
arrives. Each of the four parts takes its own dither bit d from the
state s(2m + 1) of the dither sequence:

.. table:: Dither bits of the last stage

   ================================  ================
   Part                              Bit of s(2m + 1)
   ================================  ================
   real part of the sum              0
   imaginary part of the sum         1
   real part of the difference       2
   imaginary part of the difference  3
   ================================  ================

The dither sequence is a 9-bit state s(p), indexed by the frame
position p of the stage's input sample and restarted at position 0 of
every frame, flush frames included. It starts at s(0) = 0x015 and
follows the polynomial x^9 + x^5 + 1:

   s(p + 1) = ((s(p) << 1) & 0x1FF) | (bit 8 of s(p) xor bit 4 of s(p)).

Its first states are 0x015, 0x02B, 0x056, 0x0AD, 0x15A, 0x0B4, 0x169
and 0x0D3. The result at position p is bin bitrev9(p) of the DFT,
divided by 512.

2.5 Separator
-------------

The forward FFT writes positions 2m and 2m + 1, which hold bins k and
k + 256 with k = bitrev8(m), as one 64-bit word at address k of a
separator bank (bin k in bits 31:0). Two word reads at k and 256 - k
give the four bins needed for bins k and 256 - k. For bin k = 0 .. 256,
with Zk = Z(k) and Zn = Z((512 - k) mod 512), the separator passes the
exact sums

   A = (Zk.re + Zn.re, Zk.im - Zn.im),
   B = (Zk.im + Zn.im, Zn.re - Zk.re).

A and B are twice the spectra of legs A and B. They are not rounded,
and each part is a 17-bit two's complement number, so none saturates.
For bins 0 and 256, Zn is Zk, which gives A = (2 Zk.re, 0) and
B = (2 Zk.im, 0).

The two banks form a ping-pong pair: the FFT writes one while the mode
matrix reads the other. Flush frames are not written.

2.6 Mode matrix
---------------

For bin k the coefficient set holds four complex coefficients m00,
m01, m10 and m11 of 16 bits, with 8192 as 1.0. The differential and
common-mode spectra are

   D = (rnd14e(Re(m00 A + m01 B)), rnd14e(Im(m00 A + m01 B))),
   C = (rnd14e(Re(m10 A + m11 B)), rnd14e(Im(m10 A + m11 B))),

each part computed at full precision from the 17-bit parts of A and B
and then passed through sat16. The division by 16384 covers the scale
of the coefficients and the factor 2 of the separator's sums, so each
part is rounded once.
For bins 0 and 256 the imaginary parts of the coefficients are taken
as zero, so their eight real products share one cycle.

The unit processes bins in pairs k and 256 - k (k = 1 .. 127), four
cycles a pair, then bin 128 in two cycles and bins 0 and 256 together
in one, 511 cycles a frame. The bin order within a frame is free.

2.7 Repacker and inverse FFT
----------------------------

The repacker forms the packed spectrum P. For k = 0 .. 256:
P(k) = (sat16(D.re - C.im), sat16(D.im + C.re)); for k = 1 .. 255 also
P(512 - k) = (sat16(D.re + C.im), sat16(C.re - D.im)). It writes
P(k) and P(k + 256) as one word at address k (P(k) in bits 31:0) of a
repacker bank, and the inverse FFT reads the words in bit-reversed
order, so that input position p carries P(bitrev9(p)). After the last
frame of a record the repacker issues one flush frame of 512 zero
samples to the inverse FFT.

The inverse transform is the decimation-in-time mirror of section 2.4
without scaling. It first forms sat16(x(2m) + x(2m + 1)) at position
2m and sat16(x(2m) - x(2m + 1)) at position 2m + 1. Four stage pairs
follow, with M = 8, 32, 128 and 512 and L = M / 4. In each block and
for n = 0 .. L - 1:

#. Positions n + L, n + 2L and n + 3L are multiplied by the conjugate
   twiddles conj(W_M^(2n)), conj(W_M^n) and conj(W_M^(3n)), giving z0
   .. z3.
#. a0 = sat16(z0 + z1), a1 = sat16(z0 - z1), a2 = sat16(z2 + z3),
   a3 = sat16(z2 - z3) (delay L).
#. a3 is multiplied by +j: (re, im) becomes (neg16(a3.im), a3.re).
#. Position n gets sat16(a0 + a2), n + L gets sat16(a1 + a3), n + 2L
   gets sat16(a0 - a2) and n + 3L gets sat16(a1 - a3) (delay 2L).

The output is in natural order. Its real part is the differential
result and its imaginary part the common-mode result.

2.8 Output stage
----------------

The output stage keeps ``count`` results of each data frame from
position 64 (128 in a record's first frame), forms the output beat
(differential sat16 limited to -32767 .. 32767 in bits 15:0, common mode
in bits 31:16), and marks the record's last result. It drops flush
frames.

2.9 Bypass
----------

With the DSP off, the bypass forms each output beat from the raw legs
A and B: differential (A - B) * 8 in bits 15:0 and common mode
(A + B) * 4 in bits 31:16. With identity coefficients
(m00 = 8192, m01 = -8192, m10 = m11 = 4096) the DSP path gives the
same results within the rounding of the transforms.

2.10 Precision
--------------

The forward transform scales by 1/2 in every stage to avoid overflow
in its 16-bit datapath, and the inverse transform does not scale. The
separator does not round. The halves of the forward transform and
rnd14e in the mode matrix round ties to even, except in the last
forward stage, where the dither sequence sends each tie to even or to
odd by frame position. None of these roundings adds a bias.

The twiddle products keep rnd14 with ties rounded up. Of the twiddles
that the transforms use, only W(0) and W(128) have both parts divisible
by 16, and their products are exact. The first stage's products are of
even samples, so on wideband data at most about one product in 1024
ties and the bias is negligible.

An error that is alike in most bins of a frame adds up at and next to
frame position 0 of the transformed frame, and a coefficient response
moves it by its own delay. A tap at +64 samples moves it to position
64, the first kept position of every segment after the first. A tap at
-64 samples moves it next to position 448, so it shows at positions
446 and 447, the last kept ones. On a record of tones most bins hold
values of a few codes, and the error of a rounding with ties to even
then follows the value of each bin instead of averaging out. For this
reason the separator passes exact sums, the mode matrix rounds each
part once, and the last forward stage is dithered. The other forward
stages keep ties to even, because each later stage halves their error.

When the coefficient parts of a sum are multiples of 4096 (gains of 1
and one half, as in the usual D = A - B and C = (A + B) / 2), many sums
are ties. In the delay sets below this holds for the even bins, where
about half of the differential sums and a quarter of the common-mode
sums tie. Rounding them up would give means of about +64 differential
and +32 common-mode codes at position 256.

Results are compared with exact linear filtering of the legs by the
response that the coefficient set describes, with the legs scaled by 8
(section 2.3) and 8192 as 1.0. The reference model's self-check
(``python3 model/selfcheck.py``) runs two kinds of record through a set
that delays both legs by 64 samples, with m00 = -m01 = exp(-j pi k / 4)
and m10 = m11 = exp(-j pi k / 4) / 2, and through its mirror at -64
samples:

- noise, one record of 25,344 pairs of uniform noise (-1024 to 1023)
  through each set,
- tones, 16 records of 7,680 pairs through each set, with
  A(n) = round(900 sin(2 pi fa n)) and B(n) = round(900 cos(2 pi fb n)),
  and fa and fb drawn from 0 to 0.5 for each record.

A position mean is the mean error at one kept frame position over the
segments of a noise record. A position rms is the rms error at one
kept frame position over all segments of the tone records. On noise
the rms error is 2.4 input LSB in the differential and 3.2 in the
common mode.

On tones the error depends on the frame position. The table below
gives the position rms in output codes over the 320 tone records of
seed offsets 0 to 19 through each set, as the worse of the two sets.
The common-mode rise in both ranges comes from the ties of rnd14e in
the even bins.

.. table:: Position rms on tones

   ===================  ===================  ============  ===========
   Positions, +64 set   Positions, -64 set   Differential  Common mode
   ===================  ===================  ============  ===========
   64 to 75             436 to 447           21.3          16.8
   316 to 326           186 to 196           20.7          16.2
   others, median       others, median       18.9          12.5
   others, highest      others, highest      20.5          14.8
   ===================  ===================  ============  ===========

The worst position of one seed's 16 records lies at 64 to 75 or 436 to
447 at about half of the seed offsets. The self-check's tone check
fails when the separator halves its sums before the mode matrix's
rounding and the last stage rounds ties to even (``--fault sep_half``,
46.0 codes rms at position 64), and when only the last stage's dither
is removed (``--fault undithered``, 27.0 codes rms at position 437).

The table below gives the worse figure of the two sets in output codes,
first with the self-check's own seeds and then the worst over seed
offsets 0 to 199 (``python3 model/selfcheck.py --seed-offset N``), with
the limit at which the self-check fails.

.. table:: Error against exact filtering

   =======  ===================================  ==========  ============  =====
   Records  Figure                               Own seeds   Worst of 200  Limit
   =======  ===================================  ==========  ============  =====
   noise    differential rms                     19.1        19.1          20
   noise    differential largest error           88          100           112
   noise    differential position mean           7           12            14
   noise    common-mode rms                      12.7        12.8          14
   noise    common-mode largest error            59          66            72
   noise    common-mode position mean            6           7             9
   tones    differential worst position rms      22.0        24.5          26
   tones    differential largest error           86          113           128
   tones    common-mode worst position rms       16.6        21.4          23
   tones    common-mode largest error            66          93            104
   =======  ===================================  ==========  ============  =====

The test case tone64 runs one tone record, with fa = 1/20 and
fb = 0.13, through the +64 set. In its segment 8 every real part that
the last forward stage halves is 3 modulo 4. With ties to even, all 512
of these halves would round up, and result 3008 would be off by 304
codes in the differential. The table below gives the case's error in
output codes.

.. table:: Error of case tone64

   ===================================  =============  ===========
   Results                              Differential   Common mode
   ===================================  =============  ===========
   position 64, segments 1 to 20, rms   23.1           19.7
   position 64, segments 1 to 20, max   53             53
   other positions, rms                 19.1           12.8
   other positions, max                 69             56
   ===================================  =============  ===========

Records of a few pairs have a nearly flat spectrum, which rounds
coherently. The self-check runs the fixture set of the test cases over
records of 2 to 5,000 pairs, with limits of 144 and 96 codes on the
largest differential and common-mode error. At seed offsets 0 to 39
the record of two pairs exceeds 144 codes at 4 offsets (5, 12, 32 and
37), with up to 186 codes, so the fixture check fails there. Over
offsets 0 to 199 it fails at 24 offsets, always on that record and for
its differential error, at 2 of them also for its common-mode error
(up to 102 codes). The other records stay within 93 and 62 codes, and
at the self-check's own seed the record of two pairs reaches 42 codes.

3. Memories
===========

The memories are the kit's macros, each behind a wrapper with the
function's port names. Their Liberty views are typical only, so every
figure that rests on them is an estimate.

.. table:: Memories

   ==========================  ======================  ======  ====================================
   Wrapper instance            Kit macro               Domain  Use
   ==========================  ======================  ======  ====================================
   u_coef.u_set0, u_set1       fakeram_256x128         AO      coefficient sets, one bin a word
   u_dsp.u_sep.u_bank0, 1      fakeram_256x64          DSP     separator ping-pong
   u_dsp.u_rep.u_bank0, 1      fakeram_256x64          DSP     repacker ping-pong
   u_dsp.u_fwd.u_delay256      fakeregfile_128x64      DSP     256-sample delay, two samples a word
   u_dsp.u_fwd.u_delay128      fakeregfile_64x64       DSP     128-sample delay
   u_dsp.u_inv.u_delay256      fakeregfile_128x64      DSP     256-sample delay
   u_dsp.u_inv.u_delay128      fakeregfile_64x64       DSP     128-sample delay
   u_dsp.u_seg.u_overlap       fakeregfile_128x64      DSP     overlap buffer, two pairs a word
   ==========================  ======================  ======  ====================================

The macro inside each wrapper is the instance ``u_macro``. A
coefficient word holds the eight 16-bit parts of one bin, component i
in bits 16 i + 15 to 16 i, in the order m00.re, m00.im, m01.re,
m01.im, m10.re, m10.im, m11.re, m11.im. Bin 256 of each set is held in
AO registers (the four real parts).

The coefficient read takes one cycle. The mode matrix's address and
per-set enable registers drive, through one clamp and the set's address
or enable select, the macro of the set in use. These registers hold the
complement of the request, because the kit's flops have only an
inverted output, so no inverter lies on the read. The read data returns through one read-data
select (set 0, set 1 or the Nyquist registers, one AO222 per bit) to a
capture register in ``u_mm``. The read has at most five gates, out and
back, clamp included. In the cycle that reads bins 0 and 256 the real
parts come from the macro and the imaginary slots carry the Nyquist
registers' real parts.

Each coefficient macro is clocked through its own AO clock gate,
enabled by the DSP clock enable or by a write to that macro, so a
stopped DSP also freezes a read in progress.

4. Power
========

VDD_DSP is switched by the package, so the block has no switch cell.
Every signal from ``u_dsp`` into AO logic passes a clamp (an
AND2x2_ASAP7_75t_R whose other input is the clamp enable), kept
through synthesis and placed in the strip along the region boundary.
A clamped signal reads 0. The clamp enable is one register of the
power sequencer, clocked by clk_eng, that follows the synchronized
``dsp_pgood``. Signals from AO into ``u_dsp`` need no clamp.

Each clamped output that carries a valid is qualified by the DSP clock
enable of the cycle that produced it, so a stopped DSP never repeats a
result.

5. Clocks and resets
====================

5.1 Clocks
----------

.. table:: Clocks

   ========  =======  ===========================  ===============================================
   Clock     Period   Uncertainty setup / hold     Sinks
   ========  =======  ===========================  ===============================================
   clk_eng   888 ps   27 / 8 ps                    AO logic but the FIFO read side, coefficient
                                                   macros, all of ``u_dsp``
   clk_wfm   1111 ps  33 / 8 ps                    FIFO read side and output registers
   ========  =======  ===========================  ===============================================

In scan shift both clocks run at 10 ns.

The block is built in two grades from the same RTL, each a sign-off
level of its own with the top module ``demb``. The grades are listed
below. Level ``demb_fast`` was added in release 2.1. Both levels are
laid out from the RTL of release 3.1, and both take the grid margin of
section 9.1.

.. table:: Grades

   =========  ===========  =======  =======  =====  ==========================
   Grade      Level        clk_eng  clk_wfm  Shift  Sign-off configuration
   =========  ===========  =======  =======  =====  ==========================
   1.125 GHz  demb         888 ps   1111 ps  10 ns  ``signoff/demb.toml``
   1.25 GHz   demb_fast    800 ps   1000 ps  10 ns  ``signoff/demb_fast.toml``
   =========  ===========  =======  =======  =====  ==========================

Both grades have the same ports, pin shapes, outline, bump map, UPF and
spare set, so either fits the same slot of the chip. The uncertainties
of the clocks table hold at both grades. Each mode file of the 1.25 GHz
grade (``constraints/demb_fast_func.sdc``, ``demb_fast_bypass.sdc`` and
``demb_fast_shift.sdc``) sets the periods ``clk_eng_period`` and
``clk_wfm_period`` and then reads the 1.125 GHz file of its mode, so the
constraints of the two grades differ in their periods alone. The bounds on the clock
crossings and the asynchronous inputs are one clk_eng period of the
grade (888 or 800 ps).

clk_wfm must run above 937.5 MHz at the 1.25 GHz grade, because the
output stream then carries 937.5 million beats per second, the same
occupancy of 93.75% as at 1.125 GHz. At 800 and 1000 ps the two clocks
repeat their phase every 4 ns, where 888 and 1111 ps drift through
every phase. The testbench therefore runs the 1.25 GHz workload at a
clk_wfm period of 1000 ps and every other case at 1007 ps, so that the
FIFO pointers and the reset handshakes are crossed at every phase.

5.2 Clock gates
---------------

The DSP root clock gate (``u_dsp_gate``, an ICGx1 behind the wrapper
``demb_clock_gate``) is the only gate on the clk_eng trunk. Its enable
is the sequencer's DSP clock enable, which is high when the DSP is on
and the FIFO has room, during the DSP reset, and in test mode. Every
clock gate takes ``scan_en`` on its test enable.

Synthesis turns every register enable of four bits or more into ICGx1
gates, each gating at most 32 bits, which is one word of a delay line
or a pipeline register. Release 1.0 left the gate size to synthesis,
which stopped at five or six flops a gate, and its 2,942 gates loaded
the tree with more clock-pin capacitance than the flops behind them.
The 32-bit bound came with release 1.1, where it gave 575 gates (run
record Release 1.1 Power Recovery, section 2). The DSP root gate and
the two coefficient macros' gates belong to the power sequence and stay
as instantiated.

5.3 Resets
----------

Each clock domain has its own reset, asserted asynchronously and
released through a two-stage synchronizer of the kit's asynchronous
flop. Every other flop has a synchronous reset or none. The FIFO's
two sides share a reset handshake: each side's synchronizer is
asserted by either reset pin, so a reset of one domain alone empties
the FIFO on both sides. ``u_dsp`` has a second, synchronous reset from
the sequencer, held for 16 cycles with the DSP clock forced on.

6. Unit interfaces
==================

Every unit is clocked on the rising edge of ``clk`` and has an
active-high synchronous reset ``rst``. In ``u_dsp`` both come from the
DSP root clock gate and the sequencer. A valid/ready pair moves a beat
at an edge where both are high.

6.1 Always-on units
-------------------

The decoder's ports are listed below.

.. table:: demb_packet_decoder

   ==================  ===  =====  ===================================================
   Port                Dir  Width  Meaning
   ==================  ===  =====  ===================================================
   in_valid, in_data   in   1, 32  input stream
   in_ready            out  1      input stream
   dsp_on              in   1      new records take the DSP path
   dsp_lost            in   1      pulse: rail lost, discard the open DSP record's rest
   seg_valid           out  1      sample pair to the segmenter
   seg_pair            out  24     leg B in 23:12, leg A in 11:0
   seg_first           out  1      first pair of a record
   seg_last            out  1      last pair of a record
   seg_set             out  1      coefficient set of the record
   seg_ready           in   1      the segmenter takes the pair (already qualified)
   byp_valid           out  1      sample pair to the bypass
   byp_pair            out  24     as seg_pair
   byp_last            out  1      last pair of a record
   byp_ready           in   1      the bypass takes the pair
   cfg_write           out  1      write one bin
   cfg_set             out  1      set written
   cfg_bin             out  9      bin 0 .. 256
   cfg_word            out  128    eight parts, part i in 16 i + 15 .. 16 i
   rec_start           out  1      pulse: a header was accepted
   rec_number          out  7      with rec_start
   rec_set             out  1      with rec_start
   rec_dsp             out  1      with rec_start: DSP path
   rec_empty           out  1      with rec_start: L = 0
   flag_malformed      out  1      pulse: for the open record
   flag_cfg_rejected   out  1      pulse: for the open record
   flag_cfg_error      out  1      pulse: for the next status
   trk_full            in   1      eight records in flight
   trk_dsp_busy        in   1      a DSP record is in flight
   trk_byp_busy        in   1      a bypass record is in flight
   trk_set_busy        in   2      a DSP record in flight uses set i
   ==================  ===  =====  ===================================================

The tracker keeps the records in flight in order and writes the FIFO.
DSP results arrive clamped and unregistered; the tracker captures them
(section 4) with ``dsp_clock_enable`` registered once.

.. table:: demb_record_tracker

   ==========================  ===  =====  ===========================================
   Port                        Dir  Width  Meaning
   ==========================  ===  =====  ===========================================
   rec_*, flag_*               in          from the decoder
   trk_*                       out         to the decoder
   byp_res_valid               in   1      bypass result beat
   byp_res_data                in   32
   byp_res_last                in   1      last result of the record
   byp_res_ready               out  1
   dsp_res_valid               in   1      clamped DSP result
   dsp_res_data                in   32
   dsp_res_last                in   1
   dsp_clock_enable            in   1      from the sequencer
   dsp_lost                    in   1      pulse from the sequencer
   dsp_idle                    out  1      no DSP record in flight
   fifo_write                  out  1      beat into the FIFO
   fifo_data                   out  32
   fifo_ready                  in   1      the FIFO takes a beat
   ==========================  ===  =====  ===========================================

.. table:: demb_bypass

   ==================================  ===  =====  =================================
   Port                                Dir  Width  Meaning
   ==================================  ===  =====  =================================
   in_valid, in_pair, in_last          in          from the decoder
   in_ready                            out  1
   out_valid, out_data, out_last       out         to the tracker
   out_ready                           in   1
   ==================================  ===  =====  =================================

.. table:: demb_power_seq

   ==================  ===  =====  ===================================================
   Port                Dir  Width  Meaning
   ==================  ===  =====  ===================================================
   pwr_req             in   1      power request
   pwr_ack             out  1      power acknowledge
   dsp_pgood           in   1      raw, synchronized inside
   test_mode           in   1
   dsp_idle            in   1      from the tracker
   fifo_room           in   1      the FIFO has four free entries and is out of reset
   clamp_enable        out  1      register: 1 opens the clamps
   dsp_clock_enable    out  1      enable of the DSP root clock gate
   dsp_reset           out  1      register: synchronous reset of u_dsp
   dsp_on              out  1      new records take the DSP path
   dsp_lost            out  1      pulse: the rail was lost while on or draining
   ==================  ===  =====  ===================================================

.. table:: demb_out_fifo

   ==========================  ===  =====  ============================================
   Port                        Dir  Width  Meaning
   ==========================  ===  =====  ============================================
   clk_eng, clk_wfm            in   1      write and read clocks
   rst_eng_n, rst_wfm_n        in   1      raw reset pins, synchronized inside
   wr_valid, wr_data           in   1, 32  write side
   wr_ready                    out  1      not full and out of reset
   wr_room                     out  1      four or more free entries, out of reset
   out_valid, out_data         out  1, 32  read side, registered
   out_ready                   in   1
   ==========================  ===  =====  ============================================

.. table:: demb_coef_store

   ==================  ===  =====  ===================================================
   Port                Dir  Width  Meaning
   ==================  ===  =====  ===================================================
   cfg_*               in          from the decoder
   rd_enable           in   2      clamped: read request of set 1 and set 0
   rd_address          in   8      clamped
   rd_dc               in   1      clamped: the read of bins 0 and 256
   dsp_clock_enable    in   1      from the sequencer
   scan_en             in   1      clock gates' test enable
   rd_word             out  128    read data, one cycle after the request
   ==================  ===  =====  ===================================================

6.2 DSP units
-------------

The segmenter takes the decoder's pairs (``in_*`` with the
``seg_*`` meanings) and feeds the forward FFT. It pushes each frame's
descriptor into a four-entry FIFO (``demb_desc_fifo``) no later than
the frame's last sample.

.. table:: demb_segmenter

   ==========================================  ===  =====  ==============================
   Port                                        Dir  Width  Meaning
   ==========================================  ===  =====  ==============================
   in_valid, in_pair, in_first, in_last,       in          from the decoder
   in_set
   in_ready                                    out  1      to the decoder, through a clamp
   out_valid, out_data                         out  1, 32  to the forward FFT
   desc_push, desc_data                        out  1, 13  to the separator's FIFO
   ==========================================  ===  =====  ==============================

.. table:: demb_fft

   ==================  ===  =====  ===================================================
   Port                Dir  Width  Meaning
   ==================  ===  =====  ===================================================
   INVERSE             par         0 forward (section 2.4), 1 inverse (section 2.7)
   in_valid, in_data   in   1, 32  one frame position a valid cycle
   out_valid           out  1      a result; none before the first frame is complete
   out_data            out  32
   out_index           out  9      frame position of the result, 0 .. 511 in order
   ==================  ===  =====  ===================================================

The FFT advances only on valid input, so it releases a frame's last
results only as the next frame enters. Its latency in valid cycles is
fixed.

.. table:: Spectral units (separator, mode matrix, repacker)

   ==========================  ===  =====  ============================================
   Port                        Dir  Width  Meaning
   ==========================  ===  =====  ============================================
   fwd_valid, fwd_data,        in          from the forward FFT (u_sep)
   fwd_index
   desc_valid, desc_data       in   1, 13  head of the segmenter's descriptor FIFO
   desc_pop                    out  1
   coef_enable, coef_address,  out         read request (u_mm), one enable per set,
   coef_dc                                 through clamps
   coef_word                   in   128    from u_coef
   inv_valid, inv_data         out  1, 32  to the inverse FFT (u_rep)
   odesc_push, odesc_data      out  1, 13  to the output stage's descriptor FIFO
   ==========================  ===  =====  ============================================

.. table:: demb_output_stage

   ==========================  ===  =====  ============================================
   Port                        Dir  Width  Meaning
   ==========================  ===  =====  ============================================
   in_valid, in_data,          in          from the inverse FFT
   in_index
   desc_valid, desc_data       in   1, 13  head of the repacker's descriptor FIFO
   desc_pop                    out  1
   res_valid, res_data         out  1, 32  result beat, through clamps
   res_last                    out  1      last result of the record
   ==========================  ===  =====  ============================================

The wrappers have these ports: ``demb_sram_256x128`` and
``demb_sram_256x64`` (clk, enable, write, address, write_data,
read_data; read data is valid in the cycle after an enabled read and
undefined otherwise), ``demb_regfile_128x64`` and
``demb_regfile_64x64`` (clk, write, write_address, write_data, read,
read_address, read_data; a read returns the word before a write to the
same address in the same cycle, and read_data holds until the next
read), ``demb_clock_gate`` (clk, enable, test_enable, gated_clk),
``demb_sync`` (clk, d, q; two stages, no reset) and
``demb_reset_sync`` (clk, reset_n_in, reset_out; asserted at once,
released after two edges, active high out).

7. Floorplan
============

7.1 Outline
-----------

The outline is a 3:2 rectangle, wide east-west, sized for a
utilization of 54%: standard-cell area after scan insertion plus macro
area, over the core area. The floorplan script derives it from the
synthesized netlist, counting the growth of every flop into its scan
twin. The table gives the derivation for the netlist of run 6, before
RTL freeze (run record First Placements).

.. table:: Outline derivation

   ==================================  ===========
   Quantity                            Value
   ==================================  ===========
   standard cells after scan           12,335 um2
   scan growth of 17,480 flops         1,274 um2
   macros (eleven)                     6,929 um2
   core area at 54%                    35,677 um2
   core, 3:2, whole rows and sites     231.01 x 154.44 um
   die (2.16 um margin)                235.33 x 158.76 um
   ==================================  ===========

The outline followed the netlist until RTL freeze (commit 2ea3a4e),
where 12,421 um2 of standard cells after scan (17,752 flops) and
6,929 um2 of macros gave a core of 231.66 by 154.71 um in a die of
235.98 by 159.03 um (37,528 um2). The floorplan now sets the outline as
these numbers.

The 54% target holds at RTL freeze, where the placed design measured
54.07% and set the outline. Release 1.1 removed about 2,400 clock gates
from the synthesized netlist, which lowered the placed figure to 52.53%
of the same core (run 16). Below the band of one point the floorplan
check keeps the frozen outline and the freeze figure as its rule and
reports the current figure beside them. A figure above 55% still fails
it. Cells are never added to raise the figure. With the spares left
out, the placed layouts of release 3.1 measure 52.76% at level
``demb`` and 53.54% at level ``demb_fast`` (run 74).

7.2 Regions
-----------

The always-on region is an L: a strip 40.5 um deep (150 rows) along the
south edge, one bump row, and a column 53.46 um wide at the west end
that holds the two coefficient macros upright (MY), side by side, with
their pins facing east to the DSP region. Laid on their side (R270) in
the strip, as first planned, the macros' M4 pins had no router access.
Stacked in the column they would need 168 um, more than the core's
height. The DSP region is the fenced rectangle east of the column and
north of the strip. Its boundaries lie on VSS rails, with a 0.54 um gap
between the rows of the two domains, so each keeps its own supply rail.
In the first placements (run 6) the always-on region was placed at
about a third of its area and the DSP region near 69%.

Global placement aims at a density of 0.62 at level ``demb`` and 0.58
at level ``demb_fast``, and the mode matrix's cells get one site of
padding on each side at both levels. Without them, one edge over the
multipliers stood over the router's capacity after the tree (M2 at the
1.25 GHz grade, M3 at level ``demb`` with the 16 by 17 products of
release 3.1). Two sites of padding made placement repair rebuild 4,269
gates against 401 with one (run 58).

Global placement puts the output FIFO's read side beside the storage
that it reads, up to 150 um west of the clk_wfm pin. Before the scan
chains are stitched, every clk_wfm register and clock gate further
west than 60 um from the pin is moved east to that distance, and
placement repair then mends its data paths (section 8).

The nine DSP macros stand upright along the north edge in data-flow
order (overlap buffer, forward 256 and 128 delays, separator banks,
repacker banks, inverse 256 and 128 delays), in mirrored pairs so that
two macros share each 9 um pin channel. Soft blockages keep the
channels mostly free of logic.

7.3 Pins
--------

Pins are placed by side: clk_eng on the west edge at the southwest
corner, the input stream and rst_eng_n on the west edge within the
strip, the output stream, clk_wfm and rst_wfm_n on the east edge within
the strip, and the power handshake, dsp_pgood, test_mode and the scan
ports on the south edge. Signals route on M2 to M7; M1 carries the
cells' pins and M8 and M9 carry power only.

From release 2.0 every signal pin keeps the layer and shape that it
has in release 1.3. The floorplan places each pin from
``flow/pins.txt``, which ``scripts/pin_table.py --shapes`` wrote from
the final layout of release 1.3, and ``make check-pins`` compares the
pins of a layout with that file and fails on any difference. Until
then the pin placer ordered each side's pins from the netlist, and the
pins of release 1.3 lie elsewhere along their sides than those of
release 1.0.

8. Clock tree
=============

clk_eng enters at the southwest corner and reaches sinks up to about
370 um of Manhattan distance away. The limits at the slow corner are
350 ps of insertion and 80 ps of skew over all sinks, macro clock pins
included. Insertion is the latest arrival of the rising clk_eng edge
at a sink clock pin, measured from the clock port with its
BUFx2_ASAP7_75t_R driver, the 5% late derate and parasitics extracted
from the routed layout, and skew is the spread of the arrivals taken
midway between early and late. The tree is built from SLVT buffers
with clock wires on M5
and bounded skew. The DSP root clock gate is the only gate on the
trunk. The eleven macro clock pins are taken off the tree builder's
macro tree and hung on the register tree near their registers. clk_wfm
has a small local tree at the east end.

The tree builder places one buffer behind each clock gate, which drives
the gate's flops. In release 1.1 the clk_eng tree had 858 buffers for
575 gates and about 430 ungated sinks, against 1,570 buffers for 2,942
gates in release 1.0. From release 1.2 the 74 spare flops (section 12)
are sinks of the tree too, and count in the insertion and skew.

The trunk runs from one root buffer at the port to the DSP root gate,
where the always-on branch forks off. The tree builder's repeater
beside the gate is removed, and the root buffer is sized by the gate's
arrival. The tree builder pads the always-on branch at the fork by its
own delay model, which prices the branch's long upper nets faster than
the timer does, so after the tree the padding is dropped from the top
and the branch's buffers are sized until the mean arrival of the
always-on registers meets that of the DSP registers. The 34 always-on
spare flops stand at the ends of the strip and the top of the column,
far from the other ungated sinks, and as sinks of the tree builder they
stretched the always-on tree by a level (release 1.2). From release 2.0
they are taken off clk_eng before the tree, like the macro clock pins,
and each cluster is hung afterwards on the ungated leaf, among the 16
nearest, that brings its flops nearest the always-on registers' mean
without moving that leaf's own registers by more than 2 ps. A cluster
that no leaf brings within 10 ps gets a BUFx2 to BUFx4f of its own
beside a leaf's driver, at level ``demb`` also a low- or regular-Vt
BUFx2, which brought one cluster from 14.4 ps before the mean to
within 0.4 ps. The DSP and clk_wfm spares stay sinks of the tree
builder.

Port budgets and port skew count from the mean arrival over every
register of the clock. After the always-on branch is balanced, the
registers on port paths are found (the scan ports traced through the
arcs that func turns off) and grouped first by the clock gate above
them and then by their leaf driver. Where a group's port registers
stand more than 4 ps from the mean on placement estimates, that gate or
driver is sized, or hung one or two nets higher, whichever brings them
nearest the mean while every register behind it stays within the
tree's spread.

At level ``demb_fast`` the tree's leaves aim at 62.5 ps of slew at SS
(load ratio 1.0) in place of the stock 37.5 ps. Each of the output
FIFO's 128 storage words is placed over about 70 um behind its clock
gate, and at the stock aim the tree put about four buffers behind each
of those gates (1,233 buffers against 900). Sign-off's clock slew at
typical stays under its 60 ps (46.6 ps, run 74).

The tree builder balances clk_wfm to its deepest path, the FIFO read
gate with two buffer levels behind it, and puts its root beside the
FIFO read side, which the placement stage keeps within 60 um of the
clk_wfm pin (section 7.2). At level ``demb_fast`` a port buffer
(``wfm_port_buffer`` of the level settings, a BUFx16f_ASAP7_75t_SL 2 um
west of the pin) drives the wire to the tree, and the port's
BUFx2_ASAP7_75t_R driver sees only the pin's stub. At level ``demb``
the port's driver takes the wire.

After the tree one clk_wfm buffer at a time is taken out or sized, or
the FIFO read gate is sized (ICGx1 to ICGx5), alone or with the buffer
behind it taken out. Each round keeps the move that lowers the latest
sink most, or else one that lowers the mean late arrival without
raising the latest sink, while the skew stays within the level's bound,
until no move gains. The bound is 3.0 ps at level ``demb`` and 7 ps at
level ``demb_fast``. The buffer on the port's net is sized but never
taken out (the port buffer ends as a BUFx12f_ASAP7_75t_SL at level
``demb_fast``), and the step fails if the skew ends above the level's
clk_wfm skew target and above its starting value. Moves on the mean
were added because the read gate's branch and the ungated branches can
end within 1 ps of each other, where no single move lowers the latest
sink (run 43).

Routing moves the clk_wfm sinks apart by a few ps beyond the placement
estimates. After routing, the hold stage therefore trims the clk_wfm
tree on the extracted wires. It resizes one tree buffer or gate at a
time, keeping the size that gains most, until insertion and skew at SS
stand 1 ps inside the level's clk_wfm targets. The resized cells are
placed and routed again with the hold cells.

The clock targets of level ``demb`` are listed below. They stand
inside the limits above and are judged at SS in func by the own clock
check, over every sink, and by sign-off's port skew. The targets of
level ``demb_fast`` are given in section 10.

.. table:: Clock targets of level ``demb``

   ==================================  ===========================
   Figure                              Target
   ==================================  ===========================
   clk_eng insertion                   at most 310 ps
   clk_eng skew                        at most 50 ps
   port skew at clk_eng                at most 20 ps
   clk_wfm insertion and skew          at most 127.4 ps and 3.5 ps
   ==================================  ===========================

The clk_wfm trees of the final layouts read as below at SS in the own
clock check on the routed and extracted layout.

.. table:: clk_wfm trees at SS

   ===========  =======  ===  =========  ========  ======================
   Level        Release  Run  Insertion  Skew      Targets
   ===========  =======  ===  =========  ========  ======================
   demb         3.1      74   102.8 ps   2.5 ps    127.4 ps and 3.5 ps
   demb_fast    3.1      74   82.6 ps    7.9 ps    130 ps and 10 ps
   ===========  =======  ===  =========  ========  ======================

Before the read side was moved, the new netlist's placement read 156.6
ps of insertion at level ``demb`` on placement estimates (run 64), and
release 3.0's fast grade 137.3 ps (run 63).

Each macro clock pin gets a buffer beside it, which is hung on the
register tree's net whose arrival brings the pin nearest the mean
arrival of the registers on its tree (the DSP root gate's or the
always-on one, spare flops left out), and then sized. Where the net
and the size, each chosen alone, leave the pin more than 15 ps from
that mean, every pair of the two is tried.

9. Power grid and IR drop
=========================

9.1 Grid
--------

Each domain has its own M1/M2 rails and straps up to M7, and M8 and M9
carry power from a 40 um bump array (the bump map of the flow, six
columns by four rows over this outline). Every bump over the always-on
region is VDD_AO or VSS, and the rest form a checkerboard of VDD_DSP and
VSS. VSS is joined in metal across both region boundaries. The straps
of each net are listed below. Each line is a pair of one supply strap
and one VSS strap.

.. table:: Supply straps

   =====  ===========  ==========  =====================  =========
   Layer  Direction    Width (um)  Spacing in pair (um)   Pitch (um)
   =====  ===========  ==========  =====================  =========
   M1     horizontal   0.018       rails on every row     0.27
   M2     horizontal   0.018       rails on every row     0.27
   M5     vertical     0.408       0.072                  5.4
   M6     horizontal   0.288       0.096                  2.7
   M7     vertical     0.544       0.544                  5.4
   M8     horizontal   2.0         1.0                    6.0
   M9     vertical     2.0         1.0                    6.0
   =====  ===========  ==========  =====================  =========

The macros' supply pins are horizontal M4 bars, which the M5 straps
cross. M5 is at the deck's widest legal width below 0.48 um because a
register file drew 12.2 mA through one or two straps of each net in
the first whole sign-off (run 10, run record Power Grid Rework for IR
Drop, section 2). M8 and M9 are at the deck's 2 um width limit and its
1 um spacing for wide metal. The rail via stacks from M2 to M5 keep two
cut columns, so that the M3 and M4 tracks under the wide M5 straps stay
free.

The 1.25 GHz grade draws about 10% more power through the same bumps,
so its M6 straps are 0.416 um wide (the next legal width), with the
same spacing and pitch. Every other layer is as in the table.

Both levels also take a grid margin, drawn by a stage of its own on the
database after the clock tree, so that it moves no cell. Straps drawn
in the floorplan would take tracks from the routability-driven
placement, which then moves every cell. The margin holds three parts.

- A second M5 pair half a pitch from a pair of the grid in each free
  gap over the four FFT register files, at least 0.6 um from their pin
  columns. The files draw their current along their M4 supply bars to
  the nearest M5 strap.
- A second M7 pair half a pitch from a pair of the grid in each free
  gap over every DSP macro, unless a clock net must cross the macro
  there.
- A rail stack at each macro clock buffer whose net has no stack
  within 1.5 um: a short M5 strap over the buffer's rails up to the
  nearest M6 strap of the net, at the two coefficient macros on VDD_AO
  too. The rows end at the macro halo, where these buffers stand, so
  their current otherwise runs along several microns of M1 rail.

The pairs are drawn by the grid builder as macro grids, and the stacks
take the grid builder's own rail and strap connections (two cut
columns from M2 to M5, and M5 to M6). Cuts that those connection rules
add elsewhere in the built grid are taken out again, so the rest of the
grid stays as the floorplan drew it.

Two more grid shapes are drawn by the route stage after global routing
and its repair, so that the global routes stay as the grid stage gives
them. The grid builder trims straps at the macro halos and the kit's
wide power vias draw no metal past a cut, so a strap on M4 to M7 too
narrow to enclose its cuts at the sides is drawn 11 nm past its last
cut at each end (one VSS strap on M5 at level ``demb``). The rail
stacks' M3 pads are 80 by 34 nm, and the kit asks 25 nm from an edge of
36 nm or less to a longer one, against the router's 18 nm, so each pad
gets a routing blockage 7 nm wider than itself on M3.

9.2 Static IR drop
------------------

Static IR must stay within 3% on each supply at 1.25 times the power of
sustained de-embedding of a wideband noise record. Static drop is
linear in current, so the limit is 2.4% at the workload's own power.
Power and drop are taken at sustained de-embedding: sign-off counts the
activity of the testbench's workload run from segment 8 to segment 56
of its record, the window of the throughput figure (FIGURE
``sustained_start_ns`` and ``sustained_end_ns``), and leaves out reset,
power-up, the coefficient packet and the drain. On one layout of the
RTL of release 3.0 the window read 107.00 mW against 103.97 mW over the
whole run (run 57). Each macro is counted at its own Liberty power plus
the estimate of 3 mW (256x128), 2 mW (256x64) or 1.5 mW (1R1W), so the
macro figures are estimates. Each bump joins every M9 strap of its net
under its 16 um pad, and sign-off feeds each supply at points that tile
those straps.

The drop of the final layouts of release 3.1 at sign-off (run 74) is
given below. The workload power is 107.29 mW at level ``demb``, of
which 71.84 mW is macro power, and 118.07 mW at level ``demb_fast``, of
which 77.23 mW is macro power.

.. table:: Static drop of the final layouts of release 3.1 at the workload's power

   ===========  ===  =======  =======  =====  ==========================================================
   Level        Run  Net      Drop     mV     Worst point (um)
   ===========  ===  =======  =======  =====  ==========================================================
   demb         74   VDD_DSP  1.41%    8.91   u_dsp.u_fwd.u_delay128 macro (100.5, 142.8)
   demb         74   VSS      1.71%    10.8   read-clock buffer of u_dsp.u_inv.u_delay256 (214.7, 155.5)
   demb         74   VDD_AO   0.47%    2.99   clk_eng tree buffer clkbuf_5_1__f_clk_eng (49.7, 105.6)
   demb_fast    74   VDD_DSP  1.46%    9.21   u_dsp.u_fwd.u_delay128 macro (100.5, 142.8)
   demb_fast    74   VSS      1.81%    11.4   read-clock buffer of u_dsp.u_inv.u_delay256 (214.7, 155.5)
   demb_fast    74   VDD_AO   0.81%    5.13   spare clock buffer clkbuf_spare_ao_15 (47.4, 87.8)
   ===========  ===  =======  =======  =====  ==========================================================

Level ``demb`` is held to 2.26% on VSS by its own check and to the
specification's 2.4% on the other nets. Level ``demb_fast`` is held to
2.0% on VDD_DSP and VSS and to 1.2% on VDD_AO (section 10). The worst
points of VDD_DSP and VSS lie at the FFTs' register files and at cells
in the top rows beside the macros, and those of VDD_AO at clock buffers
in the always-on column. On the worst VSS path of level ``demb`` the
flow's own solve puts 7.2 mV of its 11.4 mV in M5 and 2.7 mV in M1.

Sign-off gives the drop at each pin but not the current of each bump.
The bump currents below come from a solve of the same grid with
sign-off's resistances, the power report of the level's sign-off run
and the bump feed points (``make bump-currents``). That solve reads the
worst drop within 0.7 mV of sign-off, and the currents of each net add
up to its share of the workload power. The current of each bump is
listed below, west to east in each row. VSS bump D3, beside four DSP
macros, carries the most at both levels.

.. table:: Bump currents of the final layouts of release 3.1 at the workload's power (mA)

   ===  ======================================  ======================================
   Row  ``demb``, run 74, west to east          ``demb_fast``, run 74, west to east
   ===  ======================================  ======================================
   A    3.49  3.78  2.80  4.86  0.85  2.20      3.73  4.12  3.12  5.34  0.79  2.49
   B    8.99  8.37  11.74 14.03 10.07 6.75      9.66  9.31  13.52 16.22 11.63 7.79
   C    18.30 16.85 18.47 20.28 22.12 18.19     19.47 18.28 20.18 22.38 24.40 19.86
   D    16.08 28.25 32.04 24.19 25.21 22.68     17.32 31.01 35.02 26.54 27.79 24.86
   ===  ======================================  ======================================

The nets of the bumps are, west to east, VDD_AO and VSS in turn in row
A, VSS and VDD_DSP in turn in rows B and D, and VDD_AO, VSS, VDD_DSP,
VSS, VDD_DSP and VSS in row C. Each net's bumps carry 144.9 mA
(VDD_DSP), 170.3 mA (VSS) and 25.4 mA (VDD_AO) at level ``demb``, and
160.3, 187.4 and 27.1 mA at level ``demb_fast``.

The maps below give the worst drop in each 1.5 um square, from
sign-off's pin voltages, blue at none and red at the 15.1 mV limit,
with the scale in mV under each map. Squares where the net has no pin
are grey. Each macro's current enters the analysis at one point, so
the macros show as grey blocks. ``make level-pictures`` draws them from
the sign-off output of run 74 at both levels.

.. figure:: ../runs/img/ir_demb_VDD_DSP.png

   VDD_DSP drop, level ``demb``, release 3.1, run 74

.. figure:: ../runs/img/ir_demb_VSS.png

   VSS drop, level ``demb``, release 3.1, run 74

.. figure:: ../runs/img/ir_demb_VDD_AO.png

   VDD_AO drop, level ``demb``, release 3.1, run 74

.. figure:: ../runs/img/ir_demb_fast_VDD_DSP.png

   VDD_DSP drop, level ``demb_fast``, release 3.1, run 74

.. figure:: ../runs/img/ir_demb_fast_VSS.png

   VSS drop, level ``demb_fast``, release 3.1, run 74

.. figure:: ../runs/img/ir_demb_fast_VDD_AO.png

   VDD_AO drop, level ``demb_fast``, release 3.1, run 74

Release 1.0's drop (run 12, 113.3 mW) and the drop along each worst path
by layer are in the run record Power Grid Rework for IR Drop.

10. Timing budget
=================

At the slow corner a flop-to-flop stage has about 600 ps for logic
after the SDFHx1 clock-to-output (up to 93 ps), 33 ps of setup, 27 ps
of uncertainty, 80 ps of skew, 10 ps of clock derate and 5% on the data
path. A stage after a macro read has about 470 ps beyond its derated
access, and a path into a clock-gate enable about 450 ps. A 16 by 16
multiplier takes two stages. Placed timing at the slow corner, with
scan flops, clock gates, derates and uncertainty, may miss by at most
5% of the period (a worst slack of -44.4 ps), and the placement stage
fails beyond that.

Hold is repaired in three places. After the tree and at global route
the repair aims just under 0 ps on estimated parasitics, which mends
the ends that miss and pads none, because a positive aim there also
padded ends that met it narrowly and filled release 1.3 with 2,898
hold buffers. After routing, a stage of its own extracts the layout,
times func and shift at SS and FF from that extraction and repairs
only the ends that miss 12 ps, which is the 3 ps floor plus the largest
measured gap from the flow's extracted hold to sign-off's (8.1 ps at
the decoder registers behind in_data, in the hold trial of release 2.0,
run record Release 2.0 Hold Repair, section 4). The kit's delay cells
(HB1xp67 to HB4xp67) are used by hold repair alone. The new cells are
placed with the routed ones locked, and the wires of every changed net
are taken up and routed again. Each level allows at most 2,000 hold
cells, counted by ``make check-hold-cells``.

At the 1.25 GHz grade the same sum leaves about 525 ps for the logic
of a flop-to-flop stage. The sums of both grades are given below, with
the 5% taken on the whole data path, clock-to-output delay included.

.. table:: Flop-to-flop stage at the slow corner (ps)

   ==========================================  =========  ========
   Item                                        1.125 GHz  1.25 GHz
   ==========================================  =========  ========
   clk_eng period                              888        800
   setup                                       33         33
   setup uncertainty                           27         27
   skew                                        80         80
   clock derate                                10         10
   data path, remainder divided by 1.05        703        619
   SDFHx1 clock to output                      93         93
   logic                                       610        526
   ==========================================  =========  ========

Every other stage loses the same 84 ps (88 ps of period divided by
1.05). A stage after a macro read has about 390 ps beyond its 240 ps
derated access, against 474 ps at 1.125 GHz, and a path into a
clock-gate enable about 365 ps. The coefficient read stays one cycle at
both grades. The placement stage's limit is -40.0 ps at this grade.

The port budgets keep their absolute values at the 1.25 GHz grade, so
the block's share of each port path, which is the period less the
outside's budget, falls by 16 to 20% while the periods fall by 10%. The
shares are given below, before the setup uncertainty of the clock.

.. table:: Block's share of the port paths (ps)

   ===================  =======  ===============  =========  ========
   Ports                Clock    Outside budget   1.125 GHz  1.25 GHz
   ===================  =======  ===============  =========  ========
   in_*                 clk_eng  355              533        445
   out_*                clk_wfm  555              556        445
   pwr_*                clk_eng  445              443        355
   ===================  =======  ===============  =========  ========

The stream and handshake outputs (in_ready, pwr_ack, out_valid and
out_data) are therefore each driven by a register with at most the
reset gate behind it, and no path runs from an input port to an output
port. A combinational path from in_data to in_ready would
have 800 - 355 - 355 - 27 = 63 ps, less than one output buffer at SS.

The 1.25 GHz grade is judged against the targets below. Slack, port
skew, power, placed cells, cell area, IR drop on the worst net,
throughput and die area are held by the sign-off configuration of
level ``demb_fast``, and the project's own checks hold the rest on the
level's own final layout. The drop targets below 2.4% are the
project's own from release 2.2, and leave about 0.4 points of the
specification's limit for the typical-only macro views and the macro
power estimates.

.. table:: Targets of the 1.25 GHz grade

   ==================================================  ===========================
   Figure                                              Target
   ==================================================  ===========================
   setup, every mode and corner                        at least +20 ps
   hold, every mode and corner                         at least +3 ps
   port skew at clk_eng                                at most 20 ps
   clk_eng insertion and skew, SS, every sink          at most 310 ps and 50 ps
   clk_wfm insertion and skew, SS                      at most 130 ps and 10 ps
   hold cells                                          at most 2,000
   hold at every scan input, ideal driver, SS and FF   at least +3 ps
   SLVT share                                          at most 35% of cells
   coefficient read                                    at most five cells
   utilization of the frozen outline, spares left out  at most 54%
   power at the workload, SS                           at most 120 mW
   placed cells                                        at most 75,000
   cell area                                           at most 13,000 um2
   static IR drop, VDD_DSP and VSS                     at most 2.0% (limit 2.4%)
   static IR drop, VDD_AO                              at most 1.2% (limit 2.4%)
   global route overflow, router violations            none
   throughput                                          750 samples per 1000 cycles
   pins, outline, bump map, spare set                  as release 2.0
   ==================================================  ===========================

The layouts of release 3.1 meet every target above (run 74). Release
3.0's fast grade had missed setup (+17.2 ps), port skew (25.2 ps) and
clk_wfm insertion (137.3 ps). Its decoder's port registers were clocked
about 12 ps after the mean arrival, so hold cells on their input paths
took the setup margin, and its FIFO read side lay up to 180 um west of
the clk_wfm pin. Section 8 gives the tree and placement steps that now
take both causes.

11. Test
========

Every flop is a scan flop except the synchronizers. Flops are swapped
for their scan twins after the floorplan (keeping their threshold
flavour) and stitched by location after global placement into twelve
chains: eight over u_dsp, three over the always-on flops on clk_eng and
one over the clk_wfm flops. After the clock tree each chain is
reordered, keeping its flops, head and end, so that the flops of one
clock leaf follow each other. A link inside a leaf sees no clock skew
and needs no hold buffer. Skew between leaves had made about 4,900
scan inputs need hold buffers in release 1.0. No chain crosses a domain or a clock or ends
on a synchronizer's first stage. A DSP chain leaves its region through
a clamp of its own, and every scan_out is gated by scan_en, so it reads
0 outside shift. Every clock gate takes scan_en on its test enable.

The first flop of a chain is clocked later than the mean arrival from
which the port budgets count, so an ideal top-level driver at a scan
input missed hold (-15.1 ps at SS and -10.1 ps at FF on the release
1.2 layout). From release 2.0 each scan input passes an HB3xp67 placed
beside its port buffer, and both are held through every repair. Every
scan input must keep at least +3 ps of hold in shift at SS and FF with
ideal input transitions and a minimum input delay of 0
(``make check-scan-inputs``). The kit's clock gate passes no rising
edge in the timer once scan_en holds its test enable high, so the
check reads copies of the sequential libraries without that arc's
condition, as sign-off's timer does.

12. Spare cells
===============

12.1 Set
--------

The base layers carry spare cells, so that a fix after tape-out can be
made in metal alone. Spares are grouped in clusters, each a compact
block of regular-Vt cells with its own tie cell, created after global
placement and before the clock tree. A cluster is named
``spare_<domain>_<n>`` and its cells ``spare_<domain>_<n>_<kind>``,
with a letter after the kind where a cluster holds several
(``spare_ao_16_aoi22c``). The clusters are listed below.

.. table:: Spare clusters

   =========  ========  ====================================================  =========
   Domain     Clusters  Places                                                Clock
   =========  ========  ====================================================  =========
   VDD_DSP    15        grid of 5 by 3 over the DSP fence below its macros    clk_dsp
   VDD_AO     12        grid of 6 by 2 over the strip                         clk_eng west of the FIFO read side, clk_wfm east of it
   VDD_AO     4         column east of the coefficient macros                 clk_eng
   VDD_AO     2         tracker record queue (entry and head registers)       clk_eng
   VDD_AO     2         tracker output multiplexer (drivers of the FIFO       clk_eng
                        write data)
   VDD_AO     1         FIFO write port (staged write register)               clk_eng
   VDD_AO     1         FIFO read side (read data register)                   clk_wfm
   =========  ========  ====================================================  =========

Each cluster takes the emptiest place near its grid point or unit,
judged from the cell area after global placement, so legalization
pushes the least logic aside: within 10 um in the densely placed DSP
region and within 2 um in the sparsely placed always-on region
(section 7.2). Every always-on unit (the
packet decoder, tracker, bypass, output FIFO, sequencer, and each of
the two clamp rows) has a cluster within 20 um of its centre, and the
floorplan check holds the placed design to that rule.

12.2 Mix
--------

A cluster holds the cells below. The always-on mix carries more AOI22
and inverters than the DSP mix, because the first planned change
(section 12.4) is mostly a multiplexer of registers by a pointer, and
the four clusters at the tracker hold that change twice over.

.. table:: Cells of one cluster

   ==========  =========================  =========  ==========
   Kind        Cell                       Always-on  DSP
   ==========  =========================  =========  ==========
   flop        SDFHx1_ASAP7_75t_R         2          2
   nand2       NAND2xp5_ASAP7_75t_R       2          2
   nand3       NAND3xp33_ASAP7_75t_R      1          1
   nand4       NAND4xp25_ASAP7_75t_R      1          1
   nor2        NOR2xp33_ASAP7_75t_R       2          2
   nor3        NOR3xp33_ASAP7_75t_R       1          1
   nor4        NOR4xp25_ASAP7_75t_R       1          1
   aoi21       AOI21xp5_ASAP7_75t_R       1          1
   aoi22       AOI22xp5_ASAP7_75t_R       4          2
   oai21       OAI21xp5_ASAP7_75t_R       1          1
   oai22       OAI22xp5_ASAP7_75t_R       2          2
   inv         INVx2_ASAP7_75t_R          3          2
   xnor2       XNOR2xp5_ASAP7_75t_R       1          1
   buf         BUFx4f_ASAP7_75t_R         1          1
   tielo       TIELOx1_ASAP7_75t_R        1          1
   total                                  24         21
   ==========  =========================  =========  ==========

The set has 22 always-on clusters (528 cells, 44 flops) and 15 DSP
clusters (315 cells, 30 flops), 843 cells in all. That is 1.2% of the
71,195 placed cells of level ``demb`` and 1.1% of the 74,710 of level
``demb_fast``, both of release 3.1.1 (run 80). Spares count in
the placed cells, the cell area and the power, and apart in the size
figures. The floorplan check leaves them out of the utilization figure,
as it leaves out the layout's other added cells.

12.3 Ties and clocks
--------------------

Every gate input and every flop's D, SI and SE is tied low by the
cluster's own TIELOx1, on the cluster's supply. Outputs are open. Gates
and tie cells are dont_touch in every later stage, and their tie nets
too. Spare flops are clocked sinks of the tree, so that a flop wired in
later already has a balanced clock: always-on flops hang on the
ungated clk_eng net (clk_wfm beside and east of the FIFO read side),
and DSP flops on the DSP root gate's output. The tree builder balances
them with the other sinks, and the clock check counts them. Spare
flops are on no scan chain. From release 2.0 the always-on flops on
clk_eng are hung on the tree after it is built (section 8).

12.4 Sizing by the first change
-------------------------------

The always-on mix and the clusters at the tracker were sized in
release 1.2 by mapping the change of section 13 onto the spares of a
candidate base, routing it and timing it at both corners. The mapping
used 16 spares: six inverters, seven AOI22, one NAND3 and two NAND2,
with no existing cell moved and no path of the base given a deeper
cone. The four clusters at the tracker hold that change twice, and the
mix stays as sized from release 2.0 on, where the change is part of
the RTL and the spares are free for the next one.

12.5 Base layers
----------------

The base layers of a release are recorded as a digest of every cell's
name, master, place and orientation, fill included, computed from the
final DEF by ``scripts/base_digest.py``, one file for each level
(``signoff/demb_base.digest`` and ``signoff/demb_fast_base.digest``),
so that either grade can take a metal-only change.
``make check-base-digest`` compares a rebuilt layout with the digest of
its level and fails on any difference, and
``make check-base-digest-negative`` shows that it fails on a copy with
one cell moved. The digests hold the layouts of release 3.1, with
561,118 cells at level ``demb`` and 551,145 at level ``demb_fast``,
written from run 73 (the layouts of commit c31bd13), and the layouts of
run 74 match both. Once a
metal-only change is planned, the base's RTL and layout inputs stay as
released, so that make rebuilds these base layers, and the change is a
script on the base database.

13. Coefficient-set status bit
==============================

Status beat bit 21 carries the coefficient set of a DSP record and 0
for a bypass record, so that the waveform processor can tell which
fixture calibration produced a record (Interface Specification,
section 3). In the tracker the bit is entry_set at the head pointer,
gated by head_dsp, with no register added. Bits 23:22 stay reserved
and 0. In the cases of release 1.2 only bit 21 of the status beats of
DSP records on set 1 changes (one beat in coef_race, one in
malformed). The set_status and set_bypass cases alternate DSP records
on both sets with bypass records, one of them with L = 0 and a header
on set 1, and reload the standby set between records. The testbench
runs set_status after coef_race in one run (``+also=set_status``,
since sign-off allows twelve runs) and checks bit 21 of every status
beat against the set and path of its record.

The bit is part of the RTL, the model and the cases from release 2.0
on. Release 1.3 made the same change in metal on the base layers of
release 1.2: 16 always-on spares wired through 36 nets, routed with
every other net held, and signed off as a level of its own with its
frozen base layers (the run record of that change gives the mapping
and figures). Release 1.2 drives 0 in bit 21. Each of these releases
is rebuilt from its own commit, as the Cacique-DEMB Release History
describes in section 1.
