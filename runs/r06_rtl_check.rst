..  ==========================================================================
..  r06_rtl_check.rst    Register pairing in the RTL check of run R06
..  ==========================================================================

==================================
R06 RTL check: register pairing
==================================

1 Failure
=========

The sign-off command's ``rtl`` check failed on the final netlist of run R06,
although ports, outputs, clocks, resets and macro inputs were proved equal to
the RTL and ``equiv`` passed. The report gave:

.. code-block:: text

   fail registers: 801 of 8999 registers' next states differ from the RTL
   note: 390 registers of the RTL have no partner
   note: 280 registers of the final netlist have no partner

The check pairs registers by name and proves each next-state function from
an all-zero start. Every difference was traced to a register that synthesis
had renamed, recoded or removed, and to the registers that it feeds.

2 Causes
========

Three causes were found in the synthesis log and the netlist.

Register arrays became memories. Yosys reads the unpacked register arrays of
the correlator (``x_line``, ``product_sum``, ``product_carry``,
``image_sum_word``, ``image_carry_word``, ``even_held``, ``odd_held``,
``dc_x``, ``dc_y``) and of the aligner (``sum_c``, ``carry_c``) as memories.
Its memory passes then drop constant bit lanes (``opt_mem``) and merge words
into wider ones (``memory_share``, ``opt_mem_widen``). ``memory_map`` names
each flip-flop after the new word and bit, so ``x_line``, eight words of 48
bits in the RTL, became two words of 192 bits, and every bit of ``carry_c``
moved down one place when its constant lane 0 was dropped.

The solver's shift code ``stage2_coarse`` was taken for a state machine. It
is a pipeline register without reset, and the ``fsm`` pass recoded it from
three binary bits to five one-hot bits.

Constant-one register bits were removed. The top bits of a Booth product's
sum word are ones for every operand, because only the offset row reaches
them, and bit 0 of the merge carry word is always written as one. Synthesis
replaces these registers by constants, but the check starts the RTL's copy at
zero, so each register that they feed differs in the first cycle.
Constant-zero bits are removed as well and pair without trouble.

The points of the R06 check fall into these causes as follows.

.. table:: R06 points by cause

   ================================  ===========  ===========  ===============
   Cause                             Differ       RTL only     Netlist only
   ================================  ===========  ===========  ===============
   Arrays renamed by memory passes   598          274          277
   Shift code recoded one-hot        86           1            3
   Constant-one bits removed         117          115          0
   Total                             801          390          280
   ================================  ===========  ===========  ===============

The renamed arrays account for the correlator's sums and held sums, the
aligner's ``timing_error`` and ``interp_i_e9``, and the solver's
``block_data``, which takes the correlator's sums. The recoded shift code
accounts for ``term0`` and ``term1``. The constant-one bits are those of the
correlator's and TX statistics' product sum words, the solver's
``product_sum[51:36]`` and the merge's ``merge_save_carry[0]``. The 119
undecided points (pre-corrector and coarse search products) rest on the
check's random runs and are not failures.

3 Fix
=====

A synthesis hook, ``flow/synth_canonicalize.tcl``, runs when ORFS reads the
RTL. It maps every memory with a write port to flip-flops before the memory
passes, so that array registers keep the RTL's word and bit, and it marks
``stage2_coarse`` with ``fsm_encoding "none"``. ROMs have no write port and
are built as before. ``flow/config.mk`` sets ``SYNTH_CANONICALIZE_TCL``, and
the synthesis stamp of the ``Makefile`` includes the hook.

The constant-one registers are redundant, so they are taken out of the RTL.
Each change keeps the function, and each constant was proved with a Yosys
SAT run over all operands before the change.

.. table:: RTL changes

   ===================  ==========================================  ===========================
   File                 Change                                      Proved constant
   ===================  ==========================================  ===========================
   iqc_correlator.sv    ``product_sum`` registers bits 22 to 0,     ``ii_rows`` to ``qi_rows``
                        ``image_sum_word`` bits 24 to 0; the        [33:23], ``image_re_rows``
                        bits above are ones                         and ``image_im_rows`` [33:25]
   iqc_tx_stats.sv      ``first_sum`` and ``second_sum`` register   ``first_words`` and
                        bits 22 to 0; the bits above are ones       ``second_words`` [32:23]
   iqc_solver.sv        ``product_sum`` registers bits 35 to 0;     ``tree_sum`` [51:36]
                        the bits above are ones
   iqc_stat_store.sv    ``merge_save_carry`` drops bit 0, which     written as 1 by the RTL
                        is added as a constant one
   ===================  ==========================================  ===========================

4 Results
=========

The check was run alone on the synthesized netlist linked into a database,
because the check reads the final netlist from the database and has no
setting for the synthesized one.

.. table:: RTL check before and after

   ========================  ==============  ===================  ===================
   Figure                    R06 (final)     Hook only (synth)    Hook and RTL (synth)
   ========================  ==============  ===================  ===================
   Registers that differ     801 of 8,999    117 of 9,273         0 of 9,178 (a)
   RTL only                  390             115                  16
   Netlist only              280             0                    0
   Undecided points          119             118                  16
   Check                     fail            fail                 pass
   ========================  ==============  ===================  ===================

(a) 9,162 proved, 16 compared over 64 random runs of 20,000 cycles with no
difference.

The 16 RTL registers left without a partner are bits 3 to 0 of the aligner's
``sum_a`` and ``sum_b``. They feed only bits of ``total_a`` and ``total_b``
that nothing reads, and they do not affect the check.

Synthesis gives 79,842 cells and 2,247,979 um2 against 79,849 cells and
2,247,579 um2 in R06, and two flip-flops fewer, because the shift code keeps
three bits. The bench (12 runs), coverage (98.4% lines, 96.7% branches) and
both mutant draws (30 of 30, 20 of 20) pass, and Verilator lint gives no
error and the same 42 warnings as before. The gate-level bench passes on the
new synthesized netlist from three random starts and from all ones.

The new netlist was also checked against the RTL before the change. Exactly
the 117 registers of the hook-only run differ, all through the removed
constant-one bits, so the RTL change alters nothing else.

5 Not checked
=============

The check has not been run on a final netlist of the new RTL, which needs a
full flow run. The effect on timing of the binary shift code and of the
unmerged array words has not been measured after placement.
