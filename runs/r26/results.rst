..  ==========================================================================
..  results.rst        Results tables of run R26
..  ==========================================================================

=============================
hakeon_iqc results of run R26
=============================

The hakeon_iqc block of run R26 is judged by the sign-off command in the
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

   ====================  =========  ==========  =============  =========  ========  ============
   Corner                Setup WNS  Setup TNS   Setup failing  Hold WNS   Hold TNS  Hold failing
   ====================  =========  ==========  =============  =========  ========  ============
   slow (1.08 V, 125 C)  -0.213 ns  -0.9978 ns  14 of 20,718   +0.095 ns  0 ns      0
   typ (1.20 V, 25 C)    +1.266 ns  0 ns        0              +0.097 ns  0 ns      0
   fast (1.32 V, -40 C)  +1.960 ns  0 ns        0              +0.029 ns  0 ns      0
   ====================  =========  ==========  =============  =========  ========  ============

The shift mode gives the following slack at each corner.

.. table:: Timing, shift mode

   ====================  =========  =========  =============  =========  ========  ============
   Corner                Setup WNS  Setup TNS  Setup failing  Hold WNS   Hold TNS  Hold failing
   ====================  =========  =========  =============  =========  ========  ============
   slow (1.08 V, 125 C)  +4.727 ns  0 ns       0              +0.095 ns  0 ns      0
   typ (1.20 V, 25 C)    +5.673 ns  0 ns       0              +0.097 ns  0 ns      0
   fast (1.32 V, -40 C)  +6.212 ns  0 ns       0              +0.029 ns  0 ns      0
   ====================  =========  =========  =============  =========  ========  ============

The mbist mode gives the following slack at each corner.

.. table:: Timing, mbist mode

   ====================  =========  ==========  =============  =========  ========  ============
   Corner                Setup WNS  Setup TNS   Setup failing  Hold WNS   Hold TNS  Hold failing
   ====================  =========  ==========  =============  =========  ========  ============
   slow (1.08 V, 125 C)  -0.213 ns  -0.9862 ns  13 of 16,894   +0.095 ns  0 ns      0
   typ (1.20 V, 25 C)    +1.266 ns  0 ns        0              +0.097 ns  0 ns      0
   fast (1.32 V, -40 C)  +1.960 ns  0 ns        0              +0.029 ns  0 ns      0
   ====================  =========  ==========  =============  =========  ========  ============

Paths to the output ports are timed against the output budgets of each
mode's SDC.

.. table:: Output paths

   =====  ====================  ===========  ==========
   Mode   Corner                Setup slack  Hold slack
   =====  ====================  ===========  ==========
   func   slow (1.08 V, 125 C)  +0.060 ns    +0.555 ns
   func   typ (1.20 V, 25 C)    +1.346 ns    +0.310 ns
   func   fast (1.32 V, -40 C)  +2.075 ns    +0.177 ns
   shift  slow (1.08 V, 125 C)  +15.442 ns   +0.555 ns
   shift  typ (1.20 V, 25 C)    +16.728 ns   +0.310 ns
   shift  fast (1.32 V, -40 C)  +17.457 ns   +0.177 ns
   mbist  slow (1.08 V, 125 C)  +0.060 ns    +1.010 ns
   mbist  typ (1.20 V, 25 C)    +1.346 ns    +0.606 ns
   mbist  fast (1.32 V, -40 C)  +2.075 ns    +0.389 ns
   =====  ====================  ===========  ==========

The clock skew between the registers at the ports is held to each mode's
limit.

.. table:: Port register skew

   =====  ====================  ========  ========  ======  ==============
   Mode   Corner                Clock     Skew      Limit   Registers over
   =====  ====================  ========  ========  ======  ==============
   func   slow (1.08 V, 125 C)  clk_core  0.247 ns  0.5 ns  0 of 163
   func   slow (1.08 V, 125 C)  clk_conv  0.198 ns  0.5 ns  0 of 160
   func   typ (1.20 V, 25 C)    clk_core  0.143 ns  0.5 ns  0 of 163
   func   typ (1.20 V, 25 C)    clk_conv  0.139 ns  0.5 ns  0 of 160
   func   fast (1.32 V, -40 C)  clk_core  0.096 ns  0.5 ns  0 of 163
   func   fast (1.32 V, -40 C)  clk_conv  0.108 ns  0.5 ns  0 of 160
   shift  slow (1.08 V, 125 C)  clk_core  0.247 ns  1.2 ns  0 of 162
   shift  slow (1.08 V, 125 C)  clk_conv  0.198 ns  1.2 ns  0 of 160
   shift  typ (1.20 V, 25 C)    clk_core  0.143 ns  1.2 ns  0 of 162
   shift  typ (1.20 V, 25 C)    clk_conv  0.139 ns  1.2 ns  0 of 160
   shift  fast (1.32 V, -40 C)  clk_core  0.096 ns  1.2 ns  0 of 162
   shift  fast (1.32 V, -40 C)  clk_conv  0.108 ns  1.2 ns  0 of 160
   mbist  slow (1.08 V, 125 C)  clk_core  0.247 ns  0.5 ns  0 of 163
   mbist  typ (1.20 V, 25 C)    clk_core  0.143 ns  0.5 ns  0 of 163
   mbist  fast (1.32 V, -40 C)  clk_core  0.096 ns  0.5 ns  0 of 163
   =====  ====================  ========  ========  ======  ==============

Insertion delay and skew of each clock are taken from the flow's clock
report (check_clocks.rpt), which fails on 62 items.

.. table:: Clock trees

   ========  ======  =========  ==============  =================  ========
   Clock     Corner  Registers  Mean insertion  Insertion range    Skew
   ========  ======  =========  ==============  =================  ========
   clk_conv  slow    1,753      2.221 ns        1.947 to 2.619 ns  0.673 ns
   clk_core  slow    7,729      3.180 ns        2.949 to 3.443 ns  0.494 ns
   clk_conv  fast    1,753      0.950 ns        0.839 to 1.136 ns  0.297 ns
   clk_core  fast    7,729      1.370 ns        1.264 to 1.484 ns  0.219 ns
   ========  ======  =========  ==============  =================  ========

2 IR drop and power
===================

Static drop is computed by sign-off on each rail at the workload's power,
70.90 mW on ``test=workload`` in the func mode at the slow (1.08 V, 125 C)
corner.

.. table:: Static drop

   ====  ==========  =========  =====  =============================================
   Rail  Worst drop  Of supply  Limit  At
   ====  ==========  =========  =====  =============================================
   VDD   14.1 mV     1.30 %     1.6 %  ``delaybuf_64_clk_core`` at 867.6, 785.732 um
   VSS   13.3 mV     1.23 %     1.6 %  ``detour_1439`` at 725.164, 789.643 um
   ====  ==========  =========  =====  =============================================

At 1.25 times the workload's power the drop scales by the same factor, since
the static grid solution is linear in the load currents. The requirement of
2% applies there.

.. table:: Static drop at 1.25 times the workload's power

   ====  ==========  =========  =====
   Rail  Worst drop  Of supply  Limit
   ====  ==========  =========  =====
   VDD   17.6 mV     1.63 %     2 %
   VSS   16.6 mV     1.54 %     2 %
   ====  ==========  =========  =====

Power at the same workload is split by group as the sign-off power run
reports it.

.. table:: Power

   ===================  ========  =======
   Group                Power     Share
   ===================  ========  =======
   Macros               6.45 mW   9.1 %
   Clock network        26.91 mW  38.0 %
   Registers            24.79 mW  35.0 %
   Combinational logic  12.75 mW  18.0 %
   Pads                 0.00 mW   0.0 %
   Total                70.90 mW  100.0 %
   ===================  ========  =======

3 Physical
==========

The layout figures are those of sign-off. Utilization counts standard cells
and macros against the core area.

.. table:: Layout

   ==================  =====================================
   Figure              Value
   ==================  =====================================
   Placed cells        107,049 cells
   Die                 2,667.17 x 1,666.98 um, 4,446,119 um2
   Core area           4,352,001 um2
   Standard cell area  1,601,449 um2
   Macro area          1,152,509 um2
   Utilization         63.28 %
   Router violations   0 violations
   DRC markers         0 markers
   Antenna violations  0 nets
   ==================  =====================================

The DRC check has the status pass, and no rule has markers.

The worst window of each layer is the one nearest its limits in the flow's
density report (check_density.rpt), which passes.

.. table:: Density

   =========  =======  ================  ===================  ==============  ================  ======
   Layer      Global   Global limits     Worst window origin  Window density  Window limits     Result
   =========  =======  ================  ===================  ==============  ================  ======
   Activ      38.20 %  35.00 to 55.00 %  1867.17, 866.98 um   27.25 %         25.00 to 65.00 %  pass
   Metal1     43.52 %  35.00 to 60.00 %  1867.17, 866.98 um   27.26 %         25.00 to 75.00 %  pass
   Metal2     38.60 %  35.00 to 60.00 %  1867.17, 866.98 um   25.84 %         25.00 to 75.00 %  pass
   Metal3     38.26 %  35.00 to 60.00 %  1867.17, 866.98 um   26.26 %         25.00 to 75.00 %  pass
   Metal4     44.35 %  35.00 to 60.00 %  1867.17, 866.98 um   29.44 %         25.00 to 75.00 %  pass
   Metal5     49.85 %  35.00 to 60.00 %  1867.17, 866.98 um   31.12 %         25.00 to 75.00 %  pass
   TopMetal1  37.44 %  25.00 to 70.00 %  no window rule       no window rule  no window rule    pass
   TopMetal2  34.94 %  25.00 to 70.00 %  no window rule       no window rule  no window rule    pass
   =========  =======  ================  ===================  ==============  ================  ======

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
