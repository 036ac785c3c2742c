..  ==========================================================================
..  results.rst        Results tables of run R14
..  ==========================================================================

=============================
hakeon_iqc results of run R14
=============================

The hakeon_iqc block of run R14 is judged by the sign-off command in the
func, shift and mbist modes, and its verdict is FAIL. The clock tree and
density figures come from the flow's reports of the same run.

1 Timing
========

Setup and hold slack are those of the sign-off timing runs on the extracted
layout, for register and input paths. TNS is the sum of the negative slacks,
and the failing endpoints are counted against all endpoints timed at that
corner.

The func mode gives the following slack at each corner.

.. table:: Timing, func mode

   ====================  =========  =========  =============  =========  ========  ============
   Corner                Setup WNS  Setup TNS  Setup failing  Hold WNS   Hold TNS  Hold failing
   ====================  =========  =========  =============  =========  ========  ============
   slow (1.08 V, 125 C)  -0.315 ns  -6.338 ns  64 of 20,004   +0.159 ns  0 ns      0
   typ (1.20 V, 25 C)    +1.196 ns  0 ns       0              +0.106 ns  0 ns      0
   fast (1.32 V, -40 C)  +1.997 ns  0 ns       0              +0.039 ns  0 ns      0
   ====================  =========  =========  =============  =========  ========  ============

The shift mode gives the following slack at each corner.

.. table:: Timing, shift mode

   ====================  =========  =========  =============  =========  ========  ============
   Corner                Setup WNS  Setup TNS  Setup failing  Hold WNS   Hold TNS  Hold failing
   ====================  =========  =========  =============  =========  ========  ============
   slow (1.08 V, 125 C)  +4.441 ns  0 ns       0              +0.159 ns  0 ns      0
   typ (1.20 V, 25 C)    +5.496 ns  0 ns       0              +0.106 ns  0 ns      0
   fast (1.32 V, -40 C)  +6.080 ns  0 ns       0              +0.039 ns  0 ns      0
   ====================  =========  =========  =============  =========  ========  ============

The mbist mode gives the following slack at each corner.

.. table:: Timing, mbist mode

   ====================  =========  =========  =============  =========  ========  ============
   Corner                Setup WNS  Setup TNS  Setup failing  Hold WNS   Hold TNS  Hold failing
   ====================  =========  =========  =============  =========  ========  ============
   slow (1.08 V, 125 C)  -0.315 ns  -6.338 ns  64 of 16,181   +0.159 ns  0 ns      0
   typ (1.20 V, 25 C)    +1.196 ns  0 ns       0              +0.133 ns  0 ns      0
   fast (1.32 V, -40 C)  +1.997 ns  0 ns       0              +0.044 ns  0 ns      0
   ====================  =========  =========  =============  =========  ========  ============

Paths to the output ports are timed against the output budgets of each
mode's SDC.

.. table:: Output paths

   =====  ====================  ===========  ==========
   Mode   Corner                Setup slack  Hold slack
   =====  ====================  ===========  ==========
   func   slow (1.08 V, 125 C)  +0.146 ns    +0.488 ns
   func   typ (1.20 V, 25 C)    +1.460 ns    +0.280 ns
   func   fast (1.32 V, -40 C)  +2.173 ns    +0.162 ns
   shift  slow (1.08 V, 125 C)  +15.528 ns   +0.488 ns
   shift  typ (1.20 V, 25 C)    +16.842 ns   +0.280 ns
   shift  fast (1.32 V, -40 C)  +17.555 ns   +0.162 ns
   mbist  slow (1.08 V, 125 C)  +0.146 ns    +1.096 ns
   mbist  typ (1.20 V, 25 C)    +1.460 ns    +0.627 ns
   mbist  fast (1.32 V, -40 C)  +2.173 ns    +0.378 ns
   =====  ====================  ===========  ==========

The clock skew between the registers at the ports is held to each mode's
limit.

.. table:: Port register skew

   =====  ====================  ========  ========  ======  ==============
   Mode   Corner                Clock     Skew      Limit   Registers over
   =====  ====================  ========  ========  ======  ==============
   func   slow (1.08 V, 125 C)  clk_core  0.335 ns  0.5 ns  0 of 190
   func   slow (1.08 V, 125 C)  clk_conv  0.176 ns  0.5 ns  0 of 159
   func   typ (1.20 V, 25 C)    clk_core  0.214 ns  0.5 ns  0 of 190
   func   typ (1.20 V, 25 C)    clk_conv  0.134 ns  0.5 ns  0 of 159
   func   fast (1.32 V, -40 C)  clk_core  0.152 ns  0.5 ns  0 of 190
   func   fast (1.32 V, -40 C)  clk_conv  0.112 ns  0.5 ns  0 of 159
   shift  slow (1.08 V, 125 C)  clk_core  0.335 ns  1.2 ns  0 of 189
   shift  slow (1.08 V, 125 C)  clk_conv  0.176 ns  1.2 ns  0 of 159
   shift  typ (1.20 V, 25 C)    clk_core  0.214 ns  1.2 ns  0 of 189
   shift  typ (1.20 V, 25 C)    clk_conv  0.134 ns  1.2 ns  0 of 159
   shift  fast (1.32 V, -40 C)  clk_core  0.152 ns  1.2 ns  0 of 189
   shift  fast (1.32 V, -40 C)  clk_conv  0.112 ns  1.2 ns  0 of 159
   mbist  slow (1.08 V, 125 C)  clk_core  0.335 ns  0.5 ns  0 of 190
   mbist  typ (1.20 V, 25 C)    clk_core  0.214 ns  0.5 ns  0 of 190
   mbist  fast (1.32 V, -40 C)  clk_core  0.152 ns  0.5 ns  0 of 190
   =====  ====================  ========  ========  ======  ==============

Insertion delay and skew of each clock are taken from the flow's clock
report (check_clocks.rpt), which fails on 45 items.

.. table:: Clock trees

   ========  ======  =========  ==============  =================  ========
   Clock     Corner  Registers  Mean insertion  Insertion range    Skew
   ========  ======  =========  ==============  =================  ========
   clk_conv  slow    1,753      1.975 ns        1.768 to 2.179 ns  0.412 ns
   clk_core  slow    7,373      2.888 ns        2.557 to 3.279 ns  0.722 ns
   clk_conv  fast    1,753      0.845 ns        0.758 to 0.959 ns  0.200 ns
   clk_core  fast    7,373      1.228 ns        1.062 to 1.402 ns  0.339 ns
   ========  ======  =========  ==============  =================  ========

2 IR drop and power
===================

Static drop is computed by sign-off on each rail at the workload's power,
70.10 mW on ``test=workload`` in the func mode at the slow (1.08 V, 125 C)
corner.

.. table:: Static drop

   ====  ==========  =========  =====  ======================================================
   Rail  Worst drop  Of supply  Limit  At
   ====  ==========  =========  =====  ======================================================
   VDD   14.0 mV     1.30 %     1.6 %  ``clkbuf_5_30__f_clk_conv_regs`` at 1249.2, 793.292 um
   VSS   13.6 mV     1.26 %     1.6 %  ``detour_534`` at 736.204, 767.717 um
   ====  ==========  =========  =====  ======================================================

At 1.25 times the workload's power the drop scales by the same factor, since
the static grid solution is linear in the load currents. The requirement of
2% applies there.

.. table:: Static drop at 1.25 times the workload's power

   ====  ==========  =========  =====
   Rail  Worst drop  Of supply  Limit
   ====  ==========  =========  =====
   VDD   17.5 mV     1.63 %     2 %
   VSS   17.0 mV     1.58 %     2 %
   ====  ==========  =========  =====

Power at the same workload is split by group as the sign-off power run
reports it.

.. table:: Power

   ===================  ========  =======
   Group                Power     Share
   ===================  ========  =======
   Macros               6.45 mW   9.2 %
   Clock network        26.65 mW  38.0 %
   Registers            24.44 mW  34.9 %
   Combinational logic  12.56 mW  17.9 %
   Pads                 0.00 mW   0.0 %
   Total                70.10 mW  100.0 %
   ===================  ========  =======

3 Physical
==========

The layout figures are those of sign-off. Utilization counts standard cells
and macros against the core area.

.. table:: Layout

   ==================  =====================================
   Figure              Value
   ==================  =====================================
   Placed cells        101,675 cells
   Die                 2,667.17 x 1,666.98 um, 4,446,119 um2
   Core area           4,352,001 um2
   Standard cell area  1,512,696 um2
   Macro area          1,152,509 um2
   Utilization         61.24 %
   Router violations   0 violations
   DRC markers         2 markers
   Antenna violations  0 nets
   ==================  =====================================

The DRC check has the status open, with markers of the following rules.

.. table:: DRC rules with markers

   =======  ========  =============
   Rule     Markers   Status
   =======  ========  =============
   M2Fil.h  1 marker  fail, pending
   M3Fil.h  1 marker  fail, pending
   =======  ========  =============

The worst window of each layer is the one nearest its limits in the flow's
density report (check_density.rpt), which fails.

.. table:: Density

   =========  =======  ================  ===================  ==============  ================  =================
   Layer      Global   Global limits     Worst window origin  Window density  Window limits     Result
   =========  =======  ================  ===================  ==============  ================  =================
   Activ      37.82 %  35.00 to 55.00 %  1867.17, 866.98 um   27.30 %         25.00 to 65.00 %  pass
   Metal1     43.40 %  35.00 to 60.00 %  1867.17, 866.98 um   27.05 %         25.00 to 75.00 %  pass
   Metal2     38.76 %  35.00 to 60.00 %  1867.17, 866.98 um   24.86 %         25.00 to 75.00 %  window FAIL below
   Metal3     38.30 %  35.00 to 60.00 %  1867.17, 866.98 um   24.27 %         25.00 to 75.00 %  window FAIL below
   Metal4     45.04 %  35.00 to 60.00 %  1867.17, 866.98 um   31.52 %         25.00 to 75.00 %  pass
   Metal5     51.34 %  35.00 to 60.00 %  1867.17, 866.98 um   34.56 %         25.00 to 75.00 %  pass
   TopMetal1  37.44 %  25.00 to 70.00 %  no window rule       no window rule  no window rule    pass
   TopMetal2  34.94 %  25.00 to 70.00 %  no window rule       no window rule  no window rule    pass
   =========  =======  ================  ===================  ==============  ================  =================

4 BIST
======

Sign-off simulates the bench's tests on the gate-level netlists, and its
gatesim check has the status pass.

.. table:: Gate-level simulation

   =======  ===================================================================================================  ======  =====================================
   Netlist  Test                                                                                                 Status  Result
   =======  ===================================================================================================  ======  =====================================
   synth    ``workload``                                                                                         pass    passes from seed1, seed2, seed3, ones
   synth    ``reset_core``                                                                                       pass    passes from seed1, seed2, seed3, ones
   synth    ``reset_conv``                                                                                       pass    passes from seed1, seed2, seed3, ones
   synth    ``reset_both,seed=3``                                                                                pass    passes from seed1, seed2, seed3, ones
   synth    ``bist``                                                                                             pass    passes from seed1, seed2, seed3, ones
   synth    ``bist_fault,mbist_fault=tx0l,tx0h,tx1l,tx1h,lb0l,lb0h,lb1l,lb1h,stat0,stat1,stat2,stat3,coef0,co``  pass    passes from seed1, seed2, seed3, ones
   synth    ``delay``                                                                                            pass    passes from seed1, seed2, seed3, ones
   synth    ``phase``                                                                                            pass    passes from seed1, seed2, seed3, ones
   synth    ``signal``                                                                                           pass    passes from seed1, seed2, seed3, ones
   synth    ``errors``                                                                                           pass    passes from seed1, seed2, seed3, ones
   synth    ``arbitration``                                                                                      pass    passes from seed1, seed2, seed3, ones
   synth    ``vectors``                                                                                          pass    passes from seed1, seed2, seed3, ones
   final    ``workload``                                                                                         pass    passes from seed1, seed2, seed3, ones
   final    ``reset_core``                                                                                       pass    passes from seed1, seed2, seed3, ones
   final    ``reset_conv``                                                                                       pass    passes from seed1, seed2, seed3, ones
   final    ``reset_both,seed=3``                                                                                pass    passes from seed1, seed2, seed3, ones
   final    ``bist``                                                                                             pass    passes from seed1, seed2, seed3, ones
   final    ``bist_fault,mbist_fault=tx0l,tx0h,tx1l,tx1h,lb0l,lb0h,lb1l,lb1h,stat0,stat1,stat2,stat3,coef0,co``  pass    passes from seed1, seed2, seed3, ones
   final    ``delay``                                                                                            pass    passes from seed1, seed2, seed3, ones
   final    ``phase``                                                                                            pass    passes from seed1, seed2, seed3, ones
   final    ``signal``                                                                                           pass    passes from seed1, seed2, seed3, ones
   final    ``errors``                                                                                           pass    passes from seed1, seed2, seed3, ones
   final    ``arbitration``                                                                                      pass    passes from seed1, seed2, seed3, ones
   final    ``vectors``                                                                                          pass    passes from seed1, seed2, seed3, ones
   =======  ===================================================================================================  ======  =====================================
