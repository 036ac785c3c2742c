..  ==========================================================================
..  interface.rst    Hakeon-IQC ports, packets and registers
..  ==========================================================================

==================================
Hakeon-IQC interface specification
==================================

1 Overview
==========

``hakeon_iqc`` is the transmit IQ-imbalance and LO-leakage corrector of a
two-chain transceiver. It takes 16-bit I/Q baseband for two chains on the
converter clock, corrects each chain with a widely linear pre-corrector and
drives 14-bit I/Q to the DACs. The observation receiver returns 12-bit I/Q
loopback from the chain that ``orx_sel`` selects. The estimation engine on the
core clock aligns loopback to transmit, estimates the image taps and DC offset
for the chain's RF band and gain state, and loads new coefficients into the
chain. The transceiver sequencer controls the block with command packets and
receives responses and events on a return link.

Everything stated in this document can be observed at the ports, and a
testbench can be written from it alone. Arithmetic of the engine is given in
the datapath sections of the design specification.

2 Ports
=======

The ports are listed below by interface. Every signal port is specified with a
``sg13g2_buf_4`` driver and a 20 fF load.

.. table:: Ports

   ============================  ====  =======  =========================================
   Port                          Dir   Domain   Function
   ============================  ====  =======  =========================================
   ``clk_core``                  in    core     core clock, 137.5 MHz
   ``rst_core_n``                in    core     core reset, active low
   ``clk_conv``                  in    conv     converter clock, 122.88 MHz
   ``rst_conv_n``                in    conv     converter reset, active low
   ``bb0_i[15:0]``               in    conv     chain 0 baseband I, two's complement
   ``bb0_q[15:0]``               in    conv     chain 0 baseband Q
   ``bb0_valid``                 in    conv     chain 0 sample strobe
   ``bb1_i[15:0]``               in    conv     chain 1 baseband I
   ``bb1_q[15:0]``               in    conv     chain 1 baseband Q
   ``bb1_valid``                 in    conv     chain 1 sample strobe
   ``dac0_i[13:0]``              out   conv     chain 0 corrected I
   ``dac0_q[13:0]``              out   conv     chain 0 corrected Q
   ``dac0_valid``                out   conv     chain 0 output strobe
   ``dac1_i[13:0]``              out   conv     chain 1 corrected I
   ``dac1_q[13:0]``              out   conv     chain 1 corrected Q
   ``dac1_valid``                out   conv     chain 1 output strobe
   ``orx_i[11:0]``               in    conv     loopback I
   ``orx_q[11:0]``               in    conv     loopback Q
   ``orx_valid``                 in    conv     loopback sample strobe
   ``orx_sel``                   out   conv     chain observed by the loopback receiver
   ``cmd_valid``                 in    core     command word valid
   ``cmd_data[31:0]``            in    core     command word
   ``cmd_last``                  in    core     last word of a command packet
   ``cmd_ready``                 out   core     command word accepted
   ``rsp_valid``                 out   core     return word valid
   ``rsp_data[31:0]``            out   core     return word
   ``rsp_last``                  out   core     last word of a return packet
   ``rsp_ready``                 in    core     return word accepted
   ``test_mode``                 in    test     test mode, 0 in operation
   ``scan_en``                   in    test     scan shift enable, 0 in operation
   ``scan_in[7:0]``              in    test     scan chain inputs
   ``scan_out[7:0]``             out   test     scan chain outputs
   ``mbist_start``               in    core     memory BIST start from the test pins, asynchronous
   ``mbist_done``                out   core     memory BIST finished
   ``mbist_fail``                out   core     memory BIST found a fault
   ============================  ====  =======  =========================================

A word moves on the command link at a rising edge of ``clk_core`` where both
``cmd_valid`` and ``cmd_ready`` are high, and likewise on the return link with
``rsp_valid`` and ``rsp_ready``. ``rsp_valid``, ``rsp_data`` and ``rsp_last``
hold until the word is accepted.

3 Sample interfaces
===================

3.1 Baseband and DAC
--------------------

Each chain takes one sample at a rising edge of ``clk_conv`` where
``bb<c>_valid`` is high, nominally one in every four cycles (30.72 Msps on
122.88 MHz). The pre-corrector computes

    z(n) = x(n) + w0 conj(x(n)) + w1 conj(x(n-1)) + w2 conj(x(n-2)) + w3 conj(x(n-3)) + d

where x is the complex input (I real, Q imaginary), w0 to w3 are the image
taps and d is the DC offset of the chain's active set. The arithmetic is
exact up to one rounding and one saturation:

    acc = 2^15 x(n) + sum over k of w_k conj(x(n-k)) + 2^15 d

    dac = saturate(floor((acc + 2^16) / 2^17))  to -8192 ... 8191

separately for I and Q, with w_k in units of 2^-15 and d in units of the input
LSB (section 6.2 gives the set's format). With a zero set the output is the
input rounded to 14 bits. Samples x(n-1) to x(n-3) are the three accepted
samples before x(n) on the same chain; after a converter reset they are zero.

``dac<c>_valid`` is high for one cycle for each accepted sample, exactly 8
``clk_conv`` cycles after the edge that accepted it, and ``dac<c>_i`` and
``dac<c>_q`` hold z(n) from that edge until the next output. When
``dac<c>_valid`` is low, ``dac<c>_i`` and ``dac<c>_q`` are zero only while the
chain is stopped (section 7).

A ``bb<c>_valid`` that comes fewer than four cycles after the last accepted one
(an early valid) is not accepted: its sample is dropped, no output is made for
it, the chain's sticky bit in ``ERRORS`` is set and an ``EARLY`` event is sent
if it is the first since the bit was last cleared. A clear of the bit in the
same core cycle is taken first. The next valid at least four cycles after the
last accepted one is accepted again.

3.2 Loopback
------------

``orx_sel`` selects the chain whose output the observation receiver returns
(0 or 1). The loopback receiver returns one sample at each edge with
``orx_valid`` high, at the baseband rate. Loopback sample 0 of a block is the
first ``orx_valid`` that is high in the cycle in which ``dac<c>_valid`` is high
for the block's first TX sample, or later, and loopback sample m is the m-th
``orx_valid`` from there. The loopback's delay from the DAC output is
constant, 0 to 63 samples plus a fraction, with any phase, and the coarse
search finds its integer part. ``orx_valid`` must not pause from a block's
first TX sample to its 512th loopback sample, and the sequencer clears
``CTRL.capture`` while the receiver pauses.

A block is 512 TX samples of the observed chain, its input x, and 512 loopback
samples, captured together. Capture of a block starts at the first accepted
sample of the observed chain after a free bank is found and the previous block
has taken its 512th loopback sample (a sample accepted in the same cycle as
that loopback sample does not start the block) and, when ``orx_sel`` has just
changed, after 64 samples of that chain have passed, so the receiver path has
settled. A block is discarded when the chain's state or the version of
its active set at any of its TX samples differs from those at its first, when
the loop leaves its lock range or when it fails qualification (section 5).

4 Packets
=========

4.1 Command packets
-------------------

A command packet is a header word followed by its data words. ``cmd_last`` is
high on the packet's last word, which is the header itself for a read.

.. table:: Command header

   ========  ==========  ==============================================
   Bits      Field       Meaning
   ========  ==========  ==============================================
   31:28     op          1 write, 2 read; others are rejected
   27:24     tag         returned in the response
   23:16     count       number of words minus one (1 to 256 words)
   15:0      address     first register word address
   ========  ==========  ==============================================

A write carries count+1 data words, written to address, address+1 and so on.
A read returns count+1 words from address on. Addresses do not wrap: words
beyond 16'hFFFF are not mapped. Registers and table words are
32 bits. Each statistics bin is 48 bits and is reached through two addresses
(section 6.3).

4.2 Return packets
------------------

Every command packet gets one response packet, and events come as one-word
packets between them. ``rsp_last`` is high on a packet's last word.

.. table:: Response header

   ========  ==========  ==============================================
   Bits      Field       Meaning
   ========  ==========  ==============================================
   31:28     op          the command's op (1 or 2), or 15 for a rejected op
   27:24     tag         the command's tag
   23:16     status      0 done, 1 address not mapped, 2 length, 3 op
   15:0      address     the command's address
   ========  ==========  ==============================================

A write's response is its header alone, sent after the last word is written. A
read's response is the header followed by count+1 data words; a word whose
address is not mapped reads as zero and gives status 1. A write to an address
that is not mapped or read-only is ignored and gives status 1. A write packet
whose ``cmd_last`` comes before or after count+1 data words gives status 2; the
words up to the last are written, and words after count+1 are dropped. A read
whose ``cmd_last`` is not on its header is skipped to its ``cmd_last`` and
answered with its data and status 2. A packet with another op is skipped to its
``cmd_last`` and answered with op 15 and status 3. A packet with several faults
gives the highest of statuses 3, 2 and 1.

.. table:: Event word

   ========  ==========  ==============================================
   Bits      Field       Meaning
   ========  ==========  ==============================================
   31:28     op          14
   27:24     code        1 block, 2 BIST, 3 early valid
   23:0      info        by code, below
   ========  ==========  ==============================================

.. table:: Event information

   ========  ==========  ====================================================
   Code      Bits        Meaning
   ========  ==========  ====================================================
   1 block   23          chain
   1 block   22:19       state
   1 block   18:16       result (6.1, ``LAST_RESULT``)
   1 block   15:8        version of the set written, or of the set kept; for
                         result 2 and for a result 1 because the chain's
                         state or version changed during the capture, the
                         version at the block's first TX sample; for a
                         result 1 because the entry's version changed after
                         the capture, the entry's version
   1 block   5:0         integer delay D found by the coarse search
   2 BIST    14          any macro failed
   2 BIST    13:0        fail bit for each macro, in the order of section 6.4
   3 early   0           chain
   ========  ==========  ====================================================

Bits of the information field that the table does not list read zero.

Events wait in a queue of 8. The return link has an output register and a skid
register: words leave in the order they were made, the decoder and the queue
hand over a word while the skid register is empty, and ``rsp_ready`` reaches
only these two registers. A held-off link therefore keeps two words besides the
queue. When the return link is held off and the queue is full, a further event
is dropped, ``EVT_DROPPED`` counts it (saturating at
65535) and ``ERRORS`` bit 2 is set. A response is sent before queued events
once it is ready, and never splits another packet. The command link takes no
new packet while its response is waiting, so ``cmd_ready`` stays low until the
response's last word is accepted: it rises one clock cycle after the edge
that accepts that word.

5 Operation
===========

5.1 Start-up
------------

After power-up the tables and statistics hold random data. The sequencer must
run memory BIST (``BIST`` register) after the first reset and before the first
state write, because BIST leaves every table entry and bin zero. A later core
reset does not need it again. An entry is used only if its valid word carries
the signature ``16'hC0EF``, so an entry never written reads as invalid and the
chain runs its zero set (pass-through).

5.2 Block flow
--------------

With ``CTRL.engine`` and ``CTRL.capture`` set, the capture writer fills the two
banks in turn with blocks of the observed chain. The engine takes each full
bank, searches the integer delay over lags 0 to 63, settles the timing loop,
accumulates the statistics, merges them into the bins of the block's chain and
state, solves, and writes a new set to the chain's table entry. When the entry
is the chain's current state, the set is loaded into the chain, which applies it
at a sample boundary. With ``CTRL.alternate`` set the observed chain changes
after each captured block; otherwise it is ``CTRL.chain``.

A block of a chain whose state is not valid (``STATE<c>`` never written since
the last core reset) is released without being filed, and no event is sent for
it.

5.3 Loads
---------

The chain's set is loaded from its table entry for its current state when the
state is written, when the valid word of the current state's entry is written
(by command or by the engine) and when a converter reset ends. A load reads the
state at its start, so the last load always matches the state. A load that a
converter reset overlaps is dropped, and the load at the reset's end follows.
Nothing is loaded while the chain's state is not valid. The chain uses the new set at most
16 cycles of ``clk_conv`` after the response of a ``STATE`` write or of a write
of the current state's valid word, and later only while the engine writes that
entry, another load is in flight or BIST runs.

5.4 Arbitration
---------------

Commands and the engine meet in the coefficient tables and the statistics bins.
Each 32-bit table word and each 48-bit bin is read or written whole. The order
between them is fixed:

- Coefficient tables: the loader first, then the engine, then commands. While
  the engine writes a set (old set to the previous words, new set, valid word
  last) a command read or write of the same entry waits until the valid word is
  written, so a command sees the whole old set or the whole new set and its
  writes land after the engine's. Other entries are served between the engine's
  words. In the same way, a command packet holds an entry from its first granted
  word of that entry until the packet ends or moves to the next entry, and
  engine accesses to that entry wait until the packet releases it. The engine
  reads the set in force (words 0 to 4, or 5 to 9 with the previous bit set, and
  word 15) when it merges a block, and reads it again just before its set write,
  which copies it to words 5 to 9. A command that writes words 0 to 4 of the
  entry between the merge and the engine's write therefore finds its set copied
  to words 5 to 9 and replaced by a new set smoothed from it. To keep a set of
  its own, the sequencer writes an entry only while the engine is not processing
  a block of that chain and state (``CTRL.engine`` clear and ``STATUS`` bit 0
  low, or after that block's event). ``STATUS`` bit 0 is high from the engine
  taking a block until that block's result is filed, its set write included.
- Statistics bins: the engine first, then commands. While the engine merges a
  block into a state's bins, a command access to that state waits until the
  merge ends. Other states are served between the engine's words.

5.5 Memory BIST
---------------

BIST runs a March C- test on all 14 macros through their BIST ports and then
writes zero to every word. It is started by writing 1 to ``BIST`` bit 0 or by a
rising edge on ``mbist_start`` (synchronized to ``clk_core``) while the core
domain is out of reset. A pin that is high when a core reset ends starts
nothing. A start from either source is accepted only at a block boundary: the
engine finishes its block, the loader finishes its load, capture is stopped by
handshake (or the converter domain is in reset), and then the test runs. A
start while a start is pending or BIST runs is ignored. From a start until BIST
ends, a command access to a table or bin waits (and the return link with it),
and a load asked for meanwhile is made after BIST from the cleared entry.
During BIST no block is captured or filed and no set is loaded. When it ends, ``mbist_done`` rises and
stays high until the next start, ``mbist_fail`` shows whether any macro
failed, ``BIST_RESULT`` holds a fail bit for each macro and a ``BIST`` event is
sent. A chain with a valid state then loads its cleared entry and runs
pass-through; a chain without one keeps its active set until its state is
written. BIST takes fewer than 40,000 core cycles.

In the test mode ``mbist`` the converter clock is stopped and ``rst_conv_n`` is
held low, and BIST runs from ``mbist_start``.

6 Registers
===========

6.1 Register map
----------------

Register addresses are word addresses. Every address that sections 6.1, 6.2
and 6.3 do not list is not mapped (16'h1200 to 16'h1FFF and 16'h2800 on
included). Registers without a stated reset value reset to zero. Bits without a
listed field read zero, and writes to them are ignored.

.. table:: Registers

   ========  ===============  ====  ===========================================
   Address   Name             Acc   Contents
   ========  ===============  ====  ===========================================
   16'h000   ``ID``           RO    32'h4951_4301
   16'h001   ``CAP``          RO    [7:0] LAGS, [15:8] coarse passes a block, [23:16] 14 macros
   16'h002   ``CTRL``         RW    [0] engine, [1] capture, [2] alternate, [3] chain; reset 0
   16'h003   ``STATE0``       RW    [3:0] state of chain 0; read [8] state valid
   16'h004   ``STATE1``       RW    [3:0] state of chain 1; read [8] state valid
   16'h005   ``STATUS``       RO    [0] block in process, [1] BIST running, [2] BIST done,
                                    [3] BIST fail, [5:4] state valid of chains 1 and 0,
                                    [6] converter domain in reset, [7] capture running
   16'h006   ``ERRORS``       W1C   [0] early valid chain 0, [1] early valid chain 1,
                                    [2] event dropped
   16'h007   ``EVT_MASK``     RW    [0] block, [1] BIST, [2] early valid; 1 sends; reset 3'b111
   16'h008   ``BIST``         RW    write [0] = 1 starts BIST; read [0] start pending
   16'h009   ``BIST_RESULT``  RO    [13:0] fail bit for each macro, [16] done, [17] any fail
   16'h00A   ``BLOCKS``       RO    [15:0] sets written (result 0), [31:16] blocks
                                    discarded (results 1 and 2), both wrap
   16'h00B   ``EVT_DROPPED``  RO    [15:0] events dropped
   16'h00C   ``LAST_RESULT``  RO    [2:0] result, [3] chain, [7:4] state, [13:8] D,
                                    [31:16] mu of the last block
   16'h010   ``ALIGN_CFG0``   RW    timing loop settings (datapath specification)
   ...       ...              ...   16'h010 to 16'h013 alignment, 16'h014 to 16'h01B solver
   16'h1000  COEF tables      RW    16'h1000 + 256 chain + 16 state + word (6.2)
   16'h2000  STAT bins        RW    16'h2000 + 2 (32 (16 chain + state) + word) + half (6.3)
   ========  ===============  ====  ===========================================

Writing ``STATE<c>`` sets the chain's state and its state-valid bit, which a
core reset clears. A write of the same state again also requests a load.

Block results, in ``LAST_RESULT`` and the block event:

.. table:: Block results

   ======  ==============================================================
   Result  Meaning
   ======  ==============================================================
   0       set written
   1       discarded, state or set changed during capture
   2       discarded, timing loop out of range
   3       kept, R_0 below its threshold (no TX signal)
   4       kept, abs(G) below its threshold (no loopback)
   5       kept, a pivot below its floor (signal not rich enough)
   ======  ==============================================================

6.2 Coefficient tables
----------------------

Each chain has one table of 16 entries of 16 words. Word w of state s of chain
c is at 16'h1000 + 256 c + 16 s + w.

.. table:: Table entry

   ======  =====================================================
   Word    Contents
   ======  =====================================================
   0 to 3  w0 to w3: [31:16] Q, [15:0] I, signed, units of 2^-15
   4       d: [31:16] Q, [15:0] I, signed, units of the input LSB
   5 to 9  previous set, in the same format
   10..14  engine working words (datapath specification)
   15      valid word: [31:16] 16'hC0EF, [8] previous, [7:0] version
   ======  =====================================================

The set in force is words 0 to 4 with the version of word 15, or words 5 to 9
when bit 8 of word 15 is set. The engine writes words 5 to 9 (the old set),
then word 15 with bit 8 set and the old version, then words 0 to 4, and last
word 15 with bit 8 clear and the version increased by one. A write cut at any
point by a core reset therefore leaves either the old set or the new set in
force, never a mixture. A command that writes a set writes word 15 last in
the same way.

6.3 Statistics bins
-------------------

Each of the 32 states (16 a chain) has 32 bins of 48 bits, of which 30 are
used (datapath specification). Bin b of state index i = 16 chain + state is at
16'h2000 + 2 (32 i + b): the even address holds bits [31:0] and the odd address
bits [47:32], sign-extended. A read of the even address reads the whole bin and
keeps bits [47:32] for a read of the odd address that follows in the same
packet. A write of the even address keeps its data, and a write of the odd
address that follows in the same packet writes the whole bin. An odd address
alone reads the bin again, and a write of it alone writes the bin with the low
half zero. Bits [31:16] of an odd word written are ignored.

6.4 Macro order
---------------

BIST fail bits count the macros in this order: 0 TX0L, 1 TX0H, 2 TX1L, 3 TX1H,
4 LB0L, 5 LB0H, 6 LB1L, 7 LB1H, 8 STAT0, 9 STAT1, 10 STAT2, 11 STAT3, 12 COEF0,
13 COEF1.

7 Resets
========

Both resets are asserted and released through two-stage synchronizers in their
own domain, so a domain enters reset on the second edge of its clock after its
pin falls and leaves it on the second edge after the pin rises. Each clock must
run while its reset is low. The one exception is the ``mbist`` mode of section
5.5, in which ``clk_conv`` is stopped, so the converter domain is never reset
and its outputs (``dac<c>_*``, ``orx_sel``) keep their power-up values. The minimum length of each reset is 32 cycles of
``clk_conv`` (261 ns), which also covers 32 cycles of ``clk_core`` and the
handshakes between the domains.

.. table:: Reset behaviour

   ===============================  ====================================================
   Reset                            Effect
   ===============================  ====================================================
   ``rst_conv_n`` alone             Both chains stop: ``dac<c>_*`` zero and low, samples
                                    not accepted. A capture in progress is lost. Active
                                    sets clear to zero. When the reset ends, a chain with
                                    a valid state and a running core waits for its load,
                                    at most 128 cycles of ``clk_conv``, and then resumes;
                                    a chain without a valid state resumes at once in
                                    pass-through. A bank that the engine is reading stays
                                    the engine's until it is released.
   ``rst_core_n`` alone             Both chains go on with their active sets. State-valid
                                    bits clear, so no block is filed and nothing is loaded
                                    until a state is written. ``cmd_ready`` is low. A
                                    block in progress is lost and its bank is returned to
                                    the writer. Tables and bins keep their contents; a set
                                    cut by the reset before its valid word leaves the
                                    previous set in force. A packet cut by the reset is
                                    lost without a response, and the first word accepted
                                    after the reset is a header. Registers return to
                                    their reset values. A BIST in progress is stopped.
                                    ``mbist_done``, ``mbist_fail`` and ``BIST_RESULT``
                                    clear. A block cut during its merge leaves that
                                    state's bins merged in part.
   both                             As both rows above; after power-up the tables need BIST
                                    (section 5.1).
   ===============================  ====================================================

The sequencer must restart at a packet boundary after a core reset. The first
word after the reset can be accepted in the first cycle that ``cmd_ready`` is
high.
