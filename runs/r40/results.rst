..  ==========================================================================
..  results.rst        Results tables of run R40
..  ==========================================================================

=============================
hakeon_iqc results of run R40
=============================

The hakeon_iqc block of run R40 is judged by the sign-off command in the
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
   slow (1.08 V, 125 C)  +0.048 ns  0 ns       0              +0.115 ns  0 ns      0
   typ (1.20 V, 25 C)    +1.323 ns  0 ns       0              +0.058 ns  0 ns      0
   fast (1.32 V, -40 C)  +2.051 ns  0 ns       0              +0.026 ns  0 ns      0
   ====================  =========  =========  =============  =========  ========  ============

The shift mode gives the following slack at each corner.

.. table:: Timing, shift mode

   ====================  =========  =========  =============  =========  ========  ============
   Corner                Setup WNS  Setup TNS  Setup failing  Hold WNS   Hold TNS  Hold failing
   ====================  =========  =========  =============  =========  ========  ============
   slow (1.08 V, 125 C)  +5.085 ns  0 ns       0              +0.115 ns  0 ns      0
   typ (1.20 V, 25 C)    +5.868 ns  0 ns       0              +0.058 ns  0 ns      0
   fast (1.32 V, -40 C)  +6.316 ns  0 ns       0              +0.026 ns  0 ns      0
   ====================  =========  =========  =============  =========  ========  ============

The mbist mode gives the following slack at each corner.

.. table:: Timing, mbist mode

   ====================  =========  =========  =============  =========  ========  ============
   Corner                Setup WNS  Setup TNS  Setup failing  Hold WNS   Hold TNS  Hold failing
   ====================  =========  =========  =============  =========  ========  ============
   slow (1.08 V, 125 C)  +0.048 ns  0 ns       0              +0.202 ns  0 ns      0
   typ (1.20 V, 25 C)    +1.323 ns  0 ns       0              +0.085 ns  0 ns      0
   fast (1.32 V, -40 C)  +2.051 ns  0 ns       0              +0.026 ns  0 ns      0
   ====================  =========  =========  =============  =========  ========  ============

Paths to the output ports are timed against the output budgets of each
mode's SDC.

.. table:: Output paths

   =====  ====================  ===========  ==========
   Mode   Corner                Setup slack  Hold slack
   =====  ====================  ===========  ==========
   func   slow (1.08 V, 125 C)  +0.128 ns    +0.743 ns
   func   typ (1.20 V, 25 C)    +1.422 ns    +0.416 ns
   func   fast (1.32 V, -40 C)  +2.141 ns    +0.242 ns
   shift  slow (1.08 V, 125 C)  +15.510 ns   +0.743 ns
   shift  typ (1.20 V, 25 C)    +16.804 ns   +0.416 ns
   shift  fast (1.32 V, -40 C)  +17.523 ns   +0.242 ns
   mbist  slow (1.08 V, 125 C)  +0.128 ns    +1.130 ns
   mbist  typ (1.20 V, 25 C)    +1.422 ns    +0.645 ns
   mbist  fast (1.32 V, -40 C)  +2.141 ns    +0.388 ns
   =====  ====================  ===========  ==========

The clock skew between the registers at the ports is held to each mode's
limit.

.. table:: Port register skew

   =====  ====================  ========  ========  ======  ==============
   Mode   Corner                Clock     Skew      Limit   Registers over
   =====  ====================  ========  ========  ======  ==============
   func   slow (1.08 V, 125 C)  clk_core  0.152 ns  0.5 ns  0 of 163
   func   slow (1.08 V, 125 C)  clk_conv  0.220 ns  0.5 ns  0 of 160
   func   typ (1.20 V, 25 C)    clk_core  0.108 ns  0.5 ns  0 of 163
   func   typ (1.20 V, 25 C)    clk_conv  0.141 ns  0.5 ns  0 of 160
   func   fast (1.32 V, -40 C)  clk_core  0.080 ns  0.5 ns  0 of 163
   func   fast (1.32 V, -40 C)  clk_conv  0.099 ns  0.5 ns  0 of 160
   shift  slow (1.08 V, 125 C)  clk_core  0.152 ns  1.2 ns  0 of 162
   shift  slow (1.08 V, 125 C)  clk_conv  0.220 ns  1.2 ns  0 of 160
   shift  typ (1.20 V, 25 C)    clk_core  0.108 ns  1.2 ns  0 of 162
   shift  typ (1.20 V, 25 C)    clk_conv  0.141 ns  1.2 ns  0 of 160
   shift  fast (1.32 V, -40 C)  clk_core  0.080 ns  1.2 ns  0 of 162
   shift  fast (1.32 V, -40 C)  clk_conv  0.099 ns  1.2 ns  0 of 160
   mbist  slow (1.08 V, 125 C)  clk_core  0.152 ns  0.5 ns  0 of 163
   mbist  typ (1.20 V, 25 C)    clk_core  0.108 ns  0.5 ns  0 of 163
   mbist  fast (1.32 V, -40 C)  clk_core  0.080 ns  0.5 ns  0 of 163
   =====  ====================  ========  ========  ======  ==============

Insertion delay and skew of each clock are taken from the flow's clock
report (check_clocks.rpt), which misses 62 items, an open item listed in
signoff/pending.

.. table:: Clock trees

   ========  ======  =========  ==============  =================  ========
   Clock     Corner  Registers  Mean insertion  Insertion range    Skew
   ========  ======  =========  ==============  =================  ========
   clk_conv  slow    1,741      2.080 ns        1.930 to 2.311 ns  0.381 ns
   clk_core  slow    7,700      3.066 ns        2.796 to 3.366 ns  0.569 ns
   clk_conv  fast    1,741      0.897 ns        0.843 to 0.996 ns  0.153 ns
   clk_core  fast    7,700      1.305 ns        1.173 to 1.457 ns  0.284 ns
   ========  ======  =========  ==============  =================  ========

2 IR drop and power
===================

Static drop is computed by sign-off on each rail at the workload's power,
70.28 mW on ``test=workload`` in the func mode at the slow (1.08 V, 125 C)
corner.

.. table:: Static drop

   ====  ==========  =========  =====  ===================================================
   Rail  Worst drop  Of supply  Limit  At
   ====  ==========  =========  =====  ===================================================
   VDD   14.0 mV     1.29 %     1.6 %  ``detour_636`` at 1031.5, 824.531 um
   VSS   13.2 mV     1.22 %     1.6 %  ``clkbuf_6_13_0_clk_core_regs`` at 1038, 752.609 um
   ====  ==========  =========  =====  ===================================================

At 1.25 times the workload's power the drop scales by the same factor, since
the static grid solution is linear in the load currents. The requirement of
2% applies there.

.. table:: Static drop at 1.25 times the workload's power

   ====  ==========  =========  =====
   Rail  Worst drop  Of supply  Limit
   ====  ==========  =========  =====
   VDD   17.5 mV     1.62 %     2 %
   VSS   16.5 mV     1.53 %     2 %
   ====  ==========  =========  =====

Power at the same workload is split by group as the sign-off power run
reports it.

.. table:: Power

   ===================  ========  =======
   Group                Power     Share
   ===================  ========  =======
   Macros               6.36 mW   9.0 %
   Clock network        26.76 mW  38.1 %
   Registers            24.46 mW  34.8 %
   Combinational logic  12.70 mW  18.1 %
   Pads                 0.00 mW   0.0 %
   Total                70.28 mW  100.0 %
   ===================  ========  =======

3 Physical
==========

The layout figures are those of sign-off. Utilization counts standard cells
and macros against the core area.

.. table:: Layout

   ==================  =====================================
   Figure              Value
   ==================  =====================================
   Placed cells        107,616 cells
   Die                 2,667.17 x 1,666.98 um, 4,446,119 um2
   Core area           4,352,001 um2
   Standard cell area  1,600,173 um2
   Macro area          1,152,509 um2
   Utilization         63.25 %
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
   Activ      38.20 %  35.00 to 55.00 %  1867.17, 866.98 um   27.33 %         25.00 to 65.00 %  pass
   Metal1     43.50 %  35.00 to 60.00 %  1867.17, 866.98 um   27.16 %         25.00 to 75.00 %  pass
   Metal2     38.87 %  35.00 to 60.00 %  1867.17, 866.98 um   26.63 %         25.00 to 75.00 %  pass
   Metal3     38.53 %  35.00 to 60.00 %  1867.17, 866.98 um   26.50 %         25.00 to 75.00 %  pass
   Metal4     44.21 %  35.00 to 60.00 %  1867.17, 866.98 um   30.57 %         25.00 to 75.00 %  pass
   Metal5     50.37 %  35.00 to 60.00 %  1867.17, 866.98 um   31.49 %         25.00 to 75.00 %  pass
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
   synth    ``reset_core,status_busy``                                                                           pass    passes from seed1, seed2, seed3, ones
   synth    ``reset_conv,reset_conv_load``                                                                       pass    passes from seed1, seed2, seed3, ones
   synth    ``reset_both,seed=3``                                                                                pass    passes from seed1, seed2, seed3, ones
   synth    ``bist,bist_pin_reset``                                                                              pass    passes from seed1, seed2, seed3, ones
   synth    ``bist_fault,mbist_fault=tx0l,tx0h,tx1l,tx1h,lb0l,lb0h,lb1l,lb1h,stat0,stat1,stat2,stat3,coef0,co``  pass    passes from seed1, seed2, seed3, ones
   synth    ``delay,delay_edge``                                                                                 pass    passes from seed1, seed2, seed3, ones
   synth    ``phase,state_blip``                                                                                 pass    passes from seed1, seed2, seed3, ones
   synth    ``signal,blocks_count``                                                                              pass    passes from seed1, seed2, seed3, ones
   synth    ``errors,errors_race``                                                                               pass    passes from seed1, seed2, seed3, ones
   synth    ``arbitration``                                                                                      pass    passes from seed1, seed2, seed3, ones
   synth    ``mbist_mode,vectors,verilator+rand+reset+2,verilator+seed+7``                                       pass    passes from seed1, seed2, seed3, ones
   final    ``workload``                                                                                         pass    passes from seed1, seed2, seed3, ones
   final    ``reset_core,status_busy``                                                                           pass    passes from seed1, seed2, seed3, ones
   final    ``reset_conv,reset_conv_load``                                                                       pass    passes from seed1, seed2, seed3, ones
   final    ``reset_both,seed=3``                                                                                pass    passes from seed1, seed2, seed3, ones
   final    ``bist,bist_pin_reset``                                                                              pass    passes from seed1, seed2, seed3, ones
   final    ``bist_fault,mbist_fault=tx0l,tx0h,tx1l,tx1h,lb0l,lb0h,lb1l,lb1h,stat0,stat1,stat2,stat3,coef0,co``  pass    passes from seed1, seed2, seed3, ones
   final    ``delay,delay_edge``                                                                                 pass    passes from seed1, seed2, seed3, ones
   final    ``phase,state_blip``                                                                                 pass    passes from seed1, seed2, seed3, ones
   final    ``signal,blocks_count``                                                                              pass    passes from seed1, seed2, seed3, ones
   final    ``errors,errors_race``                                                                               pass    passes from seed1, seed2, seed3, ones
   final    ``arbitration``                                                                                      pass    passes from seed1, seed2, seed3, ones
   final    ``mbist_mode,vectors,verilator+rand+reset+2,verilator+seed+7``                                       pass    passes from seed1, seed2, seed3, ones
   =======  ===================================================================================================  ======  =====================================
