..  ==========================================================================
..  r09_closure.rst    Run R09, first full build after the R08 review
..  ==========================================================================

=================================================
Run R09: first build after the R08 closure review
=================================================

Run R09 is the first build with the RTL changes and flow changes that
followed the reading of run R08 (design review, section 4). It was started
from a clean build folder in a clone of the checkout with ``make signoff``
at 8 threads, and restarted from the failing stage after each fix below.
It did not reach detailed routing within the session, so it has no
sign-off figures. The RTL is that of commit 3a14cef. The flow is that of
commit 3a14cef to the tree stage and of commit 1ab8752 from the detour
stage on.

1 Changes under test
====================

- RTL: a whole-word read register in every SRAM wrapper, shared by the
  functional reader and the BIST collar; a BIST register stage at each
  facing macro pair; the phase-free early-late detector, pipelined to one
  CORDIC micro-rotation an edge.
- Floorplan: the outline frozen at 2,667.17 x 1,666.98 um.
- Placement: channel fences for the wrapper registers, collars and BIST
  stages, and a buffer beside each macro on nets into several macros.
- Tree stage: clock gates and clock nets held before the stage's repair.
- A detour stage that buffers nets along their routed path, with global
  routing and repair in a session of their own.
- Decap kept in every density window estimated under 26% Activ.

2 Stops and fixes
=================

Three stops came first. Each was fixed and the run restarted from the
stage named.

.. table:: Stops

   ======================  ============================================  ===============================================
   Stage                   Tool's line                                   Fix
   ======================  ============================================  ===============================================
   Placement (RTL of       clk_core WNS -2.659 ns, 68 endpoints, all     Vectoring spread to one micro-rotation an
   97a2dd4)                in the aligner's CORDIC (about 45 levels)     edge, reference from sample k-2 (3a14cef)
   Tree stage              ``[ERROR RSZ-3009] insert_buffer failed on    SRAM input buffers freed before hold repair,
                           drvr_pin 'u_bist_stage_coef/stage_addr...'``  no buffer removal after placement (c04db1a)
   Detour stage            ``[ERROR ODB-0373] Attempt to connect iterm   BIST clock net opened for the SRAM BIST clock
                           to dont_touch net clknet_1_1_0_bist_clk``     buffers (1ab8752)
   ======================  ============================================  ===============================================

The first stop was on a trial placement of the RTL of commit 97a2dd4 in the
working build folder, and the run was then started again from synthesis
with the pipelined aligner. The aligner's worst register path fell from
6.47 to 4.24 ns in its own synthesis, and no aligner path is among the
worst after placement.

3 Results
=========

The figures below are the flow's own, at the slow corner with placement
parasitics (ideal clocks up to placement, propagated from the tree on).

.. table:: Run R09 by stage

   =========================================  ===================  ===================
   Figure                                     R08                  R09
   =========================================  ===================  ===================
   Standard cells at synthesis (no ABC bufs)  73,648               76,982
   Starting utilization                       52.99%               53.88%
   Fenced cells, regions                      none                 4,080 in 7
   clk_core WNS, global placement             -0.609 ns            -2.049 ns (a)
   clk_core WNS, legal placement              +0.108 ns            -1.954 ns, 34 endpoints
   clk_conv WNS, legal placement              +0.212 ns            +0.362 ns
   clk_core WNS, tree stage                   n/a                  -3.334 ns, 144 endpoints
   clk_conv WNS, tree stage                   n/a                  +0.134 ns
   Hold buffers at the tree stage             17                   815
   Slew and load pins over after the tree     n/a                  116
   Global routing                             no overflow          overflow, see below
   =========================================  ===================  ===================

(a) Reset recovery through ``test_mode``, which the flow's SDC leaves free.

4 Cause of the placement miss
=============================

Every failing endpoint after placement and the tree is in the solver
(``u_stat_store/u_solver``). The worst path after legal placement runs from
``phase[1]`` to ``read_index_b[3]`` through cells at x = 826, 1,045, 1,731,
1,453, 1,021, 1,165, 1,019, 1,361, 1,509 and 569 um, all between y = 1,168
and 1,516 um: it crosses the north channel four times. The fences of the
three north channels take 6 and 7 rows a band on each pin edge
(``CHANNEL_FENCE_DENSITY`` 0.40), which leaves about 28 um of rows in the
middle of each channel for the solver that R08 placed there, so the solver
spreads along the channel. The same path at the tree stage has 9.4 ns of
data delay.

A trial placement of R09's scan database with the fences at 0.70 density
(3 and 4 rows a band) stopped in legalization:

.. code-block:: text

   [ERROR DPL-0017] cannot place instance u_collar_coef0/_138_.

A second trial at 0.55 (3 to 5 rows a band) legalized and met clk_conv
with +0.362 ns, and missed clk_core by 0.110 ns on 3 endpoints
(``u_stat_store/u_solver/ins``), against -1.954 ns on 34 at 0.40. The flow
now uses 0.55 (commit after this record); R09 itself ran at 0.40.

.. table:: Fence density at legal placement, R09's scan database

   =======  ==============  ===========================  =================
   Density  Rows a band     clk_core WNS, endpoints      clk_conv WNS
   =======  ==============  ===========================  =================
   0.40     5 to 7          -1.954 ns, 34                +0.362 ns
   0.55     3 to 5          -0.110 ns, 3                 +0.362 ns
   0.70     3 to 4          DPL-0017, not legal          n/a
   =======  ==============  ===========================  =================

5 Global routing
================

The detour stage's first global route ran all 50 extra congestion
iterations and ended with congestion after 55 minutes, against 4 minutes
and no overflow in R08:

.. code-block:: text

   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   [INFO GRT-0303] Global routing runtime = 00:54:42
   detours: 1477 nets, 2993 buffers, worst routed to straight ratio 23.5

Its Metal2 resources are reduced by 66.5% and Metal3 by 47.9% as in R08,
so the congestion comes from the placement, most likely the solver spread
along the north channels, and the detours are measured on routes that
overflow. 1,477 nets and 2,993 buffers are far more than the 601 nets and
950 buffers of the same step on R08's tree. The detour step must not run on
a route with overflow, and the next run starts from the 0.55 fences.

6 Not run
=========

Detailed routing, the ECO stage, the GDS, the sign-off command, the views
and the own checks did not run in R09. The clock budget of the floorplan
specification (section 6.9) was measured on the tree stage's database with
placement parasitics only (section 7).

7 Clock budget at the tree stage
================================

``scripts/clock_report.tcl`` was run on the tree stage's database with
placement parasitics (``CLOCK_REPORT_PARASITICS=placement``). It fails
with 32 items.

.. code-block:: text

   clk_conv  1753 registers  insertion min 1.928 mean 2.070 max 2.228 ns  skew 0.300 ns  from the mean 0.158 ns
   clk_core  7373 registers  insertion min 3.199 mean 3.411 max 3.604 ns  skew 0.405 ns  from the mean 0.212 ns
   SRAM        44 clock pins  ahead of their registers by 0.613 to 0.965 ns (limits 0.50 to 0.90)
   slew     11527 tree pins   worst 0.486 ns at clkbuf_0_clonenet_1_bist_clk/A, 36 over 0.150 ns
   clock report: FAIL, 32 items

Every register lies within 0.21 ns of its clock's mean, inside the 0.4 ns
of the budget. The insertion delay and the slew at the root of the cloned
BIST gate's tree are over.

8 BIST clock gate clone
=======================

The clone ``clone_1_u_mbist/u_bist_gate/u_cell`` that R08's repair was
thought to have made is in R09's tree stage too, although every repair
after the tree now holds the clock gates. The tree stage's own steps were
run on a copy of R09's placement up to ``clock_tree_synthesis`` and left no
clone, so the tree builder makes it, for the gate's 22 SRAM clock pins.
Its name keeps the original's slashes, which the SPEF reader takes for
hierarchy, so R08's parasitics left its nets unannotated. The tree stage
now renames it (commit d03286e, after R09's tree stage), and the annotation
check would stop R09's own ECO stage on it.
