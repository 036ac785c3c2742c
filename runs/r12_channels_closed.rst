..  ==========================================================================
..  r12_channels_closed.rst    Run R12, every channel closed to the placer
..  ==========================================================================

============================================
Run R12: every channel closed to the placer
============================================

Run R12 is the flow of commit 7cacbda: every SRAM channel closed to the
global placer, members placed along their bands from their macro pins, and
the north rows of R11. It was started with ``make signoff`` at 8 threads in
a clone of the checkout, from R11's scan database (the same netlist), and
stopped at the detour stage's global route on the overflow limit.

1 Results
=========

The figures below are the flow's own, at the slow corner with placement
parasitics. The R13 column is run R13, the flow of commit 1ca2940 (scan
chains stitched again after legalization) on R12's global placement, with
``make signoff`` at 6 threads. It was stopped at the start of its detour
stage in favour of the fix of section 3.

.. table:: Run R12 against R11

   ==========================================  ===============  ===============  ===============
   Figure                                      R11              R12              R13 (restitch)
   ==========================================  ===============  ===============  ===============
   clk_core WNS, legal placement               +0.045 ns        +0.083 ns        +0.083 ns
   clk_conv WNS, legal placement               +0.134 ns        +0.187 ns        +0.187 ns
   Foreign cells in the south channels         3,746            0                0
   Builder's delay buffers, tree stage         136              91               91
   Setup repair at the tree stage, last line   -0.391 ns, 61    -0.085 ns, 37    -0.047 ns, 22
   Hold endpoints repaired, buffers            1,258, 1,143     679, 619         274, 211
   clk_core WNS after the tree stage           -4.551 ns, 94    -0.116 ns, 12    -0.056 ns, 4
   clk_conv WNS after the tree stage           +0.063 ns        +0.098 ns        +0.118 ns
   Tree stage run time                         31.6 min         21.7 min         18.6 min
   Detour stage global route, gcells over      8,831            1,264            not run
   Detour stage global route, total overflow   17,787           1,594            not run
   ==========================================  ===============  ===============  ===============

.. code-block:: text

   Total          2235950        969383           43.35%             8 / 14 / 1594
   global route: 1264 gcells overflow (limit 100)

2 Cause
=======

Of the 1,264 gcells, 1,130 have no capacity in the direction used, and most
lie over STAT2 (x = 130 to 726 um, y = 1,315 to 1,434 um). The nets are
the solver's register file (``g_register[*].value``), the clock trees of
its register gates and the STAT read data. With the channels closed, the
placer put 820 solver cells into the 120 um strip west of the north rows
and 75 into the gap between STAT0 and STAT1, so the register file's nets
run across the lower north row to the rest of the solver.

3 Fix
=====

The whole band of the north rows, with its gaps and the west strip, is
closed to the global placer as well (commit after this record). A trial on
R12's scan database at 7 threads, with the scan chains stitched again:

.. table:: North band closed, trial at legal placement

   ==========================================  ===============  ===============
   Figure                                      R12              North band
                                                                closed
   ==========================================  ===============  ===============
   clk_core WNS, legal placement               +0.083 ns        -0.399 ns, 22
   clk_conv WNS, legal placement               +0.187 ns        +0.161 ns
   Gcells over, 10-iteration route             270              0
   ==========================================  ===============  ===============

The worst paths after legalization run from the solver's ``block_data[0]``
to the capture reader's state. Run R14, the flow of commit db2b18c with
``make signoff`` at 8 threads from a clean build folder, then gave the same
legal placement, and its tree stage took the solver paths:

.. table:: Run R14's tree stage against R13's

   ==========================================  ===============  ===============
   Figure                                      R13              R14
   ==========================================  ===============  ===============
   Builder's delay buffers                     91               67
   Setup repair, last line                     -0.047 ns, 22    -0.026 ns, 11
   Hold endpoints repaired, buffers            274, 211         232, 154
   clk_core WNS after the tree stage           -0.056 ns, 4     -0.379 ns, 10
   clk_conv WNS after the tree stage           +0.118 ns        +0.102 ns
   ==========================================  ===============  ===============

R14's worst paths after the tree lie in the correlator
(``product_sum_low[2][2]`` to ``even_held[1][7]``, -0.38 ns). Its detour
stage's global route was the first since R08 to end without overflow:

.. code-block:: text

   [INFO GRT-0303] Global routing runtime = 00:02:30
   global route: 0 gcells overflow (limit 100)
   detours: 514 nets, 630 buffers, worst routed to straight ratio 6.7

R14 was going on to the global-route stage's repair when this record was
written, and none of its later stages is recorded.

4 Not run
=========

Global routing, detailed routing, the ECO stage, the GDS, the sign-off
command, the views and the own checks did not run in R12. The placed
picture is ``r12_placed.png``.
