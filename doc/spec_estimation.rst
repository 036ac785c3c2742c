..  ==========================================================================
..  spec_estimation.rst    Estimation datapath: stat store and solver
..  ==========================================================================

5.3 Estimation
--------------

The stat store takes each block that the reader presents, removes from its sums
the known effect of the set that was in force during capture and the block's
own loopback gain, and merges the result into the 30 bins of the block's chain
and state with exponential forgetting. The solver, which sits inside the stat
store, then solves the merged statistics for the transmitter's image taps and
LO leakage, smooths the set in force toward the inverse and writes it to the
chain's table entry. Both run on ``clk_core``. The function ``run_block`` of
``model/iqc_estimate.py`` is the bit-exact reference for this section, and
``model/iqc_model.py`` runs the whole block in the closed loop.

5.3.1 Estimation model
~~~~~~~~~~~~~~~~~~~~~~

The transmitter is modelled as

    s(n) = z(n) + sum over k = 0..3 of v_k conj(z(n-k)) + c

where z is the DAC signal, v_0 to v_3 the image response and c the LO leakage.
With the pre-corrector of the interface specification (section 3.1) in front
of it, the image left at the output is exactly w_k + v_k, so the target taps
are w_k = -v_k. The DC left is d + c + conj(d) sum v_k, and the target
d = -c, taken again at every block, converges to the exact solution because
c is estimated together with the set in force.

The loopback is y(mu)(n) = g s(n) for an unknown complex gain g. Referred to
the engine's TX sample x = x12, the residual y/g - x is regressed on the
regressors conj(x(n-k)) and 1. The normal equations are A theta = b with

    A[k][j] = R_(j-k), A[k][4] = DCx, A[4][4] = N,  R_(-m) = conj(R_m)

and theta = (v_0, v_1, v_2, v_3, c). Each block is made independent of its own
loopback gain and of the set (w, d) in force during its capture before it is
merged:

    h = R_0 / G

    b_k = h p_k - P_k - sum over j of A[k][j] w_j - DCx d / 16

    b_dc = 16 (h DCy - DCx - conj(DCx) sum over j of w_j) - N d

h removes the gain and phase of the loopback, so blocks taken with different
g (a chain that leaves a band and comes back with another loopback phase) add
consistently. P_k removes the pseudo-correlation of the finite block, which
would otherwise bias every estimate. The DC terms are in units of the input
LSB (x16), the unit of d.

The merged system is solved after the DC unknown has been eliminated. Every
sum below is a merged bin:

    m_x = DCx / N,  m_b = b_dc / (16 N),  q = abs(DCx)^2 / N

    M[k][j] = R_(j-k) - q,  M[k][k] = R_0 - q + lambda,  b'_k = b_k - DCx m_b

    M v = b',  c = m_b - conj(m_x) sum over k of v_k

with the diagonal loading lambda = R_0 2^-L. The target set is w_k = -v_k in
units of 2^-15 and d = -16 c in input LSB.

5.3.2 Statistics bins
~~~~~~~~~~~~~~~~~~~~~

Bin b of state index i = 16 chain + state is in macro STAT(b mod 4) at address
8 i + floor(b / 4), so four bins share an address. The contents are listed
below.

.. table:: Bins of a state

   ======  =========================  ====================  =====================
   Bin     Contents                   Unit                  Merge
   ======  =========================  ====================  =====================
   0       R_0                        x12 LSB squared       forgetting
   1..6    R_1 to R_3 (Re, Im)        x12 LSB squared       forgetting
   7..14   P_0 to P_3 (Re, Im)        x12 LSB squared       forgetting
   15..22  b_0 to b_3 (Re, Im)        x12 LSB squared       forgetting
   23, 24  G of the last block        x12 by loopback LSB   replaced
   25, 26  DCx                        x12 LSB               forgetting
   27, 28  b_dc                       x16 LSB               forgetting
   29      N                          samples               forgetting
   30, 31  not used, never written
   ======  =========================  ====================  =====================

A forgetting merge of a value u into bin B is

    B = saturate48(B - floor(B / 2^F) + u)

with F from ``SOLVE_CFG4``. F = 0 replaces the bin. G is kept unmerged
because sums of G over blocks with different loopback phase have no meaning.
The merged bins are about 2^F times a block, so F must not exceed 12.

5.3.3 Qualification
~~~~~~~~~~~~~~~~~~~

A block is checked in the order below. The first four checks come before any
merge, and a block that fails one of them leaves the bins as they were. A
failed pivot of the merged matrix is found after the merge, so that block stays
merged. Every failure keeps the set in force, writes no table word and reports
the version of the table.

.. table:: Block checks

   ======  ===================================================  ======
   Order   Condition for failure                                Result
   ======  ===================================================  ======
   1       valid table entry whose version is neither the       1
           block's version nor, with bit 8 of word 15 clear,
           the block's version plus one
   2       R_0 of the block below ``SOLVE_CFG0``                3
   3       abs(G)^2 below (R_0 2^-GT)^2, both normalized        4
   4       R_0^2 - abs(R_1)^2 below R_0 floor(R_0 2^-PF), the   5
           block's own second pivot (block sums, normalized)
   5       a pivot of the loaded matrix below R_0 2^-PF         5
           (merged R_0, both normalized)
   ======  ===================================================  ======

A table entry whose word 15 lacks the signature 16'hC0EF holds the zero set,
whatever the block's version, and the set written gets version 1. Otherwise
the set in force during the block's capture is read as listed below.

.. table:: Set in force during capture

   ==========  ==========================  ===============
   Bit 8       Table version               Words read
   ==========  ==========================  ===============
   clear       block's version             0 to 4
   clear       block's version plus one    5 to 9
   set         block's version             5 to 9
   set         block's version plus one    none, result 1
   ==========  ==========================  ===============

Bit 8 is set while a set is being written, and stays set when the write is
cut by a core reset. Words 5 to 9 then hold the set in force, and the set
before it is gone. Loading stops an
ill-conditioned matrix from blowing up the solution, and the pivot floor
refuses it, so PF must be smaller than L. A CW tone gives a rank-one block
whose own second pivot is close to zero, so it fails check 4 and is not
merged. Check 5 alone cannot refuse it once earlier blocks with a richer
signal fill the bins, because their share keeps every merged pivot above the
floor for many blocks. A zero loopback fails check 3 and a zero TX check 2.

5.3.4 Solver datapath
~~~~~~~~~~~~~~~~~~~~~

The solver is a sequencer that runs one program from a ROM of 557
instructions over the datapath listed below. The program is written with the
assembler of the reference model (``build_program``), which also prints the
ROM rows of ``iqc_solve_pkg``.

.. table:: Solver resources

   ========================  ==================================================
   Resource                  Function
   ========================  ==================================================
   register file             31 registers of 24 bits, two read ports with
                             registered indices, one write port, a clock gate
                             for each register
   multiplier                24 x 13 bits, radix-4 Booth, result kept as a
                             carry-save pair; a MAC issues twice, on the low
                             12 bits of b (unsigned) and on the high 12
                             (signed)
   term shifter              left, by 0, 1, 12, 13, 16, 18, 20 or 24
   accumulator               52 bits, carry-save, wraps; resolved in two
                             26-bit halves
   divider                   restoring, radix 2, dividend shift 12, 18, 20
                             or 24
   right shifter             52 bits, arithmetic, shared by NRM, LD, WR and
                             MRG, with a registered shift amount
   shift registers           SH0 and SH1, 6 bits, set by NRM
   block sum register        blk_sum_data of the selected word, each cycle
   ========================  ==================================================

Instruction words are 34 bits: op [33:30], d [29:25], a [24:20], b [19:15],
w [14:10], imm [9:4] and flags f [3:0]. Their effect is given below, with
sat24 and sat48 saturating to the signed width, s the sum of imm, SH0 when f[2]
is set, SH1 when f[3] is set and, for LD, the configuration shift that b
selects (1 gain, 2 loading, 3 floor).

.. table:: Instructions

   ======  ================================================================
   Op      Effect
   ======  ================================================================
   NRM     SH(d) = max(0, L - imm), L the bit length of the source: bin w
           (f[0]), accumulator (f[1]) or block sum w
   LD      r(d) = sat24(floor(source / 2^s)), source bin w (f[0]) or block
           sum w
   MAC     acc = (f[0] ? 0 : acc) + (f[1] ? -1 : 1) r(a) r(b) 2^imm,
           imm 0, 1 or 12
   ADD     acc = (f[0] ? 0 : acc) + (f[1] ? -1 : 1) r(a) 2^imm,
           imm 0, 1, 12, 13, 16, 18, 20 or 24
   WR      r(d) = sat24(floor(acc / 2^s))
   DIV     r(d) = sign(r(a)) min(floor(abs(r(a)) 2^imm / r(b)), 2^23 - 1),
           zero when r(b) is not positive, imm 12, 18, 20 or 24
   CHK     result imm if acc is negative
   MRG     merge into bin w the block sum w (f[0]) or
           sat48(floor(acc / 2^t)), t = max(0, imm - SH0) with f[2], else
           imm; f[1] replaces the bin
   VER     read table word 15, choose the set in force, check 1 in the
           next cycle
   TRD     r(d) = half f[0] (0 I, 1 Q) of set word w, zero for the zero set
   QR0     check 2 on block sum 0
   SYNC    end of the block sums, ``blk_taken``
   END     set write
   ======  ================================================================

A MAC or ADD issue is registered, its seven Booth rows are reduced to a sum
and a carry vector in the next cycle, both are shifted and inverted for a
subtraction in the one after, and then added into the carry-save pair together
with the low half of the resolved sum. Each Booth row has its sign bit
inverted instead of a sign extension, and a constant row of 52'hF_FFEA_AB00_0000
corrects for it. The shifts of MAC, ADD and DIV are limited to the values of
the program, and the assembler refuses others. The high half follows a cycle later, so the accumulator can be read in
the fifth cycle after the last issue. WR, CHK, NRM of the accumulator and MRG
of the accumulator wait for that. The shift amount is formed from the
instruction and registered in its first cycle, so NRM, LD, WR and MRG take
their shifted operand in the second cycle at the earliest. LD, WR and MRG
register the shifter output and saturate it in the next cycle. NRM passes its
source through the shifter unshifted, registers the bit length of the
registered copy in the next cycle and sets SH0 or SH1 in the cycle after. A DIV takes 29 cycles: the operands are
registered, the magnitude of r(a) and its shift are formed, the first partial
remainder is checked, 24 steps give one quotient bit each, the sign is applied
and the result is written.

5.3.5 Program and formats
~~~~~~~~~~~~~~~~~~~~~~~~~

The program first reads the set in force into registers 0 to 9 and checks the
block. It then normalizes the block by SH0 = max(0, bitlen(R_0) - 21), checks
the gain and the block's own second pivot, forms h with one division, merges the TX words as they are, forms b_0 to b_3 and b_dc
and merges them, and merges G, DCx and N. After SYNC it normalizes the merged
bins by their own SH0 and by SH1 = max(0, bitlen(N) - 12), eliminates DC,
loads the matrix, runs a right-looking LDL decomposition in place with the
forward substitution folded in, divides by the pivots, substitutes back and
leaves the target set in ten registers. The formats are listed below.

.. table:: Fixed-point formats

   ==============================  ==============================================
   Quantity                        Format
   ==============================  ==============================================
   normalized sums                 floor(sum / 2^SH0), R_0 in [2^20, 2^21)
   abs(G)^2 divisor                floor(abs(G)^2 / 2^SH1) in [2^22, 2^23)
   h                               Q.16, valid for abs(g) from 2^-7 to 4
   b_k in the accumulator          normalized, times 2^16; merged as floor(acc
                                   / 2^(16 - SH0))
   b_dc in the accumulator         times 2^16; merged as floor(acc / 2^12)
   m_x, m_b                        Q.12, x12 LSB
   L                               Q.18
   v                               Q.20
   target taps                     Q.15, floor(-v / 2^5), saturated to 16 bits
   target DC                       input LSB, floor(-16 c), saturated to 16 bits
   ==============================  ==============================================

The loopback gain g is the ratio of y(mu) (loopback LSB) to x12. A gain above
4 saturates G after normalization, and below 2^-7 saturates h, so GT must not
exceed 7.

5.3.6 Set write
~~~~~~~~~~~~~~~

The set is written under ``eng_lock`` in the order below. The set in force is
read again here, so a command that changed the entry after the block was
checked is honoured. The old set is copied to words 5 to 9 and marked as the
set in force before words 0 to 4 change, so a core reset at any point of the
write leaves either the old or the new set in force (interface specification,
section 6.2).

.. table:: Set write

   ======  ======================================================================
   Step    Access
   ======  ======================================================================
   1       read word 15: version V, bit 8 P, or V = 0 without the signature
   2       for w = 0 to 4: write the target to word w + 10
   3       for w = 0 to 4: read word w (w + 5 when P is set), write it to
           word w + 5
   4       write word 15 = {16'hC0EF, 8'h01, V}
   5       for w = 0 to 4: read word w + 5, write the smoothed word w
   6       write word 15 = {16'hC0EF, 8'h00, V + 1}
   ======  ======================================================================

Without the signature the words read are taken as zero. Each word is prepared
in three cycles before its write: the target pair is read and saturated, the
rounded step toward it is formed and shifted by S, and the word is formed. Each 16-bit half of
a new word is

    new = sat16(old + floor((target - old + 2^(S-1)) / 2^S))

with S from ``SOLVE_CFG5`` (no rounding term for S = 0). Words 10 to 14 hold
the unsmoothed target in the set format.

5.3.7 Registers
~~~~~~~~~~~~~~~

The solver settings are listed below. Bits not named are ignored, and
``SOLVE_CFG6`` and ``SOLVE_CFG7`` have no function.

.. table:: Solver settings

   ==========  ======  ==========  ================================================
   Register    Bits    Reset       Function
   ==========  ======  ==========  ================================================
   SOLVE_CFG0  31:0    32'h20000   minimum R_0 of a block
   SOLVE_CFG1  2:0     5           gain shift GT, abs(G) >= R_0 2^-GT
   SOLVE_CFG2  3:0     10          diagonal loading shift L
   SOLVE_CFG3  3:0     6           pivot floor shift PF
   SOLVE_CFG4  3:0     3           forgetting shift F, 12 when larger
   SOLVE_CFG5  2:0     1           smoothing shift S
   ==========  ======  ==========  ================================================

The reset R_0 limit of 131,072 is an rms magnitude of about 17 x12 LSB, 41 dB
below full scale.

5.3.8 Unit ports and handshakes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``iqc_stat_store`` has the ports of the design specification (section 4.1)
and, for BIST, the ports below. It instantiates ``iqc_solver`` and the four
``iqc_sram_stat`` wrappers.

.. table:: BIST ports of the stat store

   ===============  ======  ====  ==============================================
   Port             Bits    Dir   Function
   ===============  ======  ====  ==============================================
   bist_clk         1       in    BIST clock of the four macros
   bist_en          4       in    BIST enable, one a macro
   bist_men         4       in    BIST strobe, one a macro
   bist_wen         4       in    BIST write, one a macro
   bist_addr        4 x 8   in    BIST address, one a macro
   bist_din         4 x 48  in    BIST write data, one word a macro
   stat_read_data   4 x 48  out   registered read data, to the BIST collars
   ===============  ======  ====  ==============================================

The handshakes follow these rules:

- A block starts in the cycle in which ``blk_valid`` is high, the solver is
  idle and ``blk_valid`` has been low since the last ``blk_taken``.
  ``blk_chain``, ``blk_state`` and ``blk_version`` are taken then.
- ``blk_sum_sel`` comes from a register and ``blk_sum_data`` is registered at
  the end of the same cycle, so the reader's combinational read has a whole
  cycle.
- ``blk_taken`` is a one-cycle pulse at SYNC, or at a failure of checks 1 to
  4. The block sums are not read after it, so the reader may start the next
  block while the solver works.
- ``res_valid`` is a one-cycle pulse with ``res_code``, ``res_chain``,
  ``res_state`` and ``res_version`` (the version written or kept). The result
  can be 0, 1, 3, 4 or 5.
- ``eng_req``, ``eng_we``, ``eng_addr`` and ``eng_wdata`` hold until
  ``eng_gnt``. Read data is taken in the second cycle after the grant,
  because each coefficient wrapper registers it beside its macro, and
  ``eng_req`` stays low until then. ``eng_lock`` is high
  from the read of word 15 to the last read of the set in force, and from step
  1 to step 6 of the set write.
- The four macros take one access a cycle. A merge write-back goes first, then
  the solver, then a command. A command to the state being merged waits until
  the last merge of the block is written. ``cmd_stat_gnt`` is high in the
  cycle in which the macro takes the access, and read data is valid in the
  next cycle. ``cmd_stat_req`` must fall in the cycle after ``cmd_stat_gnt``
  unless a new access is requested.
- ``solve_idle`` is high when the solver is idle and no macro access is in
  flight.

A merge reads its bin, forms old - floor(old / 2^F) + value as a carry-save
pair in the cycle after the read register is loaded, adds the low and the
high 25 bits in the two cycles after that and writes back. A replacing merge
adds its value to zero. The solver goes on after the read is issued. Its next
merge can be issued once the old value has been taken, so it overlaps the
write-back, but a read of a bin waits for the write-back. Each macro has a
read register of its own in its wrapper, loaded in every cycle, and the select
of the four follows these registers because the macro output arrives too late
for a select ahead of a register. The macro's BIST collar takes the same
register.

5.3.9 Clock gating
~~~~~~~~~~~~~~~~~~

The MAC pipeline, the divider, the shifter, the set write and the block sum
register run on an ``iqc_clock_gate`` that is enabled from the start of a
block to its result. They are idle for about 70% of a block. Each register of
the register file has a gate of its own, enabled by its write, in place of a
hold multiplexer. The pipeline registers load in every gated cycle and are
used only behind their valid bits.

5.3.10 Cycle counts
~~~~~~~~~~~~~~~~~~~

The counts below were measured by the unit bench with the table port granted
at once. The merge phase runs from the start of the block to ``blk_taken`` and
lies on the block's critical path. The solve and the set write overlap the
next block's coarse passes.

.. table:: Cycles of a block

   ==========================================  ========
   Phase                                       Cycles
   ==========================================  ========
   set in force read, checks and merge         595
   solve and set write                         1,711 to 1,761
   set write alone (28 accesses)               101
   result                                      1
   ==========================================  ========

With a table port that refuses one request in four the merge phase takes up to
607 cycles, the set write up to 122 and the solve and write together up to
1,782. The merge phase holds 30 merges, 34 loads of block sums, 121 MACs and
one division. The solve and the set write run while the reader makes the
coarse passes of the next block, at least 6 (452 + 12) = 2,784 cycles at
LAGS = 12, so the solver is idle before the next block is presented. Note
that the 2,389 cycles of the merge, the solve and the write together exceed
the 2,166 that section 5.1.4 leaves, so the reader must never wait for the
result.

5.3.11 Convergence
~~~~~~~~~~~~~~~~~~

``python3 model/iqc_model.py`` runs twelve blocks of one chain and state in
the closed loop with the model's capture, alignment and estimation. The
transmitter has image taps 0.04 + 0.03j, -0.012 + 0.006j, 0.004 - 0.003j and
-0.001 + 0.002j, LO leakage 14 - 9j DAC LSB, loopback gain 0.22 at 120
degrees and a delay of 17.35 samples. The TX is noise over 60% of the band at
an rms of 4,000 input LSB per component. Each block is captured with the set
that was in force while the block before it was processed. The residual
image is the mean of abs(W(f) + V(f))^2 over the band. The figures are
listed below.

.. table:: Closed-loop residuals at reset settings

   =====  ==========  ===========
   Block  Image (dB)  LO (dBc)
   =====  ==========  ===========
   none   -26.4       -38.6
   0      -32.7       -44.1
   2      -40.9       -53.1
   5      -48.8       -60.7
   8      -55.0       -70.5
   11     -49.8       -74.3
   =====  ==========  ===========

With the smoothing shift at 0 the first block reaches -40.3 dB. Turning the
loopback phase by 90 degrees from block 6 on leaves the figures unchanged
within 0.4 dB, because every block is normalized by its own G. A CW tone gives
result 5, also when it follows four blocks of noise in the same bins, a zero
loopback result 4 and a zero TX result 3.

The image floor near -50 dB comes from the fractional timing. With the true
fraction in place of the timing loop (``python3 model/iqc_model.py
--ideal-timing``) the same loop reaches -73 dB at an integer delay after
twelve blocks and about -56 dB at a fraction of 0.35, where the error of the
cubic interpolator limits it.

5.3.12 Verification
~~~~~~~~~~~~~~~~~~~

``tests/unit/solve/run.sh`` lints the units, checks that the package's program
ROM, target registers and reset settings equal the model's, checks the model's
convergence and qualification, and runs ``tb_stat_store`` on Verilator and on
Icarus Verilog with the PDK cell model of the clock gate. The bench writes
each case's bins through the command port, presents the block, compares the
result, every bin and every table word with the model, keeps up random
command traffic to the other states from the start of the block and reads one
bin of the merging state during the merge. Its table port refuses one request
in four at random and returns read data only in the second cycle after the
grant, with other data in every other cycle. After
the cases, 24 blocks are cut by a core reset at a random cycle and then run
again, and the control outputs must be known in and after every reset, which
only the Icarus run can see. Then 17 blocks are cut by a core reset after 1 to
17 table writes of their set write. The entry must hold the old or the new set
in force, and the block is run again.

.. table:: Unit bench cases

   ==========================================  =====  ============
   Source                                      Cases  Result
   ==========================================  =====  ============
   closed-loop blocks of the model             21     pass
   version, bit 8 and zero-set cases           8      pass
   synthetic coloured blocks, random settings  200    pass
   random words and settings, bit 8 in 20%     200    pass
   blocks cut by a core reset, then run again  24     pass
   set writes cut by a core reset, run again   17     pass
   ==========================================  =====  ============

The 429 cases give result 0 193 times, 1 15 times, 3 33 times, 4 27 times
and 5 161 times.
