..  ==========================================================================
..  spec_capture.rst    Capture, coarse search and TX statistics
..  ==========================================================================

5.1 Capture and coarse search
-----------------------------

The capture writer fills the two capture banks on the converter clock. The
capture reader on the core clock takes each full bank, runs the coarse delay
search and the TX statistics in the coarse passes, and then streams the block
three times to the aligner and correlator (section 5.2) for the settle pass and
the two statistics passes. It presents the block sums to the stat store
(section 5.3) and releases the bank. The functions ``precorrect``,
``capture_block``, ``coarse_search``, ``tx_stats`` and ``stream`` of
``model/iqc_capture.py`` are the bit-exact reference for this section, and
``precorrect`` is the reference of the pre-corrector arithmetic of the
interface specification (section 3.1).

5.1.1 Block capture
~~~~~~~~~~~~~~~~~~~

The observed chain is ``orx_sel``, a register of the writer. With
``CTRL.alternate`` clear it follows ``CTRL.chain`` whenever no block is being
captured. With ``CTRL.alternate`` set it is inverted when a block completes,
and an aborted block does not move it. After ``orx_sel`` changes, and after a
converter reset, the writer lets 64 accepted samples of the observed chain pass
before a block may start. A sample whose ``tx_valid`` is seen in the first
cycle of the new selection counts as the first of the 64.

A block starts at the first accepted sample of the observed chain for which
capture is enabled (``CTRL.capture`` set, no capture hold), the chain has
settled, a bank is free and the previous block has taken its 512th loopback
sample (a sample accepted in the same cycle as that loopback sample does not
start the block). That sample is TX sample 0. Its DAC output comes 8
cycles after the edge that accepted it, and loopback sample 0 is the first
``orx_valid`` in that cycle or later, so the lags of the coarse search count
from the DAC output. ``orx_i``, ``orx_q`` and ``orx_valid`` are registered at
the input, so the writer waits 9 cycles from the cycle of TX sample 0 before it
writes a loopback sample. The block is complete when 512 TX and 512 loopback
samples are written, and further samples are not written.
``bank_full`` rises at the edge that writes the last sample. A block waits for
its 512 loopback samples, so without ``orx_valid`` it never completes.
Clearing ``CTRL.capture`` or asserting the capture hold aborts a block in
progress, and its bank stays free. ``CTRL.capture``, ``CTRL.alternate`` and
``CTRL.chain`` cross to the converter on separate synchronizer flops, so the
writer takes a new value of the three only when two successive synchronized
copies agree, two cycles after the copy arrives. A write of ``CTRL`` therefore
acts as one word.

Sample n of a bank is written to address n[7:0] of the macro n[8] of the bank
(L for samples 0 to 255, H for 256 to 511). TX words hold x16 as [31:16] Q and
[15:0] I. Loopback words hold [27:16] Q and [11:0] I, with the other bits zero.
The port A strobes, address and data are registered, so a sample seen in cycle
k is written at the edge that ends cycle k+1.

The writer prefers the bank after the one it filled last and takes the other
bank when that one is not free. The reader prefers the bank after the one it
took last. A full bank is taken when the reader is idle, so in steady operation
the blocks are processed in capture order.

The tag of a bank is written at TX sample 0 and updated at every later TX
sample. Its fields are given in the table below.

.. table:: Bank tag

   =======  ==========================================================
   Bits     Contents
   =======  ==========================================================
   14       chain (``orx_sel`` at TX sample 0)
   13:10    ``active_state`` of the chain at TX sample 0
   9:2      ``active_version`` of the chain at TX sample 0
   1        ``active_state`` or ``active_version`` at a later TX
            sample differed from those at TX sample 0
   0        chain state valid at every TX sample
   =======  ==========================================================

The state-valid bit of the tag uses the writer's synchronized copy of
``state_valid``. It closes the gap between a core reset and the next state
write, in which the chains keep their active state although no state is
valid.

5.1.2 Bank handshake
~~~~~~~~~~~~~~~~~~~~

Each bank has a four-phase level handshake. The writer drives ``bank_full``
and the tag from its own registers, and the reader drives ``bank_busy``. Each
side reads the other through a two-stage ``iqc_sync``. The phases are listed
below.

.. table:: Bank handshake

   =====  ==============================================  =====================
   Phase  Event                                           Bank belongs to
   =====  ==============================================  =====================
   1      writer sets ``bank_full`` at block completion   writer, waiting
   2      reader sees full, sets ``bank_busy``, takes     engine
          the tag
   3      writer sees busy, clears ``bank_full``          engine
   4      reader has finished and sees full low, clears   engine until the
          ``bank_busy``                                   writer sees busy low
   =====  ==============================================  =====================

The writer may use a bank only when its own ``bank_full`` is clear and its
synchronized ``bank_busy`` is clear. The reader takes a bank only when the
synchronized ``bank_full`` is set, its own ``bank_busy`` is clear,
``conv_in_reset`` is low and ``engine_hold`` is low. The tag is held from
before ``bank_full`` rises until the writer sees busy low, so the reader copies
it once, at the take, from a register that is not moving.

The rules below keep the ownership correct when either domain is reset alone.

- ``bank_full`` has a reset, and the tag registers have none. A converter
  reset therefore never changes a tag that the reader may be copying.
- A converter reset clears ``bank_full``, so a full bank not yet taken is lost.
  A bank already taken keeps ``bank_busy`` set in the core, and the writer sees
  it when it leaves reset. The reader may take a bank in the one or two cycles
  in which the falling ``bank_full`` and the rising ``conv_in_reset`` are still
  on their way. That bank was complete, and the writer in reset does not
  write it, so the block is processed normally.
- The writer synchronizers are cleared by a converter reset, so ``bank_busy``
  reads low for two or three cycles after it. The writer cannot start a block
  in that time, because it first waits for 64 samples of the chain.
- A core reset clears ``bank_busy``, which returns a bank in progress to the
  writer. While ``core_in_reset_conv`` is set the writer treats every bank as
  not busy and reads the control bits from the core as zero, so no new block
  starts. A full bank that the reader had not taken
  stays full and is taken after the reset. If the reset falls between the take
  and the writer seeing busy, the writer either clears ``bank_full`` (the
  block is lost) or keeps it (the block is taken again after the reset). Both
  are consistent, because the writer has not written the bank.
- The reader releases a bank only after the writer has cleared ``bank_full``.
  A release during a converter reset is allowed, since ``bank_full`` is then
  low from reset and the writer frees the bank when it leaves reset.

5.1.3 Capture hold
~~~~~~~~~~~~~~~~~~

``capture_hold`` from the BIST controller is synchronized in the writer. The
writer aborts a block in progress, clears ``bank_full`` of every bank that the
reader has not taken (BIST overwrites it) and, once its port A strobes are low,
sets its held flag. ``capture_held`` in the core domain is the synchronized
held flag or ``conv_in_reset``. It follows a rising ``capture_hold`` within
about ten core cycles.

Note that ``capture_held`` can drop during a hold when the converter domain
enters or leaves reset, because the held flag and the reset flag cross
separately. It can drop for a cycle when the reset starts, and for about ten
core cycles after the reset ends, until the writer has seen the hold again.
The writer does not write in either window, since it is in reset or waits for
64 samples of the chain. In the ``mbist`` mode the converter domain stays in
reset, so ``capture_held`` stays high.

5.1.4 Block sequence
~~~~~~~~~~~~~~~~~~~~

The reader takes a bank, checks its tag in the next cycle and then runs the
passes below. The outcome of the check is given in the first table.

.. table:: Tag check

   ============================================  ==========================================
   Condition                                     Outcome
   ============================================  ==========================================
   ``cfg_engine`` clear, ``state_valid`` of the  bank released, no ``blk_discard``, no
   tag's chain clear, or tag bit 0 clear         ``blk_valid``
   tag bit 1 set (state or version changed)      ``blk_discard`` with result 1, released
   otherwise                                     coarse, settle and statistics passes
   ============================================  ==========================================

After the statistics passes, a set ``lock_lost`` gives ``blk_discard`` with
result 2 and the bank is released. Otherwise ``blk_valid`` rises and stays
high until ``blk_taken``. The reader then returns to idle, but it keeps that
bank busy for 2,048 more cycles (``SET_HOLD``) before it releases it. ``blk_chain``,
``blk_state`` and ``blk_version`` are taken from the TX sample 0 fields of
the tag. They, ``blk_delay`` and ``blk_mu`` hold from the check until the next
take, so they are valid with ``blk_discard`` as well. ``blk_delay`` and
``blk_mu`` are zero for a result 1. ``blk_discard`` is a one-cycle pulse with
``blk_discard_code`` valid in the same cycle.

The passes and their lengths are given in the table below, in core cycles, with
P = ceil(64 / LAGS) coarse passes.

.. table:: Pass schedule

   ============  ==========  ======================================  ============
   Pass          Reads       Samples                                 Length
   ============  ==========  ======================================  ============
   coarse p      447 + LAGS  loopback p LAGS + t, TX t - LAGS + 1    452 + LAGS
   search wait               peak scan of the last pass              LAGS + 5
   settle        447         TX t, loopback t + D + 2                460
   statistics A  447         as settle                               460
   statistics B  447         as settle                               447
   drain                                                             16
   ============  ==========  ======================================  ============

t counts the reads of a pass from 0. In a coarse pass TX is read only for t of
LAGS - 1 or more, and a pass is followed by 5 idle cycles. A statistics pass
streams the samples of t = 3 to 446 and is followed by 13 idle cycles, so the
first read of the next pass is launched at edge 14 of the last read of the
pass before. A loopback address that passes 511 wraps within the bank. This
happens only for lags above 63, whose sums are discarded.

From the take to ``blk_valid`` the block takes P (452 + LAGS) + LAGS + 1,389
core cycles, which is 5,077 at LAGS = 8. The part beyond the coarse allowance
of 512 cycles a pass is 981 cycles at LAGS = 8. The next bank, when already
full, is taken 3 cycles after the cycle of ``blk_taken``. This leaves 2,166
cycles of the specification's 3,150 for the stat store and solver if they run
strictly after the reader.

The hold after ``blk_taken`` covers the solve, the set write and the load of
the block's chain, which take at most 1,766 cycles (section 5.3.10) and about
60 more. Without it the writer would capture the same chain into the released
bank at once, the load would change the chain's version during that capture,
and the block would be discarded with result 1. In steady operation this cost
every other block. The writer fills the bank again within about 4,350 cycles
of ``blk_taken``. The next ``blk_taken`` comes at least 4,750 cycles later at
any LAGS (4,178 cycles from take to ``blk_valid`` at LAGS = 11, and at least
578 for the merge), so the reader does not wait for the bank, and only one
bank is held at a time. The top-level testbench measures 9,286 cycles between
processed blocks at LAGS = 4, which is 1,094 beyond the coarse allowance of
16 passes. A command that changes the chain's state or set during a capture
still gives result 1.

``engine_busy`` is high from the take until the reader returns to idle, and
``engine_idle`` is its inverse. ``STATUS`` bit 0 also stays high while the
stat store and solver hold the block, until its result is filed. With ``engine_hold`` high no bank is taken,
and a block in progress runs to its end.

5.1.5 Read path
~~~~~~~~~~~~~~~

Port B is read as stated below. Edge 0 is the port B clock edge at which a
macro samples ``B_MEN`` and ``B_ADDR``.

.. table:: Read timing

   ======  ===================================================================
   Edge    Register
   ======  ===================================================================
   -1      ``tx_b_men``, ``tx_b_addr``, ``lb_b_men``, ``lb_b_addr`` and the
           flags of the read
   0       macro read
   1       output of the macro read, registered in its wrapper (all 32 bits)
   2       bank and half selected, TX rounded to 12 bits, stream registers
           and coarse samples
   ======  ===================================================================

The read register in each wrapper holds the whole word, because the macro's
BIST collar compares every bit of it (design specification, section 4.2). The
engine uses bits [31:19] and [15:3] of a TX word, the only bits that the
rounding and the coarse samples need, and bits [27:16] and [11:0] of a
loopback word. The register loads in every cycle without an enable, which
relies on a macro output holding its last read.

5.1.6 Stream
~~~~~~~~~~~~

The stream to the aligner and correlator is registered at edge 2 and carries
one sample a cycle while ``strm_valid`` is high. Its signals are listed below.
Each complex sample is 24 bits, [23:12] Q and [11:0] I.

.. table:: Stream signals

   ===============  ====  ========================================================
   Signal           Bits  Contents
   ===============  ====  ========================================================
   ``strm_valid``   1     a sample n of 3 to 446 of a settle or statistics pass
   ``strm_phase``   2     0 settle, 1 statistics A, 2 statistics B, held between
                          passes
   ``strm_first``   1     n = 3
   ``strm_x``       24    x12(n)
   ``strm_xd``      72    {x12(n-3), x12(n-2), x12(n-1)}
   ``strm_y``       96    {y(n+D+2), y(n+D+1), y(n+D), y(n+D-1)}
   ``quadrant``     2     quadrant of C(D), static from the end of the search
   ``tx_absum``     32    section 5.1.9, static from the end of coarse pass 0
   ``lb_absum``     32    section 5.1.9, static from the end of coarse pass 0
   ===============  ====  ========================================================

``strm_x``, ``strm_xd`` and ``strm_y`` shift in every cycle. The reads of a
pass are back to back, and a pass reads the three samples before n = 3 (and in
a coarse pass the LAGS - 1 loopback samples before TX sample 0) before their
first use, so what shifts in between passes is pushed out unused.
The aligner must have written ``mu`` and ``lock_lost``, and the correlator its
sums, by edge 14 of the last loopback read of statistics pass B. The reader
samples them at edge 15 and raises ``blk_valid`` there.

5.1.7 Engine samples
~~~~~~~~~~~~~~~~~~~~

The engine TX sample is

    x12 = saturate((x16 + 8) >>> 4)  to -2048 ... 2047

per I and Q, where only x16 of 32,760 or more saturates. The loopback sample
y12 is the captured 12-bit value. The coarse samples are the odd levels

    xq = 2 (x16 >>> 12) + 1,    yq = 2 (y12 >>> 8) + 1

from -15 to 15. The hardware takes the top four bits of a sample as s and
works on the level 2s + 1 (section 5.1.8).

5.1.8 Coarse search
~~~~~~~~~~~~~~~~~~~

Coarse pass p covers lags p LAGS to p LAGS + LAGS - 1 and forms

    C(lag) = sum over n = 0 ... 447 of xq(n) conj(yq(n + lag))

for each lag in parallel. The loopback window of LAGS coarse samples is
shifted at edge 3, the products xq conj(yq) are registered at edge 4 (10 bits
signed for Re and Im) and the sums at edge 5. A coarse sample is held as its
sign and a magnitude index m = s[2:0] xor s[3], with abs(2s + 1) = 2m + 1, so
every product is a 4x4 unsigned multiply followed by a conditional negate. The
sums are 19 bits signed, which holds the largest magnitude of 448 x 450
without overflow, and the first sample of a pass loads instead of adding.

After a pass the lags are scanned one a cycle in rising order. The metric is
abs(Re) + abs(Im), 19 bits unsigned. A lag replaces the peak when it is the
first lag of the block or its metric is strictly greater, so the lowest lag wins
a tie. Lags above 63 are skipped. D is the lag of the peak.

The peak can fall on either integer next to the true delay, because the
coarse levels are crude and the correlation is flat near its peak for a
narrow-band TX. D + mu, not D alone, is the estimate of the delay. A delay of
23.35 samples can therefore give D = 23 with mu near 0.35 or D = 24 with mu
near -0.65, and both are correct. A periodic TX (a CW tone) has no single
peak, so its D has no meaning. Such a block is refused by the solver's rank
check (section 5.3.3). The quadrant of
C(D) is given in the table below.

.. table:: Quadrant of the coarse peak

   ========  ============  ============
   quadrant  Re C(D)       Im C(D)
   ========  ============  ============
   0         0 or more     0 or more
   1         below 0       0 or more
   2         below 0       below 0
   3         0 or more     below 0
   ========  ============  ============

Note that C(D) carries the conjugate of the loopback phase. A loopback gain of
0.7 + 0.3j gives quadrant 3.

The scan reads the sums in the LAGS cycles after the last sum of a pass, and
the first sum of the next pass is written LAGS + 5 cycles after it, so the gap
of 5 idle cycles leaves a margin of 4. The scan of the last pass ends with
``search_done``, after which the settle pass starts. Every block starts with a
one-cycle ``block_start`` at the take, which clears the peak, D and the
quadrant.

5.1.9 TX statistics
~~~~~~~~~~~~~~~~~~~

The TX statistics accumulate for n = 3 to 446

    R_k = sum x12(n) conj(x12(n-k)),    P_k = sum x12(n) x12(n-k)

for the lags k = 0 to 3 in the first coarse passes. The four real products
form two pairs, half 0 (ii and qq, giving Re R_k = ii + qq and Re P_k =
ii - qq) and half 1 (qi and iq, giving Im P_k = qi + iq and Im R_k = qi - iq).
With eight coarse passes or more (LAGS of 8 or less), one multiplier pair
takes one half a pass, and pass 2 k + h forms half h of lag k. With fewer
passes two pairs form both halves of lag k in pass k. The reader drives
``stat_lag`` and ``stat_half`` to match. The schedule is listed below.

.. table:: TX statistics passes

   ==========  ===========  ===========  ===========================
   LAGS        Passes used  Multipliers  Pass of lag k, half h
   ==========  ===========  ===========  ===========================
   4 to 8      0 to 7       2            2 k + h
   9 to 12     0 to 3       4            k
   ==========  ===========  ===========  ===========================

Each product is formed as Booth rows reduced to a sum and a carry word, which
are registered at edge 3. At edge 4 each sum adds the words of both products
of its half, the second product subtracted as its inverted words plus 2, into
33-bit signed sums. The largest magnitude is 444 x 2^23, so the sums never
overflow. When a pass starts, the finished sums of the pass before move down
a chain of 16 registers by the number of sums a pass forms, so after the last
statistics pass word 4 k + 2 h + w of the chain holds lag k, half h, with w = 0
for the sum and w = 1 for the difference, and no sum needs a write
multiplexer. Word 3 (Im R_0) is not read. The sums hold until pass 0 of the
next block, which starts after ``blk_taken``.

Coarse pass 0 also forms

    tx_absum = sum over n = 0 ... 447 of abs(I) + abs(Q) of x12(n)

    lb_absum = sum over m = 0 ... 447 of abs(I) + abs(Q) of y12(m)

as 21-bit unsigned sums, zero-extended to 32 bits. They are cleared at the
take.

The block sum words are read through ``blk_sum_sel`` and ``blk_sum_data``.
The read is combinational, so ``blk_sum_data`` is valid in the cycle in which
``blk_sum_sel`` is driven. The words below come from the reader. Words 15 to
29 come from the correlator (section 5.2), and ``blk_sum_sel`` 30 and 31 read
zero.

.. table:: Block sum words 0 to 14

   ======  ==================  ======  ==================
   Word    Sum                 Word    Sum
   ======  ==================  ======  ==================
   0       Re R_0              7, 8    Re, Im P_0
   1, 2    Re, Im R_1          9, 10   Re, Im P_1
   3, 4    Re, Im R_2          11, 12  Re, Im P_2
   5, 6    Re, Im R_3          13, 14  Re, Im P_3
   ======  ==================  ======  ==================

Each word is the 33-bit sum sign-extended to 48 bits.

5.1.10 Clock gating
~~~~~~~~~~~~~~~~~~~

The product and sum registers of the coarse search, and the product and sum
registers of the TX statistics, are clocked through ``iqc_clock_gate``, each
enabled by the valid flag of the stage before. The chain of finished TX sums
has its own gate, enabled by the first sample of a pass. These registers run
only in the coarse passes, and not at all between blocks.

5.1.11 Size
~~~~~~~~~~~

The cell counts below come from a Yosys run of each unit alone that follows
the block's synthesis flow (``read_slang``, ``synth -flatten`` with the
Kogge-Stone adder map, ABC area script on the slow library). They include
buffers and flip-flops. The reader is counted without the units it holds.

.. table:: Cell counts

   ========================  =====  ======  ======  ==========  ==================================
   Unit                      LAGS   Before  After   Flip-flops  Largest part
   ========================  =====  ======  ======  ==========  ==================================
   ``iqc_capture_writer``    any    832     832     195         port A and tag registers
   ``iqc_capture_reader``    4      1,573   1,553   566         macro and stream registers
   ``iqc_coarse_search``     4      3,623   3,532   388         16 level products, 8 sums
   ``iqc_coarse_search``     8      6,562                       32 level products, 16 sums
   ``iqc_tx_stats``          4, 8   7,574   4,525   656         two 12x12 products, sum chain
   ``iqc_tx_stats``          12     7,574   6,981   707         four 12x12 products, sum chain
   ========================  =====  ======  ======  ==========  ==================================

A 12x12 signed product reduced from Booth rows maps to about 500 cells and a
33-bit sum of two products to about 650, against about 1,000 cells for a
12x12 multiplier left to the flow. The largest saving of the TX statistics
comes from the two-pass schedule of section 5.1.9. At LAGS = 4 the slowest
path of the TX statistics has 2.0 ns of slack at the slow corner with ideal
wires, and that of the coarse search 2.9 ns.

5.1.12 Verification
~~~~~~~~~~~~~~~~~~~

The unit benches are run by ``tests/unit/capture/run.sh``. The vectors come
from ``model/iqc_capture.py`` and, for the engine bench, from
``model/iqc_align.py``. The Icarus benches use the PDK model of the clock gate
cell, and the Verilator benches a behavioural model of it. The results are
listed below.

.. table:: Unit benches

   ========================  ==================================================  ============
   Bench                     Checks                                              Result
   ========================  ==================================================  ============
   ``check_model.py``        pre-corrector against hand-worked values and an     pass
                             exact rational reference, rounding of x12, coarse
                             levels, quadrant numbering, tie rule, independence
                             of LAGS, R_k and P_k
   ``tb_capture_reader``     six blocks (delays 0, 13, 17, 40, 63, zero signal,  pass at LAGS
                             full-scale rounding) against the model: every lag   4, 5, 8 and
                             sum, D, quadrant, sum words 0 to 14, absolute       12
                             sums, every stream sample of the three passes, the
                             sums mux, result 1, silent releases, the bank hold
                             after blk_taken, lock loss, hold, the converter
                             reset flag and a core reset in mid-block
   ``tb_capture_writer``     bank contents, loopback sample 0 at the DAC output  pass
                             of TX sample 0 at every orx_valid phase, 64-sample
                             settling, tags with a state or version change at
                             one TX sample and a chain without a valid state,
                             CTRL latency and a CTRL write whose capture bit
                             arrives a cycle before its chain bit, alternate
                             mode, capture hold, a converter reset and a core
                             reset while the engine holds a bank
   ``tb_capture_crossing``   writer and reader on their own clocks with the      pass
                             top's reset synchronizers and flags. A converter,
                             core or combined reset of 32 converter cycles is
                             placed 0 to 7 core cycles after each of the four
                             handshake edges (96 placements). No write may hit
                             a busy bank, no bank may be taken twice for one
                             fill, the stream must stay contiguous and blocks
                             must keep flowing
   ``tb_capture_engine``     reader with the aligner and correlator against      pass at LAGS
                             both models: mu, lock loss and all 30 sum words     4, 8 and 12
   ========================  ==================================================  ============

At the top level, the bench's ``reset_conv_settle`` (run with
``reset_conv``) checks the settling after a converter reset at the ports.
Chain 0 settles, a converter reset starts a new settling, a second one cuts
it after 40 accepted samples, and the first block case is then driven from
the 65th accepted sample after the second reset with capture enabled. The
block's event, mu and set must be the case's. A writer whose settle count
is not reset by the converter reset starts that block 40 samples early and
fails it (``runs/reset_conv_settle_mutant.txt``).

Two conditions are not shown to matter by any bench. The reader's refusal to
take a bank while ``conv_in_reset`` is set, and the writer's masking of
``bank_busy`` while ``core_in_reset_conv`` is set, can both be removed without
a failure, because the two-stage synchronizers deliver the reset flag and the
reset value of the other side's register within a cycle of each other. They
are kept because the crossing rules of the design specification (section 3.2)
require them.
