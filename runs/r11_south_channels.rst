..  ==========================================================================
..  r11_south_channels.rst    Run R11, stopped on south-channel congestion
..  ==========================================================================

================================================
Run R11: wider north rows, congested south rows
================================================

Run R11 is the flow of commit 54353aa: the north channels closed to the
global placer, fences at 0.40, and the north rows with 120 um gaps, 120 um
in from the west core edge. It was started with ``make signoff`` at 8
threads in a clone of the checkout and stopped at the detour stage's
global route, as the overflow limit requires.

1 Results
=========

The figures below are the flow's own, at the slow corner with placement
parasitics.

.. table:: Run R11 against R10

   ==========================================  ===================  ===================
   Figure                                      R10                  R11
   ==========================================  ===================  ===================
   clk_core WNS, legal placement               -0.110 ns, 3         +0.045 ns
   clk_conv WNS, legal placement               +0.362 ns            +0.134 ns
   Builder's delay buffers, tree stage         120                  136
   Setup repair at the tree stage, last line   -0.239 ns, 8         -0.391 ns, 61
   Hold buffers at the tree stage              866                  1,143
   clk_core WNS after the tree stage           -1.184 ns, 20 (a)    -4.551 ns, 94
   Tree stage run time                         20.6 min             31.6 min
   Detour stage global route                   7,065 gcells over    8,831 gcells over
   ==========================================  ===================  ===================

(a) Reset recovery through ``test_mode``, which the flow's SDC leaves free.

.. code-block:: text

   Total          2235950       1078914           48.25%            36 / 26 / 17787
   [WARNING GRT-0115] Global routing finished with congestion.
   global route: 8831 gcells overflow (limit 100)

2 Cause
=======

The north rows routed: the overflow moved to the south columns (TX at
x = 0 to 600 um, LB at x = 1,900 to 2,600 um, y below 800 um), where 7,892
of the 8,831 gcells have no capacity in the direction used, so the routes
cross the macros. The nets are the aligner's, the transmit statistics' and
the coarse search's. With the north channels closed, the global placer put
those units into the open south channels, which R10's placement had left
to the channel members. A count of the cells outside the fences but inside
the channels' outlines after legalization:

.. table:: Foreign cells in the south channels after legalization

   =========  ================================  ======  ======
   Channel    Unit                              R11     trial
   =========  ================================  ======  ======
   LB1        ``u_capture_reader/u_aligner``    1,692   508
   LB0        ``u_capture_reader/u_aligner``    1,088   639
   TX0        ``u_capture_reader/u_coarse_search`` 695  111
   LB0        ``u_capture_reader/u_tx_stats``   271     70
   =========  ================================  ======  ======

The trial column closed only the middle rows of each south channel to the
placer, and its legalization with those rows kept closed failed
(DPL-0036 on an aligner cell), so it was not pursued. The aligner's worst path after the tree stage runs through cells
strung along the LB0 channel between x = 1,838 and 2,421 um, with 10.7 ns
of data delay:

.. code-block:: text

   Startpoint: u_capture_reader/strm_y[28]$_DFF_P_
   Endpoint: u_capture_reader/u_aligner/g_lane[0].addend_a_e3[14]$_DFF_P_
   -4.78   slack (VIOLATED)

A global route with 10 congestion iterations on R11's legal placement had
left only 113 gcells over. That test does not see the tree stage's changes
(1,143 hold buffers, the clock nets on Metal3 to Metal5, pin access), so it
is no measure of the detour stage's route, and the R10 record's figures
from it are comparisons between placements only.

3 Fix
=====

Every channel, north and south, is now closed to the global placer. A plain
closure of every channel had stopped legalization at a fence density of
0.55 (R10 record, section 3), because the members piled up at each
channel's open end. Two trials on R11's scan database at a density of 0.40,
each with global placement, legalization and a 10-iteration global route at
7 threads:

.. table:: Trials with every channel closed

   ================================================  ============  ============  ==============  ==============
   Trial                                             clk_core WNS  clk_conv WNS  Foreign cells   Gcells over,
                                                     at legal      at legal      in the south    10 iterations
                                                     placement     placement     channels
   ================================================  ============  ============  ==============  ==============
   R11 (north channels closed)                       +0.045 ns     +0.134 ns     3,746           113
   Every channel closed                              +0.103 ns     +0.206 ns     0               859
   Every channel closed, members placed along their  +0.083 ns     +0.187 ns     0               270
   bands from their macro pins
   ================================================  ============  ============  ==============  ==============

Both legalized. The flow takes the second, in which each member that the
blockage kept out is given an x along its band from the macro pins on its
nets (floorplan specification, section 6.7). As section 2 shows, the
10-iteration figure is only a comparison between placements.

4 Not run
=========

Global routing, detailed routing, the ECO stage, the GDS, the sign-off
command, the views and the own checks did not run in R11.
