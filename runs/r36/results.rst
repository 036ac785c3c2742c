..  ==========================================================================
..  results.rst        Results tables of run R36
..  ==========================================================================

=============================
hakeon_iqc results of run R36
=============================

The hakeon_iqc block of run R36 is judged by the sign-off command in the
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
   slow (1.08 V, 125 C)  +0.011 ns  0 ns       0              +0.133 ns  0 ns      0
   typ (1.20 V, 25 C)    +1.453 ns  0 ns       0              +0.070 ns  0 ns      0
   fast (1.32 V, -40 C)  +2.125 ns  0 ns       0              +0.023 ns  0 ns      0
   ====================  =========  =========  =============  =========  ========  ============

The shift mode gives the following slack at each corner.

.. table:: Timing, shift mode

   ====================  =========  =========  =============  =========  ========  ============
   Corner                Setup WNS  Setup TNS  Setup failing  Hold WNS   Hold TNS  Hold failing
   ====================  =========  =========  =============  =========  ========  ============
   slow (1.08 V, 125 C)  +4.723 ns  0 ns       0              +0.133 ns  0 ns      0
   typ (1.20 V, 25 C)    +5.664 ns  0 ns       0              +0.070 ns  0 ns      0
   fast (1.32 V, -40 C)  +6.191 ns  0 ns       0              +0.023 ns  0 ns      0
   ====================  =========  =========  =============  =========  ========  ============

The mbist mode gives the following slack at each corner.

.. table:: Timing, mbist mode

   ====================  =========  =========  =============  =========  ========  ============
   Corner                Setup WNS  Setup TNS  Setup failing  Hold WNS   Hold TNS  Hold failing
   ====================  =========  =========  =============  =========  ========  ============
   slow (1.08 V, 125 C)  +0.011 ns  0 ns       0              +0.133 ns  0 ns      0
   typ (1.20 V, 25 C)    +1.453 ns  0 ns       0              +0.070 ns  0 ns      0
   fast (1.32 V, -40 C)  +2.125 ns  0 ns       0              +0.023 ns  0 ns      0
   ====================  =========  =========  =============  =========  ========  ============

Paths to the output ports are timed against the output budgets of each
mode's SDC.

.. table:: Output paths

   =====  ====================  ===========  ==========
   Mode   Corner                Setup slack  Hold slack
   =====  ====================  ===========  ==========
   func   slow (1.08 V, 125 C)  +0.043 ns    +0.868 ns
   func   typ (1.20 V, 25 C)    +1.356 ns    +0.485 ns
   func   fast (1.32 V, -40 C)  +2.091 ns    +0.283 ns
   shift  slow (1.08 V, 125 C)  +15.425 ns   +0.868 ns
   shift  typ (1.20 V, 25 C)    +16.738 ns   +0.486 ns
   shift  fast (1.32 V, -40 C)  +17.473 ns   +0.283 ns
   mbist  slow (1.08 V, 125 C)  +0.043 ns    +1.143 ns
   mbist  typ (1.20 V, 25 C)    +1.356 ns    +0.649 ns
   mbist  fast (1.32 V, -40 C)  +2.091 ns    +0.397 ns
   =====  ====================  ===========  ==========

The clock skew between the registers at the ports is held to each mode's
limit.

.. table:: Port register skew

   =====  ====================  ========  ========  ======  ==============
   Mode   Corner                Clock     Skew      Limit   Registers over
   =====  ====================  ========  ========  ======  ==============
   func   slow (1.08 V, 125 C)  clk_core  0.171 ns  0.5 ns  0 of 163
   func   slow (1.08 V, 125 C)  clk_conv  0.360 ns  0.5 ns  0 of 160
   func   typ (1.20 V, 25 C)    clk_core  0.110 ns  0.5 ns  0 of 163
   func   typ (1.20 V, 25 C)    clk_conv  0.261 ns  0.5 ns  0 of 160
   func   fast (1.32 V, -40 C)  clk_core  0.068 ns  0.5 ns  0 of 163
   func   fast (1.32 V, -40 C)  clk_conv  0.202 ns  0.5 ns  0 of 160
   shift  slow (1.08 V, 125 C)  clk_core  0.171 ns  1.2 ns  0 of 162
   shift  slow (1.08 V, 125 C)  clk_conv  0.360 ns  1.2 ns  0 of 160
   shift  typ (1.20 V, 25 C)    clk_core  0.110 ns  1.2 ns  0 of 162
   shift  typ (1.20 V, 25 C)    clk_conv  0.261 ns  1.2 ns  0 of 160
   shift  fast (1.32 V, -40 C)  clk_core  0.068 ns  1.2 ns  0 of 162
   shift  fast (1.32 V, -40 C)  clk_conv  0.202 ns  1.2 ns  0 of 160
   mbist  slow (1.08 V, 125 C)  clk_core  0.171 ns  0.5 ns  0 of 163
   mbist  typ (1.20 V, 25 C)    clk_core  0.110 ns  0.5 ns  0 of 163
   mbist  fast (1.32 V, -40 C)  clk_core  0.068 ns  0.5 ns  0 of 163
   =====  ====================  ========  ========  ======  ==============

Insertion delay and skew of each clock are taken from the flow's clock
report (check_clocks.rpt), which misses 66 items, an open item listed in
signoff/pending.

.. table:: Clock trees

   ========  ======  =========  ==============  =================  ========
   Clock     Corner  Registers  Mean insertion  Insertion range    Skew
   ========  ======  =========  ==============  =================  ========
   clk_conv  slow    1,753      2.202 ns        2.014 to 2.581 ns  0.566 ns
   clk_core  slow    7,729      3.390 ns        3.107 to 3.654 ns  0.547 ns
   clk_conv  fast    1,753      0.941 ns        0.865 to 1.141 ns  0.277 ns
   clk_core  fast    7,729      1.462 ns        1.344 to 1.614 ns  0.270 ns
   ========  ======  =========  ==============  =================  ========

2 IR drop and power
===================

Static drop is computed by sign-off on each rail at the workload's power,
71.71 mW on ``test=workload`` in the func mode at the slow (1.08 V, 125 C)
corner.

.. table:: Static drop

   ====  ==========  =========  =====  ======================================================
   Rail  Worst drop  Of supply  Limit  At
   ====  ==========  =========  =====  ======================================================
   VDD   14.1 mV     1.31 %     1.6 %  ``clkbuf_leaf_78_clk_conv_regs`` at 1239.6, 763.052 um
   VSS   13.0 mV     1.21 %     1.6 %  ``clkbuf_leaf_46_clk_conv_regs`` at 1223.28, 804.75 um
   ====  ==========  =========  =====  ======================================================

At 1.25 times the workload's power the drop scales by the same factor, since
the static grid solution is linear in the load currents. The requirement of
2% applies there.

.. table:: Static drop at 1.25 times the workload's power

   ====  ==========  =========  =====
   Rail  Worst drop  Of supply  Limit
   ====  ==========  =========  =====
   VDD   17.6 mV     1.63 %     2 %
   VSS   16.2 mV     1.51 %     2 %
   ====  ==========  =========  =====

Power at the same workload is split by group as the sign-off power run
reports it.

.. table:: Power

   ===================  ========  =======
   Group                Power     Share
   ===================  ========  =======
   Macros               6.45 mW   9.0 %
   Clock network        27.57 mW  38.5 %
   Registers            24.73 mW  34.5 %
   Combinational logic  12.96 mW  18.1 %
   Pads                 0.00 mW   0.0 %
   Total                71.71 mW  100.0 %
   ===================  ========  =======

3 Physical
==========

The layout figures are those of sign-off. Utilization counts standard cells
and macros against the core area.

.. table:: Layout

   ==================  =====================================
   Figure              Value
   ==================  =====================================
   Placed cells        107,607 cells
   Die                 2,667.17 x 1,666.98 um, 4,446,119 um2
   Core area           4,352,001 um2
   Standard cell area  1,603,884 um2
   Macro area          1,152,509 um2
   Utilization         63.34 %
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
   Activ      38.22 %  35.00 to 55.00 %  1867.17, 866.98 um   27.31 %         25.00 to 65.00 %  pass
   Metal1     43.46 %  35.00 to 60.00 %  1867.17, 866.98 um   27.12 %         25.00 to 75.00 %  pass
   Metal2     38.71 %  35.00 to 60.00 %  1867.17, 866.98 um   26.18 %         25.00 to 75.00 %  pass
   Metal3     38.28 %  35.00 to 60.00 %  1867.17, 866.98 um   26.80 %         25.00 to 75.00 %  pass
   Metal4     44.69 %  35.00 to 60.00 %  1867.17, 866.98 um   29.66 %         25.00 to 75.00 %  pass
   Metal5     50.48 %  35.00 to 60.00 %  1867.17, 866.98 um   32.41 %         25.00 to 75.00 %  pass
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
