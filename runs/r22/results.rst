..  ==========================================================================
..  results.rst        Results tables of run R22
..  ==========================================================================

=============================
hakeon_iqc results of run R22
=============================

The hakeon_iqc block of run R22 is judged by the sign-off command in the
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
   slow (1.08 V, 125 C)  -1.120 ns  -64.71 ns  115 of 20,649  +0.165 ns  0 ns      0
   typ (1.20 V, 25 C)    +0.535 ns  0 ns       0              +0.081 ns  0 ns      0
   fast (1.32 V, -40 C)  +1.483 ns  0 ns       0              +0.027 ns  0 ns      0
   ====================  =========  =========  =============  =========  ========  ============

The shift mode gives the following slack at each corner.

.. table:: Timing, shift mode

   ====================  =========  =========  =============  =========  ========  ============
   Corner                Setup WNS  Setup TNS  Setup failing  Hold WNS   Hold TNS  Hold failing
   ====================  =========  =========  =============  =========  ========  ============
   slow (1.08 V, 125 C)  +5.116 ns  0 ns       0              +0.165 ns  0 ns      0
   typ (1.20 V, 25 C)    +5.879 ns  0 ns       0              +0.081 ns  0 ns      0
   fast (1.32 V, -40 C)  +6.299 ns  0 ns       0              +0.027 ns  0 ns      0
   ====================  =========  =========  =============  =========  ========  ============

The mbist mode gives the following slack at each corner.

.. table:: Timing, mbist mode

   ====================  =========  =========  =============  =========  ========  ============
   Corner                Setup WNS  Setup TNS  Setup failing  Hold WNS   Hold TNS  Hold failing
   ====================  =========  =========  =============  =========  ========  ============
   slow (1.08 V, 125 C)  -1.120 ns  -64.59 ns  106 of 16,826  +0.165 ns  0 ns      0
   typ (1.20 V, 25 C)    +0.535 ns  0 ns       0              +0.081 ns  0 ns      0
   fast (1.32 V, -40 C)  +1.483 ns  0 ns       0              +0.027 ns  0 ns      0
   ====================  =========  =========  =============  =========  ========  ============

Paths to the output ports are timed against the output budgets of each
mode's SDC.

.. table:: Output paths

   =====  ====================  ===========  ==========
   Mode   Corner                Setup slack  Hold slack
   =====  ====================  ===========  ==========
   func   slow (1.08 V, 125 C)  -0.005 ns    +0.345 ns
   func   typ (1.20 V, 25 C)    +1.300 ns    +0.197 ns
   func   fast (1.32 V, -40 C)  +2.042 ns    +0.110 ns
   shift  slow (1.08 V, 125 C)  +15.377 ns   +0.345 ns
   shift  typ (1.20 V, 25 C)    +16.682 ns   +0.197 ns
   shift  fast (1.32 V, -40 C)  +17.424 ns   +0.110 ns
   mbist  slow (1.08 V, 125 C)  -0.005 ns    +0.909 ns
   mbist  typ (1.20 V, 25 C)    +1.300 ns    +0.530 ns
   mbist  fast (1.32 V, -40 C)  +2.042 ns    +0.336 ns
   =====  ====================  ===========  ==========

The clock skew between the registers at the ports is held to each mode's
limit.

.. table:: Port register skew

   =====  ====================  ========  ========  ======  ==============
   Mode   Corner                Clock     Skew      Limit   Registers over
   =====  ====================  ========  ========  ======  ==============
   func   slow (1.08 V, 125 C)  clk_core  0.585 ns  0.5 ns  3 of 191
   func   slow (1.08 V, 125 C)  clk_conv  0.242 ns  0.5 ns  0 of 160
   func   typ (1.20 V, 25 C)    clk_core  0.372 ns  0.5 ns  0 of 191
   func   typ (1.20 V, 25 C)    clk_conv  0.168 ns  0.5 ns  0 of 160
   func   fast (1.32 V, -40 C)  clk_core  0.261 ns  0.5 ns  0 of 191
   func   fast (1.32 V, -40 C)  clk_conv  0.127 ns  0.5 ns  0 of 160
   shift  slow (1.08 V, 125 C)  clk_core  0.585 ns  1.2 ns  0 of 190
   shift  slow (1.08 V, 125 C)  clk_conv  0.242 ns  1.2 ns  0 of 160
   shift  typ (1.20 V, 25 C)    clk_core  0.372 ns  1.2 ns  0 of 190
   shift  typ (1.20 V, 25 C)    clk_conv  0.168 ns  1.2 ns  0 of 160
   shift  fast (1.32 V, -40 C)  clk_core  0.261 ns  1.2 ns  0 of 190
   shift  fast (1.32 V, -40 C)  clk_conv  0.127 ns  1.2 ns  0 of 160
   mbist  slow (1.08 V, 125 C)  clk_core  0.585 ns  0.5 ns  3 of 191
   mbist  typ (1.20 V, 25 C)    clk_core  0.372 ns  0.5 ns  0 of 191
   mbist  fast (1.32 V, -40 C)  clk_core  0.261 ns  0.5 ns  0 of 191
   =====  ====================  ========  ========  ======  ==============

Insertion delay and skew of each clock are taken from the flow's clock
report (check_clocks.rpt), which fails on 59 items.

.. table:: Clock trees

   ========  ======  =========  ==============  =================  ========
   Clock     Corner  Registers  Mean insertion  Insertion range    Skew
   ========  ======  =========  ==============  =================  ========
   clk_conv  slow    1,753      2.111 ns        1.929 to 2.365 ns  0.437 ns
   clk_core  slow    7,695      3.034 ns        2.726 to 3.650 ns  0.923 ns
   clk_conv  fast    1,753      0.892 ns        0.818 to 1.018 ns  0.201 ns
   clk_core  fast    7,695      1.300 ns        1.179 to 1.561 ns  0.382 ns
   ========  ======  =========  ==============  =================  ========

2 IR drop and power
===================

Static drop is computed by sign-off on each rail at the workload's power,
71.97 mW on ``test=workload`` in the func mode at the slow (1.08 V, 125 C)
corner.

.. table:: Static drop

   ====  ==========  =========  =====  ===================================================
   Rail  Worst drop  Of supply  Limit  At
   ====  ==========  =========  =====  ===================================================
   VDD   14.1 mV     1.30 %     1.6 %  ``delaybuf_32_clk_core`` at 1330.32, 649.652 um
   VSS   13.7 mV     1.26 %     1.6 %  ``clkbuf_5_9_0_clk_conv_regs`` at 729.84, 744.27 um
   ====  ==========  =========  =====  ===================================================

At 1.25 times the workload's power the drop scales by the same factor, since
the static grid solution is linear in the load currents. The requirement of
2% applies there.

.. table:: Static drop at 1.25 times the workload's power

   ====  ==========  =========  =====
   Rail  Worst drop  Of supply  Limit
   ====  ==========  =========  =====
   VDD   17.6 mV     1.63 %     2 %
   VSS   17.1 mV     1.58 %     2 %
   ====  ==========  =========  =====

Power at the same workload is split by group as the sign-off power run
reports it.

.. table:: Power

   ===================  ========  =======
   Group                Power     Share
   ===================  ========  =======
   Macros               6.45 mW   9.0 %
   Clock network        27.82 mW  38.7 %
   Registers            24.81 mW  34.5 %
   Combinational logic  12.90 mW  17.9 %
   Pads                 0.00 mW   0.0 %
   Total                71.97 mW  100.0 %
   ===================  ========  =======

3 Physical
==========

The layout figures are those of sign-off. Utilization counts standard cells
and macros against the core area.

.. table:: Layout

   ==================  =====================================
   Figure              Value
   ==================  =====================================
   Placed cells        106,805 cells
   Die                 2,667.17 x 1,666.98 um, 4,446,119 um2
   Core area           4,352,001 um2
   Standard cell area  1,599,718 um2
   Macro area          1,152,509 um2
   Utilization         63.24 %
   Router violations   0 violations
   DRC markers         1 marker
   Antenna violations  0 nets
   ==================  =====================================

The DRC check has the status fail, with markers of the following rules.

.. table:: DRC rules with markers

   =======  ========  ======
   Rule     Markers   Status
   =======  ========  ======
   M2Fil.h  1 marker  fail
   =======  ========  ======

The worst window of each layer is the one nearest its limits in the flow's
density report (check_density.rpt), which fails.

.. table:: Density

   =========  =======  ================  ===================  ==============  ================  =================
   Layer      Global   Global limits     Worst window origin  Window density  Window limits     Result
   =========  =======  ================  ===================  ==============  ================  =================
   Activ      38.20 %  35.00 to 55.00 %  1867.17, 866.98 um   27.29 %         25.00 to 65.00 %  pass
   Metal1     43.51 %  35.00 to 60.00 %  1867.17, 866.98 um   27.27 %         25.00 to 75.00 %  pass
   Metal2     38.48 %  35.00 to 60.00 %  1867.17, 866.98 um   24.69 %         25.00 to 75.00 %  window FAIL below
   Metal3     38.19 %  35.00 to 60.00 %  1867.17, 866.98 um   25.61 %         25.00 to 75.00 %  pass
   Metal4     44.38 %  35.00 to 60.00 %  1867.17, 866.98 um   30.27 %         25.00 to 75.00 %  pass
   Metal5     50.33 %  35.00 to 60.00 %  1867.17, 866.98 um   30.01 %         25.00 to 75.00 %  pass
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
