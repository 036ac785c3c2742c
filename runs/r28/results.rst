..  ==========================================================================
..  results.rst        Results tables of run R28
..  ==========================================================================

=============================
hakeon_iqc results of run R28
=============================

The hakeon_iqc block of run R28 is judged by the sign-off command in the
func, shift and mbist modes, and its verdict is PASS. The clock tree and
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
   slow (1.08 V, 125 C)  +0.004 ns  0 ns       0              +0.095 ns  0 ns      0
   typ (1.20 V, 25 C)    +1.265 ns  0 ns       0              +0.099 ns  0 ns      0
   fast (1.32 V, -40 C)  +1.959 ns  0 ns       0              +0.028 ns  0 ns      0
   ====================  =========  =========  =============  =========  ========  ============

The shift mode gives the following slack at each corner.

.. table:: Timing, shift mode

   ====================  =========  =========  =============  =========  ========  ============
   Corner                Setup WNS  Setup TNS  Setup failing  Hold WNS   Hold TNS  Hold failing
   ====================  =========  =========  =============  =========  ========  ============
   slow (1.08 V, 125 C)  +4.727 ns  0 ns       0              +0.095 ns  0 ns      0
   typ (1.20 V, 25 C)    +5.673 ns  0 ns       0              +0.099 ns  0 ns      0
   fast (1.32 V, -40 C)  +6.212 ns  0 ns       0              +0.028 ns  0 ns      0
   ====================  =========  =========  =============  =========  ========  ============

The mbist mode gives the following slack at each corner.

.. table:: Timing, mbist mode

   ====================  =========  =========  =============  =========  ========  ============
   Corner                Setup WNS  Setup TNS  Setup failing  Hold WNS   Hold TNS  Hold failing
   ====================  =========  =========  =============  =========  ========  ============
   slow (1.08 V, 125 C)  +0.004 ns  0 ns       0              +0.095 ns  0 ns      0
   typ (1.20 V, 25 C)    +1.265 ns  0 ns       0              +0.099 ns  0 ns      0
   fast (1.32 V, -40 C)  +1.959 ns  0 ns       0              +0.028 ns  0 ns      0
   ====================  =========  =========  =============  =========  ========  ============

Paths to the output ports are timed against the output budgets of each
mode's SDC.

.. table:: Output paths

   =====  ====================  ===========  ==========
   Mode   Corner                Setup slack  Hold slack
   =====  ====================  ===========  ==========
   func   slow (1.08 V, 125 C)  +0.129 ns    +0.557 ns
   func   typ (1.20 V, 25 C)    +1.399 ns    +0.310 ns
   func   fast (1.32 V, -40 C)  +2.098 ns    +0.176 ns
   shift  slow (1.08 V, 125 C)  +15.510 ns   +0.557 ns
   shift  typ (1.20 V, 25 C)    +16.781 ns   +0.310 ns
   shift  fast (1.32 V, -40 C)  +17.480 ns   +0.176 ns
   mbist  slow (1.08 V, 125 C)  +0.129 ns    +1.012 ns
   mbist  typ (1.20 V, 25 C)    +1.399 ns    +0.607 ns
   mbist  fast (1.32 V, -40 C)  +2.098 ns    +0.389 ns
   =====  ====================  ===========  ==========

The clock skew between the registers at the ports is held to each mode's
limit.

.. table:: Port register skew

   =====  ====================  ========  ========  ======  ==============
   Mode   Corner                Clock     Skew      Limit   Registers over
   =====  ====================  ========  ========  ======  ==============
   func   slow (1.08 V, 125 C)  clk_core  0.239 ns  0.5 ns  0 of 163
   func   slow (1.08 V, 125 C)  clk_conv  0.196 ns  0.5 ns  0 of 160
   func   typ (1.20 V, 25 C)    clk_core  0.139 ns  0.5 ns  0 of 163
   func   typ (1.20 V, 25 C)    clk_conv  0.138 ns  0.5 ns  0 of 160
   func   fast (1.32 V, -40 C)  clk_core  0.094 ns  0.5 ns  0 of 163
   func   fast (1.32 V, -40 C)  clk_conv  0.108 ns  0.5 ns  0 of 160
   shift  slow (1.08 V, 125 C)  clk_core  0.239 ns  1.2 ns  0 of 162
   shift  slow (1.08 V, 125 C)  clk_conv  0.196 ns  1.2 ns  0 of 160
   shift  typ (1.20 V, 25 C)    clk_core  0.139 ns  1.2 ns  0 of 162
   shift  typ (1.20 V, 25 C)    clk_conv  0.138 ns  1.2 ns  0 of 160
   shift  fast (1.32 V, -40 C)  clk_core  0.094 ns  1.2 ns  0 of 162
   shift  fast (1.32 V, -40 C)  clk_conv  0.108 ns  1.2 ns  0 of 160
   mbist  slow (1.08 V, 125 C)  clk_core  0.239 ns  0.5 ns  0 of 163
   mbist  typ (1.20 V, 25 C)    clk_core  0.139 ns  0.5 ns  0 of 163
   mbist  fast (1.32 V, -40 C)  clk_core  0.094 ns  0.5 ns  0 of 163
   =====  ====================  ========  ========  ======  ==============

Insertion delay and skew of each clock are taken from the flow's clock
report (check_clocks.rpt), which misses 61 items, an open item listed in
signoff/pending.

.. table:: Clock trees

   ========  ======  =========  ==============  =================  ========
   Clock     Corner  Registers  Mean insertion  Insertion range    Skew
   ========  ======  =========  ==============  =================  ========
   clk_conv  slow    1,753      2.223 ns        1.945 to 2.620 ns  0.675 ns
   clk_core  slow    7,729      3.188 ns        2.960 to 3.444 ns  0.484 ns
   clk_conv  fast    1,753      0.951 ns        0.838 to 1.137 ns  0.299 ns
   clk_core  fast    7,729      1.373 ns        1.268 to 1.486 ns  0.219 ns
   ========  ======  =========  ==============  =================  ========

2 IR drop and power
===================

Static drop is computed by sign-off on each rail at the workload's power,
70.89 mW on ``test=workload`` in the func mode at the slow (1.08 V, 125 C)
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
   Total                70.89 mW  100.0 %
   ===================  ========  =======

3 Physical
==========

The layout figures are those of sign-off. Utilization counts standard cells
and macros against the core area.

.. table:: Layout

   ==================  =====================================
   Figure              Value
   ==================  =====================================
   Placed cells        107,089 cells
   Die                 2,667.17 x 1,666.98 um, 4,446,119 um2
   Core area           4,352,001 um2
   Standard cell area  1,602,015 um2
   Macro area          1,152,509 um2
   Utilization         63.29 %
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
   Metal2     38.59 %  35.00 to 60.00 %  1867.17, 866.98 um   25.80 %         25.00 to 75.00 %  pass
   Metal3     38.25 %  35.00 to 60.00 %  1867.17, 866.98 um   26.27 %         25.00 to 75.00 %  pass
   Metal4     44.35 %  35.00 to 60.00 %  1867.17, 866.98 um   29.45 %         25.00 to 75.00 %  pass
   Metal5     50.09 %  35.00 to 60.00 %  1867.17, 866.98 um   31.21 %         25.00 to 75.00 %  pass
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
