..  ==========================================================================
..  spec.rst    Hakeon-IQC design specification
..  ==========================================================================

===============================
Hakeon-IQC design specification
===============================

1 Design
========

Hakeon-IQC corrects transmit IQ imbalance and LO leakage for both transmit
chains of the transceiver. It is one flat block, ``hakeon_iqc``, in IHP SG13G2
with 14 SRAMs. Each chain passes its baseband through a widely linear
pre-corrector on the converter clock. Blocks of 512 transmit and loopback
samples of the observed chain are captured in double-buffered two-port SRAMs
and handed to the estimation engine on the core clock. The engine aligns
loopback to transmit, accumulates statistics for the chain's RF band and gain
state, solves for image taps and DC offset, and writes smoothed coefficients
back to the chain's table, from which they are loaded into the chain. The
ports, packets, registers and operation are specified in the interface
specification, and this document does not repeat them.

2 Clocks and modes
==================

The two clocks are asynchronous to each other. The SDC clock names equal the
port names in every mode.

.. table:: Clocks

   ==========  ============  ==========  =============  ==============
   Clock       Frequency     Period      Setup margin   Hold margin
   ==========  ============  ==========  =============  ==============
   clk_core    137.5 MHz     7.2727 ns   0.2182 ns      0.05 ns
   clk_conv    122.88 MHz    8.1380 ns   0.2441 ns      0.05 ns
   both, scan  25 MHz        40.0 ns     1.2 ns         0.05 ns
   ==========  ============  ==========  =============  ==============

Three modes are signed off.

.. table:: Modes

   ========  ==============================================  ===================================
   Mode      Case analysis                                   Clocks
   ========  ==============================================  ===================================
   func      test_mode = 0, scan_en = 0                      core and converter at speed
   shift     test_mode = 1, scan_en timed from its port      both clock ports at 25 MHz
   mbist     test_mode = 0, scan_en = 0, clk_conv and        core at speed, converter stopped
             rst_conv_n held at 0
   ========  ==============================================  ===================================

3 Resets and crossings
======================

3.1 Resets
----------

Each domain has its own active-low reset pin. ``iqc_reset_sync`` passes the pin
through two flip-flops of its own domain, so the domain's reset both asserts and
releases on a clock edge. An asynchronously asserted reset could clear the
registers that drive an SRAM's enable and address inside the macro's hold
window, up to 0.85 ns at the slow corner, and damage a table word that must
survive the reset, so assertion is synchronized as well. In ``test_mode`` the
synchronizer is bypassed and the pin drives the domain's reset directly.

Each domain sees the other's reset through a flag. ``iqc_reset_sync`` of the
sending domain gives the flag, and a two-stage ``iqc_sync`` in the receiving
domain brings it over. The flag is raised as soon as the sender's pin falls,
so it also works in the mbist mode where the converter clock may never have
run, and it is dropped when the sender leaves reset. The receiver sees it two
or three of its own edges later in each direction, so it is raised at the
receiver no later than the sender enters reset plus three receiver edges. What each reset does is stated in the interface
specification (section 7).

3.2 Crossings
-------------

Every crossing is a level or toggle handshake through ``iqc_sync`` with its
data held stable in a register of the sending domain until the receiver has
taken it.

.. table:: Crossings

   =======================  ==========  ==========================================================
   Crossing                 Direction   Scheme
   =======================  ==========  ==========================================================
   bank full and tag        conv, core  level request with the tag held, per bank
   bank release             core, conv  level acknowledge, per bank
   set load                 core, conv  160-bit set, version and state held; request, acknowledge;
                                        a load that a converter reset overlaps is dropped
   configuration            core, conv  quasi-static control bits (capture, alternate, chain),
                                        taken as one word when two copies agree
   capture hold             core, conv  level request and acknowledge for BIST
   state valid              core, conv  quasi-static, one bit a chain
   early valid event        conv, core  toggle
   reset flags              both        level, two stages
   mbist_start              pin, core   two stages, edge detected in the core domain; both
                                        run through a core reset
   =======================  ==========  ==========================================================

A receiver whose sender is in reset takes no transfer from it.

4 Units
=======

The RTL has one module per file, prefix ``iqc_``. The top ``hakeon_iqc``
instantiates every unit, the 14 SRAM wrappers, the reset synchronizers and the
reset flags.

.. table:: Units

   ========================  ======  ==============================================================
   Unit                      Domain  Function
   ========================  ======  ==============================================================
   iqc_precorrector (x2)     conv    widely linear pre-corrector and its active set       
   iqc_capture_writer        conv    capture of TX and loopback into the free bank, bank tags
   iqc_capture_reader        core    block sequencer, read addresses, select
   iqc_coarse_search         core    4-bit complex correlation over LAGS lags a pass, peak search
   iqc_tx_stats              core    R_k and P_k during the coarse passes
   iqc_aligner               core    Farrow interpolator, early-late detector, PI loop filter
   iqc_correlator            core    p_k, G and DC sums with mu held
   iqc_stat_store            core    merge into the state's bins with forgetting, STAT macros
   iqc_solver                core    qualification, solve, smoothing, set write
   iqc_coef_manager          both    coefficient tables, arbitration, loader and set crossing
   iqc_command               core    packet decoder, registers, response and event arbiter
   iqc_mbist                 core    March C- controller, BIST clock gate
   iqc_mbist_stage           core    BIST broadcast register of one macro pair
   iqc_mbist_collar          core    BIST port drive and compare at each macro
   iqc_sram_cap              both    wrapper of RM_IHPSG13_2P_256x32_c2_bm_bist, read register
   iqc_sram_stat             core    wrapper of RM_IHPSG13_1P_256x48_c2_bm_bist, read register
   iqc_sram_coef             core    wrapper of RM_IHPSG13_1P_256x32_c2_bm_bist, read register
   iqc_sync                  any     two-stage synchronizer
   iqc_reset_sync            any     reset synchronizer with test bypass
   iqc_clock_gate            any     sg13g2_slgcp_1 clock gate
   ========================  ======  ==============================================================

4.1 Unit boundaries
-------------------

The signals below join units. Macro index order within a group of four capture
macros is bank 0 L, bank 0 H, bank 1 L, bank 1 H. Every unit takes its domain's
synchronized reset ``rst_n`` and ``scan_en`` for its clock gates.

.. table:: Pre-corrector to capture writer (converter domain)

   ==========================  ====  ===============================================
   Signal                      Bits  Meaning
   ==========================  ====  ===============================================
   tx_sample[c]                32    accepted input sample x, [31:16] Q, [15:0] I
   tx_valid[c]                 1     high in the cycle after the sample is accepted
   active_state[c]             4     state of the chain's active set
   active_version[c]           8     version of the chain's active set
   ==========================  ====  ===============================================

.. table:: Capture path to the capture macros

   ==========================  ====  ===============================================
   Signal                      Bits  Meaning
   ==========================  ====  ===============================================
   tx_a_men, lb_a_men          4     port A write strobes (conv), per macro
   tx_a_addr, lb_a_addr        8     port A address (conv)
   tx_a_din, lb_a_din          32    port A data (conv); loopback [27:16] Q, [11:0] I
   tx_b_men, lb_b_men          4     port B read strobes (core), per macro
   tx_b_addr, lb_b_addr        8     port B address (core)
   tx_read_data, lb_read_data  128   port B read data of the four macros, registered
                                     in each wrapper (core)
   ==========================  ====  ===============================================

.. table:: Engine control (core domain)

   ==========================  ====  ===============================================
   Signal                      Bits  Meaning
   ==========================  ====  ===============================================
   cfg_engine, cfg_capture     1     CTRL bits from the command unit
   cfg_alternate, cfg_chain    1     CTRL bits from the command unit
   align_cfg                   128   ALIGN_CFG0 to 3, 32 bits each
   solve_cfg                   256   SOLVE_CFG0 to 7, 32 bits each
   state_valid                 2     state-valid bit of each chain (coef manager)
   engine_hold                 1     from BIST: start no new block
   engine_idle                 1     no block in progress, capture path at rest
   capture_hold                1     from BIST: stop the capture writer
   capture_held                1     the writer has stopped, or the conv domain is in reset
   engine_busy                 1     the reader holds a block
   conv_in_reset               1     converter reset flag, synchronized to the core
   core_in_reset_conv          1     core reset flag, synchronized to the converter
   ==========================  ====  ===============================================

.. table:: Block sums (capture reader to stat store)

   ==========================  ====  ===============================================
   Signal                      Bits  Meaning
   ==========================  ====  ===============================================
   blk_valid                   1     sums ready and held until blk_taken
   blk_chain, blk_state        1, 4  chain and state of the block
   blk_version                 8     version of the set in force during capture
   blk_delay                   6     integer delay D
   blk_mu                      16    fractional delay, signed, units of 2^-15 sample
   blk_sum_sel                 5     bin number, from the stat store
   blk_sum_data                48    that bin's block sum, signed
   blk_taken                   1     pulse from the stat store: sums read
   blk_discard                 1     pulse: block discarded (result 1 or 2)
   blk_discard_code            3     result code
   ==========================  ====  ===============================================

.. table:: Solver results and table port (core domain)

   ==========================  ====  ===============================================
   Signal                      Bits  Meaning
   ==========================  ====  ===============================================
   res_valid                   1     pulse: block finished
   res_code                    3     result 0, 3, 4 or 5
   res_chain, res_state        1, 4  chain and state
   res_version                 8     version written, or kept
   eng_req, eng_we             1     table request, write
   eng_addr                    9     {chain, state, word}
   eng_wdata, eng_rdata        32    write data; read data two cycles after grant
   eng_gnt                     1     access made in this cycle
   eng_lock                    1     hold the entry of eng_addr against commands
   solve_idle                  1     stat store and solver at rest, no macro access
   ==========================  ====  ===============================================

.. table:: Command access ports (core domain)

   ==========================  ====  ===============================================
   Signal                      Bits  Meaning
   ==========================  ====  ===============================================
   cmd_coef_req, _we           1     table access from the command unit
   cmd_coef_addr               9     {chain, state, word}
   cmd_coef_wdata, _rdata      32    rdata two cycles after grant
   cmd_coef_gnt                1     access made in this cycle
   cmd_coef_open               1     registered, packet open. The engine waits
                                     on the entry of its last granted word
   cmd_stat_req, _we           1     bin access from the command unit
   cmd_stat_addr               10    {state index, bin}
   cmd_stat_wdata, _rdata      48    rdata in the cycle after grant
   cmd_stat_gnt                1     access made in this cycle
   ==========================  ====  ===============================================

4.2 Memory BIST
---------------

``iqc_mbist`` runs the March C- test of the interface specification (section
5.5) on the BIST ports of all 14 macros at once. Its address, data and strobes
reach the macros through one ``iqc_mbist_stage`` register in the channel of
each facing pair, so that no broadcast net runs round an SRAM stack within a
cycle. ``BIST_EN`` passes through the same stage, so a macro sees the quiet
cycles around each ``BIST_EN`` edge exactly as the controller issues them. The
macro wrappers assert that no strobe is active around a ``BIST_EN`` edge. The
capture wrappers count port A's strobes only once the converter domain has been
reset, because in the mbist mode that domain keeps its power-up state and port
A's clock never runs. The stages are listed below.

.. table:: BIST broadcast stages

   ==========================  =========================
   Instance                    Macros
   ==========================  =========================
   ``u_bist_stage_tx0``        TX0L, TX0H
   ``u_bist_stage_tx1``        TX1L, TX1H
   ``u_bist_stage_lb0``        LB0L, LB0H
   ``u_bist_stage_lb1``        LB1L, LB1H
   ``u_bist_stage_stat02``     STAT0, STAT2
   ``u_bist_stage_stat13``     STAT1, STAT3
   ``u_bist_stage_coef``       COEF0, COEF1
   ==========================  =========================

Each macro's output drives only the read register in its wrapper
(``read_data``), which holds the whole word and loads in every cycle. The
functional read path and the macro's ``iqc_mbist_collar`` both take this
register, so the read access of the macro is followed by one short net. The
collar drives the macro's BIST strobes from the staged controls and reduces
the registered word to a mismatch against all zeros or all ones, which sets
its sticky fail flag. The timing of one BIST read is given below, counted in
core cycles from the controller's read strobe.

.. table:: BIST read timing

   ======  ===================================================================
   Edge    Register
   ======  ===================================================================
   0       ``read`` in ``iqc_mbist``
   1       ``stage_read`` in the macro pair's stage, ``check`` in ``iqc_mbist``
   2       macro read, ``stage_check``
   3       ``read_data`` in the wrapper, ``check_held`` in the collar
   4       fail flag in the collar
   ======  ===================================================================

The last compare sets its fail flag three cycles before the controller takes
the 14 flags into ``BIST_RESULT``. The top-level testbench measures 2,833 core
cycles from a start command or pin edge to ``mbist_done`` when the engine,
loader and writer are at rest.

5 Datapath
==========

The engine's arithmetic is bit-exact with the reference model
(``model/``), which is the executable form of this section.

.. include:: spec_capture.rst

.. include:: spec_alignment.rst

.. include:: spec_estimation.rst
