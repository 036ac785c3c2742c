..  ==========================================================================
..  spec_alignment.rst    Alignment datapath: aligner and correlator
..  ==========================================================================

5.2 Alignment
-------------

The aligner removes the fractional part of the loopback delay. Its cubic
Farrow interpolator works on the four-sample loopback window that the reader
streams around the integer delay D, and an early-late timing loop steers the
fraction mu during the settle pass. In the two statistics passes mu is held,
the same three multiplier pairs form the on-time interpolant y(mu), and the
correlator accumulates sum words 15 to 29 from it. Both units sit inside
``iqc_capture_reader`` and run on ``clk_core``. The reference model is
``model/iqc_align.py``, and every format below is bit-exact with it.

5.2.1 Stream and pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~

Edges are counted from the edge that launches the loopback read on port B
(edge 0). The stream registers are valid after edge 2. The aligner takes a
settle sample into its coefficient registers at edge 3 and writes mu updated
from it at edge 12, within the specification's limit of 14. The phase
reference of the sample is vectored from edge 2 on, one CORDIC stage an edge
(section 5.2.3). The schedule of one sample is given below.

.. table:: Pipeline of one sample

   ======  ====================================  ====================================
   Edge    Settle pass                           Statistics passes
   ======  ====================================  ====================================
   2       A_(k-2) half-turned and vectored      stream registers loaded
           (stage 0), stream registers loaded
   3       c1 to c3, 3 c3 and 2 c2, mu taken,    c1 to c3, mu taken
           reference stepped, vectoring stage
           1, TX half-turned and turned by
           stage 0
   4       rows of 3 c3 m + 2 c2 reduced,        rows of c3 m + c2 reduced
           vectoring stage 2, TX stage 1
   5       a = 3 c3 t + 2 c2, vectoring stage    a = c3 t + c2
           3 (d_4), TX stage 2
   6       rows of a m + c1 + c3 / 4 reduced,    rows of a m + c1 reduced
           TX stages 3 and 4
   7       b = a t + c1 + c3 / 4                 b = a t + c1
   8       rows of b r reduced                   rows of b m6 + y(0) reduced
   9       timing error e                        y(t) before saturation
   10      loop terms                            y(mu) to the correlator
   11      integral and loop step                correlator product rows, DC sums
   12      mu written                            p_k and G accumulated
   13      mu restored if out of range           sums resolved, edges 13 and 14
   ======  ====================================  ====================================

A settle sample k therefore meets the mu that holds the updates of samples 0
to k - 10. The stream must meet these rules, which the model assumes:

- ``strm_valid`` is high only in the three passes, and for every cycle from
  ``strm_first`` to ``strm_last`` of a pass. The vectoring of the phase
  reference starts one cycle ahead of its sample and depends on this.
- At least 10 idle cycles separate the last settle sample from the first
  sample of pass A, so pass A starts with the final mu. Passes A and B may follow each
  other directly.
- ``quadrant``, ``tx_absum``, ``lb_absum`` and ``align_cfg`` are static from
  one cycle before the first settle sample to the end of pass B.

``mu`` and ``lock_lost`` are final after edge 13 of the last settle sample.
The sum words are final after edge 12 of the last sample of pass B and are
held until the first settle sample of the next block enters the stream
registers, when all of them clear.

A core reset clears mu, ``lock_lost`` and the pipeline valid bits. The
datapath registers and the sums have no reset, so the sum words are defined
only from the first settle sample of a block on.

5.2.2 Interpolator
~~~~~~~~~~~~~~~~~~

The interpolator is the cubic Lagrange polynomial through the window
y(-1) = y(n+D-1), y(0), y(1), y(2), evaluated at t = mu. Its coefficients are
formed by shifts and adds at six times their value, per component:

    c1 = -2 y(-1) - 3 y(0) + 6 y(1) - y(2)

    c2 = 3 y(-1) - 6 y(0) + 3 y(1)

    c3 = -y(-1) + 3 y(0) - 3 y(1) + y(2)

    y(t) = y(0) + (c1 t + c2 t^2 + c3 t^3) / 6

The Lagrange form is used because the early and late points lie on both
sides of y(0). It passes through all four samples, so the point at t - 1/2 is
still interpolated when t is negative.

Each multiplication by t uses m = mu_acc[28:17], mu in units of 2^-11 sample.
A Horner step on an operand v with addend u is

    h(v, m, u) = floor((v m + 2^10 + u 2^11) / 2^11)

that is, the product rounded half up at 2^-11 and the addend added exactly.
The on-time interpolant of the statistics passes is

    a = h(c3, m, c2)

    b = h(a, m, c1)

    y(mu) = saturate12(floor((b m6 + 2^13 + y(0) 2^14) / 2^14))

    m6 = floor((5461 m + 2048) / 2^12)

where m6 is t/6 in units of 2^-14, taken from the held mu one cycle after it
is written.

Every multiplication is built as radix-4 Booth rows of the multiplier (m,
m6 or r), each row with its sign bit inverted so that no sign extension is
needed. The rows, the addend, the rounding constant and the constant left by
the inverted signs are reduced by full adders to a sum and a carry word,
which are registered. The next edge adds the two words in one carry-propagate
adder. A Horner step therefore costs one reduction and one adder, and the
result is exact, so the format above is unchanged. The flow otherwise builds
every multiplier row as a prefix adder, which costs about 40% more cells.
The formats are listed below.

.. table:: Interpolator formats

   ==================  =========  ===================================================
   Quantity            Bits       Format
   ==================  =========  ===================================================
   y(-1) to y(2)       12         loopback LSB, from ``strm_y``
   c1, c2, c3          16         six times the coefficient, exact
   m                   12         mu in units of 2^-11 sample, mu_acc[28:17]
   m6                  14         t/6 in units of 2^-14
   a                   18         settle 3 c3 t + 2 c2, statistics c3 t + c2
   b                   18         settle 6 (y(t+1/2) - y(t-1/2)), statistics c1 + a t
   y(mu)               12         loopback LSB, saturated to -2048 to 2047
   ==================  =========  ===================================================

5.2.3 Early-late detector
~~~~~~~~~~~~~~~~~~~~~~~~~

In the settle pass the second Horner step gives six times the early-late
difference directly from the coefficients:

    a = h(3 c3, m, 2 c2)

    b = h(a, m, c1 + floor((c3 + 2) / 4))

The loopback carries the loopback gain g, so the TX sample must be turned
by the phase of g before the product. That phase is measured in the settle
pass itself, from the on-time sample y(0) and the signs of the TX sample:

    A_k = A_(k-1) + y(0) conj(sgn x)

where sgn is +1 or -1 in each component, +1 at zero. The sign data keep the
phase of the correlation for a Gaussian TX and need no multiplier. A_(-1) is
a seed of 256 in the direction (sI - j sQ) of conj(C(D)), with sI and sQ the
signs of the quadrant of C(D) (section 5.1), so the first samples are turned
by the quadrant until the measured reference takes over. The components of A are 22-bit signed
numbers, which cannot overflow in a pass of 444 samples.

Settle sample k is turned by the angle of A_(k-2), where A_(-2) = A_(-1)
is the seed. Taking the reference one sample earlier lets its vectoring start at
edge 2, before sample k - 1 has been added, so that no edge carries more than
one 24-bit micro-rotation. The angle of a sum over hundreds of samples moves
little in one sample, and the bounds of section 5.2.10 keep their margins. A
CORDIC in vectoring mode finds the angle as a half turn h and five
directions d_0 to d_4:

- If Re A < 0, h = 1 and both components of A are replaced by their ones'
  complement (-Re A - 1 and -Im A - 1), else h = 0.
- For i = 0 to 4, d_i = +1 if Im A >= 0, else -1, and A is replaced by
  A (1 - j d_i 2^-i), each shift floored.

The ones' complement turns A by 180 degrees to within one LSB and needs no
adder. After it, A lies within 90 degrees of the real axis, which the five
stages cover. The vectoring works on 24-bit components. The TX sample takes
the same half turn, also as a ones' complement, and the rotations
x (1 + j d_i 2^-i) in the same order, with floored shifts, in 14-bit
components. This gives r, and

    e = r_I b_I + r_Q b_Q

is the 31-bit timing error. The angle of r is within atan(2^-4), 3.6
degrees, of the angle of A for every loopback phase, and the CORDIC gain is
1.6468 whatever the angle. The detector gain is therefore the same at every
loopback phase, and the loop gains of section 5.2.4 apply unchanged. The
stages and their edges are listed below.

.. table:: Phase reference and rotation

   ======  ===================================================
   Edge    Step
   ======  ===================================================
   2       A_(k-2) half-turned and vectored through stage 0
   3       A stepped with sample k, vectoring stage 1, x
           half-turned and turned by stage 0
   4       vectoring stage 2, x turned by stage 1
   5       vectoring stage 3 for the sign of d_4, x turned by
           stage 2
   6       x turned by stages 3 and 4, r into the multiplier
           operand of edge 7
   ======  ===================================================

The vectoring of the seed is a constant of the quadrant. Samples 0 and 1
take it in place of the vectoring of the reference register, which still
holds the previous block at their edge 2.

A does not depend on the fractional delay, so the reference has the phase
of g plus the phase of the TX autocorrelation at the fraction. For a TX
whose spectrum is symmetric about zero frequency the second term is zero.
For an asymmetric spectrum it is about 2 pi times the mean frequency times
the fraction, and it does not depend on the loopback phase.

5.2.4 Loop filter
~~~~~~~~~~~~~~~~~

The detector gain grows with the product of TX and loopback amplitude. The
loop gain is normalized by shifts taken from the bit positions of the two
absolute sums of the first coarse pass:

    L = msb(tx_absum) + msb(lb_absum)

    shift = clamp(L - base, -15, 15)

with msb(0) = 0 and one base for each of the four gains. A positive shift
divides, a negative shift multiplies:

    term(e, shift) = saturate30(floor(e 2^-shift))

For settle sample j the integral is updated at edge 11 and mu_acc at edge 12:

    integral = integral + term(e_j, shift_ki)

    mu_acc   = mu_acc + term(e_j, shift_kp) + integral

where the acquisition shifts apply while fewer than ``ALIGN_CFG2`` settle
samples have been taken and the tracking shifts after that. The first settle
sample clears the integral, the sample count and ``lock_lost``, and sets
mu_acc to zero (or to the manual mu). mu_acc is a signed 29-bit number in
units of 2^-28 sample, and ``mu`` is mu_acc[28:13].

mu_acc takes every sum at edge 12. A sum outside [-1, 1) is undone at edge 13,
which restores the last mu in range and sets ``lock_lost``, so ``mu`` shows
the rejected sum for one cycle. The flag holds until the next block, and from
then on mu is frozen. The integral is written
one edge ahead of mu and takes the terms of two more samples after the one
that failed before it freezes, which keeps it within 32 bits. The formats are
listed below.

.. table:: Loop formats

   ==================  =========  ===================================================
   Quantity            Bits       Format
   ==================  =========  ===================================================
   e                   31         signed, six times loopback LSB times TX LSB
   loop terms          30         saturated, units of 2^-28 sample
   integral            32         units of 2^-28 sample
   loop step           33         proportional term plus integral
   mu_acc              29         units of 2^-28 sample, [-1, 1)
   mu                  16         units of 2^-15 sample, to ``blk_mu``
   ==================  =========  ===================================================

With the reset settings a block at typical level (L = 35) gives
proportional shifts of -1 in acquisition and 1 in tracking, and integral
shifts of 13 and 15. The integral gain is kept far below the proportional
gain because the delay is constant within a block.

5.2.5 Correlator
~~~~~~~~~~~~~~~~

The correlator holds two complex 12x12 multipliers. Each takes y(mu) and one
TX sample, with y(mu) Booth-coded for both. The TX samples are delayed by 8
cycles to meet the interpolant of the same sample. Pass A correlates with
x(n) and x(n-1), pass B with x(n-2) and x(n-3).

The first multiplier forms y x and y conj(x), so it keeps its four real
products apart as sum and carry words at edge 11. At edge 12 each of its
accumulators adds two of them, with a product subtracted as the inverted
words plus 2. The second multiplier forms y x only and reduces the rows of
both real products of Re and of Im in one tree each, so its accumulators add
one word pair.

Every accumulator is carry-save, a sum word and a carry word of 34 bits. At
edge 12 the two accumulator words, the product words and the negation
constant are reduced to two words by rows of full adders, and no carry
propagates inside the loop. Both words wrap at 2^34, which loses nothing
because the pair is only ever read as its sum modulo 2^34. The words are
kept 34 bits wide because a pair cannot be sign-extended before it is
resolved. In a cycle without a product the low half (bits 16:0) and the high
half of each pair are added separately, and the carry out of the low half
stays in bit 17 of the carry word. Two such cycles leave the carry word at
zero and the sum word equal to the sum. The datapath clock runs for two
cycles after the last product for this.

Pass A and pass B share the compressors, p_0 with p_2 and p_1 with p_3. The
compressors always add into the pass sums. When the first interpolant of
pass B arrives, the pass sums (with the last product of pass A added) are
copied to held sums, both words, and cleared. The held sums never accumulate
and are resolved in the next two cycles. The held sums give words 15 to 18
and the pass sums give words 19 to 22. No pass select lies between a sum
register and its compressor, so the fan-out of the select stays off the
accumulation path. The sums over n = 3 to 446 are the words below, read
through ``corr_sum_sel`` and ``corr_sum_data`` (sign-extended to 48 bits,
zero for other selects).

.. table:: Sum words

   ======  =========================  ======  =====
   Word    Sum                        Pass    Bits
   ======  =========================  ======  =====
   15, 16  p_0 = sum y(mu) x(n)       A       34
   17, 18  p_1 = sum y(mu) x(n-1)     A       34
   19, 20  p_2 = sum y(mu) x(n-2)     B       34
   21, 22  p_3 = sum y(mu) x(n-3)     B       34
   23, 24  G = sum y(mu) conj(x(n))   A       34
   25, 26  DCx = sum x(n)             A       21
   27, 28  DCy = sum y(mu)            A       21
   29      count of pass A samples    A       10
   ======  =========================  ======  =====

Re comes before Im in every pair. No sum can overflow for a pass of up to 512
samples.

``corr_sum_data`` delivers the sum word alone, so a word is valid only once
its carry word is zero. The events that bound the first read of a block are
listed below, in edges from the loopback read of the last sample of pass B.

.. table:: Read after resolve

   ======  ===========================================================
   Edge    Event
   ======  ===========================================================
   12      last product accumulated
   13      low halves resolved, carries out kept in the carry words
   14      high halves resolved, every carry word zero
   15      ``blk_valid`` raised by the reader
   16      solver started by the stat store
   17      first block word taken into the solver's ``block_data``
   ======  ===========================================================

The word taken at edge 17 must be resolved by edge 16, so the sums are
resolved with a margin of 2 cycles, for any solver program. The held sums
are resolved 444 cycles earlier, two cycles after the first interpolant of
pass B.

5.2.6 Registers
~~~~~~~~~~~~~~~

The timing loop is set by ``ALIGN_CFG0`` to ``ALIGN_CFG3``. Their reset
values are ``ALIGN_CFG_RESET`` in ``rtl/iqc_align_pkg.sv``, a flat 128-bit
constant that holds ALIGN_CFGi in bits [32 i + 31 : 32 i]. Bits not listed
have no function. The fields are listed below.

.. table:: ALIGN_CFG fields

   ============  ======  ========================  =====  =======================================
   Register      Bits    Field                     Reset  Use
   ============  ======  ========================  =====  =======================================
   ALIGN_CFG0    5:0     kp base, acquisition      36     proportional shift L - base
   ALIGN_CFG0    21:16   kp base, tracking         34
   ALIGN_CFG1    5:0     ki base, acquisition      22     integral shift L - base
   ALIGN_CFG1    21:16   ki base, tracking         16
   ALIGN_CFG2    8:0     acquisition samples       150    settle samples with acquisition gains
   ALIGN_CFG3    15:0    manual mu                 0      units of 2^-15 sample
   ALIGN_CFG3    31      manual                    0      1 holds mu at the manual value
   ============  ======  ========================  =====  =======================================

A larger base gives a larger gain. With the manual bit set, mu is the manual
value for the whole block, the loop is not updated, and ``lock_lost`` stays
low. This allows the interpolant to be checked at a known delay.

5.2.7 Unit ports
~~~~~~~~~~~~~~~~

``iqc_capture_reader`` connects the stream to both units and ``pipe_busy``,
``interp_valid``, ``interp_pass_b`` and ``interp_y`` from the aligner to the
correlator. Both units take ``clk``, ``rst_n`` and ``scan_en`` and clock their
datapath through one ``iqc_clock_gate`` each, enabled while samples are in
flight. The ports of the aligner are listed below.

.. table:: iqc_aligner ports

   ====================  ====  ===  ===================================================
   Port                  Bits  Dir  Meaning
   ====================  ====  ===  ===================================================
   strm_valid            1     in   stream sample valid
   strm_phase            2     in   0 settle, 1 statistics pass A, 2 pass B
   strm_first            1     in   first sample of a pass
   strm_x                24    in   {Q, I} x12(n)
   strm_y                96    in   {y(n+D+2), y(n+D+1), y(n+D), y(n+D-1)}
   quadrant              2     in   quadrant of C(D), seeds the phase reference
   tx_absum, lb_absum    32    in   absolute sums of the first coarse pass
   align_cfg             128   in   ALIGN_CFG3 to ALIGN_CFG0, ALIGN_CFG0 in [31:0]
   mu                    16    out  fractional delay, units of 2^-15 sample
   lock_lost             1     out  mu left [-1, 1) in this block
   pipe_busy             1     out  a sample is in edges 3 to 9
   interp_valid          1     out  y(mu) of a statistics sample is valid
   interp_pass_b         1     out  that sample belongs to pass B
   interp_y              24    out  {Q, I} y(mu)
   ====================  ====  ===  ===================================================

The correlator takes ``strm_valid``, ``strm_phase``, ``strm_first``,
``strm_x`` and ``strm_xd`` of the stream, the four aligner outputs above and
``corr_sum_sel``, and drives ``corr_sum_data``. It also takes ``blk_valid``
of the reader, which only its assertion reads. ``strm_last`` is not used by
either unit.

5.2.8 Assertions
~~~~~~~~~~~~~~~~

``iqc_aligner`` carries the assertions of the loop latency, since the
testbench cannot observe it. A settle sample in the stream registers must
reach the mu write stage exactly ``MU_WRITE_EDGE - 3`` edges later, and
``MU_WRITE_EDGE`` (12) must not exceed ``LOOP_LIMIT_EDGES`` (14).
``iqc_correlator`` asserts that every carry word is zero in each cycle in
which ``blk_valid`` is high, so a block is never presented with a word that
is not resolved. Icarus does not parse these properties, so it must be run
with ``-gsupported-assertions``. Verilator checks them with ``--assert``.

5.2.9 Convergence
~~~~~~~~~~~~~~~~~

The timing loop was run in the model on band-limited Gaussian TX that fills
0.6 of the sample rate, with loopback gain 0.9, an image of -34 dB, a DC
offset and loopback noise of 1 LSB rms. Each delay was run at loopback
phases of 0 to 315 degrees in steps of 45 and at two TX levels 12 dB apart
(6000 and 1500 LSB rms a component, 15 and 27 dB below full scale). The
command is

    python3 model/iqc_align.py 0.6

and the results with the reset settings are listed below (mu range and worst
error over the eight phases, in samples).

.. table:: Convergence at 0.6 band

   ========  =====  ==  ======  ======  ======  =====  ====
   Level     Delay  D   Target  mu min  mu max  Worst  Lost
   ========  =====  ==  ======  ======  ======  =====  ====
   0 dB      0.0    0   0.000   -0.110  -0.093  0.110  0
   0 dB      0.3    0   0.300   0.217   0.242   0.083  0
   0 dB      1.0    1   0.000   -0.104  -0.095  0.104  0
   0 dB      1.6    2   -0.400  -0.428  -0.422  0.028  0
   0 dB      62.0   62  0.000   -0.104  -0.094  0.104  0
   0 dB      62.4   62  0.400   0.342   0.367   0.058  0
   0 dB      63.0   63  0.000   -0.107  -0.097  0.107  0
   0 dB      63.7   63  0.700   0.733   0.792   0.092  0
   -12 dB    0.0    0   0.000   -0.113  -0.092  0.113  0
   -12 dB    0.3    0   0.300   0.206   0.246   0.094  0
   -12 dB    1.0    1   0.000   -0.104  -0.087  0.104  0
   -12 dB    1.6    2   -0.400  -0.424  -0.417  0.024  0
   -12 dB    62.0   62  0.000   -0.106  -0.089  0.106  0
   -12 dB    62.4   62  0.400   0.339   0.363   0.061  0
   -12 dB    63.0   63  0.000   -0.109  -0.090  0.109  0
   -12 dB    63.7   63  0.700   0.746   0.801   0.101  0
   ========  =====  ==  ======  ======  ======  =====  ====

All 128 blocks lock with the same gains at both levels. The worst error is
0.113 sample and the mean error is -0.060 sample. The spread over the eight
phases of one delay is at most 0.06 sample, so the error follows the signal
and the fraction, not the loopback phase. Most of it comes from the
interpolator. The early point lies in the outer segment of the window and
the late point in its centre, so their interpolation errors differ and the
zero of the detector falls about 0.1 sample early at integer delays. Over
444 samples the detector sum at zero error also keeps a remainder that
depends on the block.

The same command with a band of 0.8 gives a worst error of 0.164 sample and
a mean error of -0.083 sample, and with a band of 0.3 a worst error of 0.297
sample and a mean error of -0.045 sample, with no block losing lock. At 0.3
the detector gain falls by about four, and the loop has not fully settled
within the pass for fractions near 0.7. The normalization follows the signal
amplitude only, not its bandwidth.

A TX whose spectrum is not symmetric about zero frequency moves the zero of
the detector by the phase that the reference takes from the fraction (section
5.2.3). In the top-level testbench, whose TX is eight tones at random
frequencies within 0.18 of the sample rate on either side of zero, run
``test=phase`` at a delay of 23.35 samples from the DAC output settles at
D = 23 with D + mu from 0.072 to 0.107 sample early at loopback phases of 0,
90, 180 and 270 degrees.

5.2.10 Settled error and image
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The settled error is the magnitude of D + mu - delay at the end of the
settle pass of a block. The loop restarts in every block and settles within
its pass of 444 samples. The image level is the residual image over the band after the
pre-corrector, averaged in power over the last four of twelve blocks of the
closed calibration loop of the reference model. Under the conditions below
the two bounds hold at every loopback phase and at every delay from 0 to 63
samples.

.. table:: Bounds

   =====================  ===========  ==========================================
   Quantity               Bound        Name in ``model/iqc_align.py``
   =====================  ===========  ==========================================
   settled error          0.15 sample  ``BOUND_ERROR``, in every block
   image level            -38 dB       ``BOUND_IMAGE_DB``, blocks 9 to 12 of 12
   =====================  ===========  ==========================================

The conditions are those of the closed loop of ``model/iqc_model.py`` and are
listed below.

.. table:: Conditions of the bounds

   ==========================  ================================================
   Condition                   Value
   ==========================  ================================================
   TX                          band-limited Gaussian, 0.6 of the sample rate,
                               4000 LSB rms a component (16-bit input)
   Loopback gain               0.22 from DAC LSB to loopback LSB, phase 0 to
                               315 degrees in steps of 45
   Loopback SNR                about 53 dB (noise 0.5 LSB rms a component)
   Image before correction     -26.4 dB (four image taps of the model)
   LO leakage                  14 - 9j DAC LSB
   Settings                    reset values of ALIGN_CFG and SOLVE_CFG
   Blocks                      12, the image taken over blocks 9 to 12
   ==========================  ================================================

The table below is printed by

    python3 model/iqc_align.py bound

which runs each case with its own TX record and ends with BOUND PASS, or with
BOUND FAIL and exit status 1 when a bound is missed or a block loses lock.
The first table gives the worst settled error over the twelve blocks in
samples, with the loopback phase in degrees across.

.. table:: Settled error against the bound of 0.15 sample

   ======  ======  ======  ======  ======  ======  ======  ======  ======
   Delay        0      45      90     135     180     225     270     315
   ======  ======  ======  ======  ======  ======  ======  ======  ======
   0.0      0.105   0.106   0.105   0.108   0.112   0.105   0.104   0.108
   0.3      0.099   0.094   0.090   0.090   0.091   0.102   0.097   0.090
   1.0      0.108   0.104   0.109   0.107   0.111   0.106   0.107   0.107
   1.5      0.024   0.042   0.035   0.028   0.028   0.029   0.033   0.050
   62.0     0.105   0.103   0.105   0.107   0.111   0.106   0.111   0.104
   62.5     0.041   0.032   0.031   0.043   0.042   0.040   0.032   0.030
   63.0     0.107   0.103   0.109   0.110   0.105   0.116   0.109   0.105
   63.4     0.078   0.075   0.076   0.064   0.068   0.067   0.066   0.065
   ======  ======  ======  ======  ======  ======  ======  ======  ======

The second table gives the image level in dB against the bound of -38 dB.

.. table:: Image level against the bound of -38 dB

   ======  ======  ======  ======  ======  ======  ======  ======  ======
   Delay        0      45      90     135     180     225     270     315
   ======  ======  ======  ======  ======  ======  ======  ======  ======
   0.0      -47.0   -43.6   -47.1   -46.7   -46.2   -46.6   -47.7   -43.9
   0.3      -48.6   -46.8   -44.9   -44.7   -47.8   -48.1   -48.3   -46.2
   1.0      -49.4   -49.3   -50.7   -49.2   -53.4   -50.2   -47.4   -51.7
   1.5      -44.3   -50.6   -45.7   -50.8   -42.6   -48.6   -45.3   -46.1
   62.0     -54.1   -44.5   -44.5   -47.4   -48.5   -44.2   -49.0   -49.3
   62.5     -44.0   -45.5   -44.5   -50.0   -45.5   -41.3   -43.3   -51.8
   63.0     -51.2   -55.0   -44.1   -43.6   -45.5   -53.8   -48.8   -48.4
   63.4     -41.0   -46.9   -43.7   -45.4   -54.3   -51.6   -50.1   -50.1
   ======  ======  ======  ======  ======  ======  ======  ======  ======

The worst settled error is 0.116 sample, a margin of 0.034 sample, and the
worst image level is -41.0 dB, a margin of 3.0 dB. No block loses lock. The
image level varies by block because the estimate of each block carries
noise. At fractions near one half the settled error is below 0.06 sample,
but the image is no lower than at integer delays, because the cubic
interpolator is least exact midway between samples. The timing error still
costs image rejection. At a delay of 17.35 samples the mean image of blocks
9 to 12 is -51.8 dB with the loop (``python3 model/iqc_model.py``) and
-57.1 dB with the loop bypassed and the true fraction used
(``python3 model/iqc_model.py --ideal-timing``).

The top-level testbench run ``test=delay_edge`` closes the same loop on the
RTL with the loopback delayed from the DAC output by 63.0 samples for 12
blocks and by 62.5, 63.4 and 61.5 samples for 4 blocks each, at 270 degrees.
Every block gives result 0 with a settled error within 0.109 sample, and the
image is -47.7 to -50.8 dB over the last blocks.

5.2.11 Size
~~~~~~~~~~~

The cell counts below come from a Yosys run of each unit alone that follows
the block's synthesis flow (``read_slang``, ``synth -flatten`` with the
Kogge-Stone adder map, ABC area script on the slow library), including
buffers and flip-flops. Before is the version with multipliers split into
6-bit halves and joined by an extra adder.

.. table:: Cell counts

   ==================  ======  ======  ==========
   Unit                Before  After   Flip-flops
   ==================  ======  ======  ==========
   ``iqc_aligner``     16,835  14,086  1,115
   ``iqc_correlator``  15,168  12,462  1,083
   ==================  ======  ======  ==========

The multipliers take about two thirds of both units. At the slow corner with
ideal wires the aligner has 2.1 ns of slack. With the clock uncertainty of
the specification and ``repair_design`` on estimated wires, the worst slack of
the correlator alone is 2.2 ns.

The counts above also predate the carry-save accumulators. Run alone with
the flow's synthesis steps, the correlator with one carry-propagate add in
each accumulator has 13,024 cells, 1,083 of them flip-flops, and the
carry-save version has 15,738 cells, 1,405 of them flip-flops. OpenSTA on
these netlists, at the slow corner with an ideal clock and no wires, gives
the worst arrival at an accumulator register as 4.24 ns before and 2.93 ns
after. The worst arrival of the unit is then 3.01 ns, at the image product
registers.

The aligner counts above predate the phase reference and the CORDIC
stages, and the flow's script has not been run on them since. A Yosys run of
the aligner alone with the same steps and the assertions removed gives 17,715
cells, of which 1,369 are flip-flops. A plain run (``synth -flatten``,
``dfflibmap`` and ``abc`` on the slow library, without the adder map) gives
13,891 cells. OpenSTA on the first netlist, at the slow corner with ideal
clocks and no wires, finds the longest register-to-register path at 4.24 ns,
from the reference register through vectoring stage 0. Stream inputs taken
at zero delay reach the aligner registers within 4.36 ns, the longest being
the Farrow coefficients of edge 3.
