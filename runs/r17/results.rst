..  ==========================================================================
..  results.rst        Results tables of run R17
..  ==========================================================================

=============================
hakeon_iqc results of run R17
=============================

The hakeon_iqc block of run R17 is judged by the sign-off command in the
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
   slow (1.08 V, 125 C)  -0.635 ns  -15.35 ns  60 of 20,004   +0.228 ns  0 ns      0
   typ (1.20 V, 25 C)    +1.211 ns  0 ns       0              +0.104 ns  0 ns      0
   fast (1.32 V, -40 C)  +2.003 ns  0 ns       0              +0.046 ns  0 ns      0
   ====================  =========  =========  =============  =========  ========  ============

The shift mode gives the following slack at each corner.

.. table:: Timing, shift mode

   ====================  =========  =========  =============  =========  ========  ============
   Corner                Setup WNS  Setup TNS  Setup failing  Hold WNS   Hold TNS  Hold failing
   ====================  =========  =========  =============  =========  ========  ============
   slow (1.08 V, 125 C)  +4.288 ns  0 ns       0              +0.228 ns  0 ns      0
   typ (1.20 V, 25 C)    +5.412 ns  0 ns       0              +0.104 ns  0 ns      0
   fast (1.32 V, -40 C)  +6.035 ns  0 ns       0              +0.046 ns  0 ns      0
   ====================  =========  =========  =============  =========  ========  ============

The mbist mode gives the following slack at each corner.

.. table:: Timing, mbist mode

   ====================  =========  =========  =============  =========  ========  ============
   Corner                Setup WNS  Setup TNS  Setup failing  Hold WNS   Hold TNS  Hold failing
   ====================  =========  =========  =============  =========  ========  ============
   slow (1.08 V, 125 C)  -0.635 ns  -15.35 ns  59 of 16,181   +0.228 ns  0 ns      0
   typ (1.20 V, 25 C)    +1.211 ns  0 ns       0              +0.104 ns  0 ns      0
   fast (1.32 V, -40 C)  +2.003 ns  0 ns       0              +0.051 ns  0 ns      0
   ====================  =========  =========  =============  =========  ========  ============

Paths to the output ports are timed against the output budgets of each
mode's SDC.

.. table:: Output paths

   =====  ====================  ===========  ==========
   Mode   Corner                Setup slack  Hold slack
   =====  ====================  ===========  ==========
   func   slow (1.08 V, 125 C)  +0.168 ns    +0.457 ns
   func   typ (1.20 V, 25 C)    +1.453 ns    +0.260 ns
   func   fast (1.32 V, -40 C)  +2.164 ns    +0.148 ns
   shift  slow (1.08 V, 125 C)  +15.550 ns   +0.457 ns
   shift  typ (1.20 V, 25 C)    +16.835 ns   +0.260 ns
   shift  fast (1.32 V, -40 C)  +17.546 ns   +0.148 ns
   mbist  slow (1.08 V, 125 C)  +0.168 ns    +1.085 ns
   mbist  typ (1.20 V, 25 C)    +1.453 ns    +0.615 ns
   mbist  fast (1.32 V, -40 C)  +2.164 ns    +0.369 ns
   =====  ====================  ===========  ==========

The clock skew between the registers at the ports is held to each mode's
limit.

.. table:: Port register skew

   =====  ====================  ========  ========  ======  ==============
   Mode   Corner                Clock     Skew      Limit   Registers over
   =====  ====================  ========  ========  ======  ==============
   func   slow (1.08 V, 125 C)  clk_core  0.339 ns  0.5 ns  0 of 190
   func   slow (1.08 V, 125 C)  clk_conv  0.176 ns  0.5 ns  0 of 159
   func   typ (1.20 V, 25 C)    clk_core  0.217 ns  0.5 ns  0 of 190
   func   typ (1.20 V, 25 C)    clk_conv  0.130 ns  0.5 ns  0 of 159
   func   fast (1.32 V, -40 C)  clk_core  0.153 ns  0.5 ns  0 of 190
   func   fast (1.32 V, -40 C)  clk_conv  0.108 ns  0.5 ns  0 of 159
   shift  slow (1.08 V, 125 C)  clk_core  0.339 ns  1.2 ns  0 of 189
   shift  slow (1.08 V, 125 C)  clk_conv  0.176 ns  1.2 ns  0 of 159
   shift  typ (1.20 V, 25 C)    clk_core  0.217 ns  1.2 ns  0 of 189
   shift  typ (1.20 V, 25 C)    clk_conv  0.130 ns  1.2 ns  0 of 159
   shift  fast (1.32 V, -40 C)  clk_core  0.153 ns  1.2 ns  0 of 189
   shift  fast (1.32 V, -40 C)  clk_conv  0.108 ns  1.2 ns  0 of 159
   mbist  slow (1.08 V, 125 C)  clk_core  0.339 ns  0.5 ns  0 of 190
   mbist  typ (1.20 V, 25 C)    clk_core  0.217 ns  0.5 ns  0 of 190
   mbist  fast (1.32 V, -40 C)  clk_core  0.153 ns  0.5 ns  0 of 190
   =====  ====================  ========  ========  ======  ==============

Insertion delay and skew of each clock are taken from the flow's clock
report (check_clocks.rpt), which fails on 43 items.

.. table:: Clock trees

   ========  ======  =========  ==============  =================  ========
   Clock     Corner  Registers  Mean insertion  Insertion range    Skew
   ========  ======  =========  ==============  =================  ========
   clk_conv  slow    1,753      1.979 ns        1.774 to 2.171 ns  0.397 ns
   clk_core  slow    7,373      2.870 ns        2.542 to 3.258 ns  0.716 ns
   clk_conv  fast    1,753      0.852 ns        0.764 to 0.963 ns  0.200 ns
   clk_core  fast    7,373      1.229 ns        1.071 to 1.439 ns  0.367 ns
   ========  ======  =========  ==============  =================  ========

2 IR drop and power
===================

Static drop is computed by sign-off on each rail at the workload's power,
70.14 mW on ``test=workload`` in the func mode at the slow (1.08 V, 125 C)
corner.

.. table:: Static drop

   ====  ==========  =========  =====  ======================================================
   Rail  Worst drop  Of supply  Limit  At
   ====  ==========  =========  =====  ======================================================
   VDD   14.1 mV     1.30 %     1.6 %  ``clkbuf_5_30__f_clk_conv_regs`` at 1249.2, 793.292 um
   VSS   13.6 mV     1.26 %     1.6 %  ``detour_534`` at 736.204, 767.717 um
   ====  ==========  =========  =====  ======================================================

At 1.25 times the workload's power the drop scales by the same factor, since
the static grid solution is linear in the load currents. The requirement of
2% applies there.

.. table:: Static drop at 1.25 times the workload's power

   ====  ==========  =========  =====
   Rail  Worst drop  Of supply  Limit
   ====  ==========  =========  =====
   VDD   17.6 mV     1.63 %     2 %
   VSS   17.0 mV     1.58 %     2 %
   ====  ==========  =========  =====

Power at the same workload is split by group as the sign-off power run
reports it.

.. table:: Power

   ===================  ========  =======
   Group                Power     Share
   ===================  ========  =======
   Macros               6.45 mW   9.2 %
   Clock network        26.67 mW  38.0 %
   Registers            24.42 mW  34.8 %
   Combinational logic  12.60 mW  18.0 %
   Pads                 0.00 mW   0.0 %
   Total                70.14 mW  100.0 %
   ===================  ========  =======

3 Physical
==========

The layout figures are those of sign-off. Utilization counts standard cells
and macros against the core area.

.. table:: Layout

   ==================  =====================================
   Figure              Value
   ==================  =====================================
   Placed cells        101,744 cells
   Die                 2,667.17 x 1,666.98 um, 4,446,119 um2
   Core area           4,352,001 um2
   Standard cell area  1,513,672 um2
   Macro area          1,152,509 um2
   Utilization         61.26 %
   Router violations   0 violations
   DRC markers         0 markers
   Antenna violations  0 nets
   ==================  =====================================

The DRC check has the status fail, and no rule has markers.

The worst window of each layer is the one nearest its limits in the flow's
density report (check_density.rpt), which passes.

.. table:: Density

   =========  =======  ================  ===================  ==============  ================  ======
   Layer      Global   Global limits     Worst window origin  Window density  Window limits     Result
   =========  =======  ================  ===================  ==============  ================  ======
   Activ      37.87 %  35.00 to 55.00 %  1867.17, 866.98 um   27.27 %         25.00 to 65.00 %  pass
   Metal1     43.93 %  35.00 to 60.00 %  1867.17, 866.98 um   27.17 %         25.00 to 75.00 %  pass
   Metal2     39.20 %  35.00 to 60.00 %  1867.17, 866.98 um   25.00 %         25.00 to 75.00 %  pass
   Metal3     38.92 %  35.00 to 60.00 %  1867.17, 866.98 um   26.07 %         25.00 to 75.00 %  pass
   Metal4     45.65 %  35.00 to 60.00 %  1867.17, 866.98 um   31.49 %         25.00 to 75.00 %  pass
   Metal5     51.30 %  35.00 to 60.00 %  1867.17, 866.98 um   33.38 %         25.00 to 75.00 %  pass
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
