..  ==========================================================================
..  r10_congestion.rst    Run R10, stopped on global-route congestion
..  ==========================================================================

==================================================
Run R10: channel fences at 0.55, congested routing
==================================================

Run R10 is the flow of commit 5a6d9e2 (channel fences at a density of 0.55)
on the netlist of run R09, started with ``make signoff`` at 8 threads in a
clone of the checkout. From the detour stage on it ran the flow of commit
9778848, which stops global routing above 100 overflowing gcells. It
stopped there, and the cause was traced to the placement.

1 Results
=========

The figures below are the flow's own, at the slow corner with placement
parasitics.

.. table:: Run R10 by stage

   ==========================================  ===================  ===================
   Figure                                      R09                  R10
   ==========================================  ===================  ===================
   clk_core WNS, legal placement               -1.954 ns, 34        -0.110 ns, 3
   clk_conv WNS, legal placement               +0.362 ns            +0.362 ns
   Builder's delay buffers, tree stage         not recorded         105 (clk_core), 15 (clk_conv)
   clk_core WNS after the tree stage's repair  -3.334 ns, 144       -0.239 ns, 8 (a)
   Hold buffers at the tree stage              815                  866
   Tree stage run time                         about 23 min         20.6 min
   Detour stage global route                   50 iterations, 55    50 iterations, 33
                                               min, 9,241 gcells    min, 7,065 gcells over
                                               over
   ==========================================  ===================  ===================

(a) The stage's report gives -1.184 ns on 20 endpoints, all of them reset
recovery paths through ``test_mode``, which the flow's SDC leaves free
and sign-off holds by case analysis. The repair log ends on
``u_stat_store/u_solver/ins[26]`` at -0.239 ns.

The detour stage stopped as it now must:

.. code-block:: text

   Total          2234068       1028829           46.05%            92 / 117 / 35398
   [WARNING GRT-0115] Global routing finished with congestion.
   global route: 7065 gcells overflow (limit 100)
   Error: detour.tcl, 120 global route overflows in 7065 gcells, over the limit of 100

2 Cause
=======

Both R09 and R10 overflow in the band between y = 1,200 and 1,600 um,
which holds the north macro rows (STAT and COEF) and the channel between
them. That channel opens onto the core only through two gaps of 40 um
between the macros and at its east end, since Metal4 is blocked over the
SRAMs and Metal5 runs across them. The global placer saw none of this and
put part of the solver into the middle of the channel, between the fence
bands that the flow makes after global placement. A count of the signal
nets with pins both inside and outside the north channel, and of the cells
inside it, on the tree stage's databases:

.. table:: North channel contents after the tree stage

   ======================================  ==========  ==========
   Figure                                  R08         R10
   ======================================  ==========  ==========
   Nets crossing the channel boundary      1,337       2,037
   of them solver nets                     0           534
   Cells in the channel                    2,974       5,245
   Cell area in the channel                53,817 um2  69,495 um2
   ======================================  ==========  ==========

A global route with 10 congestion iterations on R10's legal placement,
before the tree, already left 4,613 gcells over.

3 Fix
=====

Two changes answer the two parts of the cause. Global placement runs with a
soft blockage over each fenced channel in the north half of the die, and
the blockages are removed once the members are in their bands, so that
legalization, the tree and repair can still use the channels' middle.
Members that the blockage kept outside their channel go to the band of the
macro that they serve. The gaps within the north rows are widened from 40
to 120 um, which triples the vertical tracks out of the channels, and the
rows start 120 um in from the west core edge.

The trials below each ran global placement, legalization and a global route
with 10 congestion iterations on R10's scan database (or its macro stage
rerun with the wider gaps), at 4 to 8 threads.

.. table:: Placement trials for the north channels

   ===============================================  ============  ========  ==============
   Trial                                            clk_core WNS  North     Gcells over,
                                                    at legal      channel   10 iterations
                                                    placement     cells
   ===============================================  ============  ========  ==============
   R10 as run (fences at 0.55, 40 um gaps)          -0.110 ns     5,245     4,613
   Every channel closed, fences at 0.55             DPL-0017      n/a       n/a
   North channels closed, fences at 0.55            DPL-0017      n/a       n/a
   North channels closed, fences at 0.40            -0.124 ns     2,007     2,947
   Solver cells moved out of the channels           -0.591 ns     2,573     3,979
   North channels closed, fences at 0.40, 120 um    -0.026 ns     n/a       707
   gaps
   The same, rows 120 um in from the west core      +0.045 ns     n/a       113
   edge
   ===============================================  ============  ========  ==============

With every channel closed, legalization stopped on a tie cell of LB1L:

.. code-block:: text

   [ERROR DPL-0017] cannot place instance u_sram_lb1l/u_macro_5884.

The south channels reach free core only at one end, so their members piled
up there, and they stay open. With the north channels closed and the
fences at 0.55, legalization stopped on the read registers of LB0H, so the
fences return to 0.40, which R09 legalized. Moving the solver's cells out
of the channels after global placement, with the channels left open,
packed them into a strip under the north rows, which overflowed in turn.
Closing the north channels also pushed the statistics store's own logic
out of them, so the read data of every STAT macro leaves its channel (553
nets cross the north channel boundary, against 400 in R08). With 120 um gaps the
overflow lay mostly over STAT2, from the west channel, whose only exit was
the gap to its east, so the north rows now start 120 um in from the west
core edge. The 113 gcells left then lie mostly in the LB1 channel.

4 Not run
=========

Global routing, detailed routing, the ECO stage, the GDS, the sign-off
command, the views and the own checks did not run in R10.
