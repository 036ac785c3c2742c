..  ==========================================================================
..  r03_placement.rst    Placed timing after the read-register fixes
..  ==========================================================================

==============================
R03 Placement and read paths
==============================

1 Cause
=======

In run R02 (commit 1b59a4b) the func mode failed clk_core by 6.50 ns after
detailed placement, over 1,168 endpoints. Grouping the failing endpoints by
start and end unit showed one cause behind most of them:

.. code-block:: text

      17   -6.501 u_sram_coef0 -> u_capture_reader
     775   -6.005 u_sram_coef0 -> u_stat_store/u_solver
      71   -2.015 u_sram_coef1 -> u_stat_store/u_solver
      64   -1.765 u_sram_coef0 -> u_coef_manager
      38   -1.246 u_stat_store/u_solver -> u_stat_store/u_solver
      90   -1.007 u_capture_reader/u_correlator -> u_capture_reader/u_correlator
       5   -0.273 u_stat_store/g_macro[2].u_sram -> u_stat_store

The COEF macros' read data (5.4 ns after the clock at the slow corner) went
through the coefficient manager's select straight into the solver's branch
logic, the capture reader's state machine and the command unit.

2 Fix
=====

Commit 1d1684b registers each COEF and STAT macro's read data beside the
macro, ahead of any select, so a table read now returns two cycles after its
grant. The solver's version check, shift amount and bit length were
registered, and the correlator's pass select left its accumulator loop.

3 Result
========

Global placement was run timing-driven, as before. A second placement with
timing-driven placement off (same netlist, build folder ``build/alt``) gave
-6.38 ns on clk_core and -4.05 ns on clk_conv: without the placer's own
repair, high-fanout selects were left as chains of ``sg13g2_buf_1`` feeding
ripple adders. Timing-driven placement therefore stays on.

The figures below are the func mode at the slow corner after detailed
placement (``reports/8_dpl_func_timing.rpt``), with placement parasitics and
ideal clocks.

.. table:: Placed timing before and after

   ==========  ==================  ==================
   Clock       R02 WNS / TNS (ns)  R03 WNS / TNS (ns)
   ==========  ==================  ==================
   clk_core    -6.501 / -2427.5    -0.587 / -12.80
   clk_conv    +0.309 / 0          -0.023 / -0.02
   ==========  ==================  ==================

The netlist held 79,628 cells at synthesis and 73,460 after ABC's buffers
were removed, and the die is 2,667.17 x 1,666.98 um at 52.94% starting
utilization. Global placement ended at an overflow of 0.194 with a weighted
congestion of about 1.16, and the floorplan check passed 42 of 42 items.
The remaining misses are in the solver's register file and read index
(-0.59 ns) and the aligner's loop-gain shift (-0.41 ns), so clk_core still
misses the placement bar of -0.36 ns. The flow had no setup repair after
placement, which run R04 adds.

4 Not checked
=============

Hold is not judged before the clock tree. Two pins sit on their Liberty
limits (``A_DIN[0]`` slew of the TX1 macros at 0.60 ns and ``B_DOUT[9]`` of
LB1L at 0.07 pF).
