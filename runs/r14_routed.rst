..  ==========================================================================
..  r14_routed.rst    Run R14, routing, ECO stage and sign-off
..  ==========================================================================

=============================================
Run R14: routing, ECO stage and sign-off
=============================================

Run R14 placed the block with the flow of commit db2b18c (north row band
closed to the global placer) and passed its tree and detour stages, whose
global route was the first since R08 without overflow
(``r12_channels_closed.rst``, section 3). This record covers its later
stages. Each stage was run by ``make signoff`` at 8 threads in a clone of
the checkout, from the databases of the stage before it, after the fixes
below were committed. The routed picture is ``r14_routed.png``.

1 Global routing
================

The global-route stage first stopped in its antenna repair:

.. code-block:: text

   [INFO GRT-0012] Found 199 antenna violations.
   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net clknet_leaf_0_clk_conv

Every clock net is held dont_touch from the tree stage on, so that no
repair buffers a clock net, and the router's diodes could not connect to
one. Antenna repair now releases the clock nets for its own run and holds
them again after it (commit f2054f4, ``flow/antennas.tcl``). The clock gates
stay held. With that the stage passed in 8.6 minutes:

.. code-block:: text

   [INFO GRT-0303] Global routing runtime = 00:01:31
   [INFO GRT-0015] Inserted 275 diodes.
   antenna repair: 2306 held nets released and held again
   global route: 0 gcells overflow (limit 100)

Setup repair against the global routes took ``clk_core`` from -0.719 to
-0.341 ns (200 buffers, 237 cells sized up), and hold repair inserted 9
buffers.

2 Detailed routing
==================

Detailed routing and three antenna rounds ended without a violation in
36 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   11_drt 2172 s

3 ECO stage
===========

3.1 Legalization beside the keep-out
------------------------------------

The first ECO round stopped in legalization:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 5 instances:
   [INFO DPL-0035]  FILLER_424_4409
   [ERROR DPL-0036] Detailed placement failed.

The five cells are ``sg13g2_decap_8`` at the east ends of the rows between
COEF1 and the keep-out (x = 2,113 to 2,133 um), in the window whose decap is
kept whole for its Activ density. Clearing the decap beside every changed
cell did not help. A probe on the unchanged routed database showed the
cause: ``detailed_placement`` alone fails on seven such decap cells, and
passes with every decap cell set FIRM. The ECO round now clears decap
within a cell's width and 5 um of each new or resized cell and holds the
rest of the decap in place while it legalizes (commits ca5b51e and
4e0d28e).

3.2 Buffer chains
-----------------

The first complete ECO (setup repair by sizing, swapping and buffering)
left ``clk_core`` at -0.609 ns. Its worst path ran through 18 ``rebuffer``
cells in series. The routed database held one chain of 23 single-fanout
``sg13g2_buf_1`` in front of the correlator's ``even_held[1][7]``, and the
tree stage's database held chains of 27, 22, 21, 20 and 14. A probe on the
routed database gave the paths through the chain 4.78 ns of hold slack at
the slow corner and 1.80 ns at the fast corner, so the chain served
neither check. The ECO stage now removes chains of four or more before
its first round (``flow/buffer_chains.tcl``). With the buffer move still in
setup repair, the first round built six chains again (73 buffers, one of
27 from the same driver), so setup repair in the ECO stage now only sizes
and swaps.

.. table:: ECO stage variants on R14's routed database

   ==================================  ================  ================  ================  ================
   Figure                              Routed            Size, swap,       Chains removed,   Chains removed,
                                                         buffer            buffer move       size and swap
   ==================================  ================  ================  ================  ================
   Setup WNS after round 0             -0.947 ns         -0.504 ns         -0.665 ns         -0.403 ns
   Setup WNS after round 1             n/a               -0.609 ns         stopped           -0.315 ns
   Hold WNS after the last round       -0.187 ns         +0.020 ns         +0.021 ns         +0.020 ns
   Slew and load violations            18 and 19         3 and 7           3 and 8           3 and 7
   Buffers in chains of 4 or more      23                not counted       73 after round 0  0 after round 0
   ==================================  ================  ================  ================  ================

Figures are the ECO stage's own, at the slow corner for setup and at both
corners for hold, on each round's extraction. The last column is the flow
of commit b348959, which went on to the GDS.

3.3 Remaining setup paths
-------------------------

After the ECO stage the worst ``clk_core`` paths lie inside the
correlator's gated tree, from ``product_sum_low[2][2]`` to
``even_held[1][26]`` (-0.32 ns), with 6.4 ns of logic: 44 cells, most of
them ``nand2`` and ``nand3`` in a carry chain of the even-sum adder. Both
registers hang on the same gate. This path is logic depth, not wire, and
sizing has reached its end on it. The fix belongs in synthesis or the
RTL (a parallel-prefix adder map or a register stage in the even-sum
adder) and has not been made.

.. code-block:: text

   after round 1: worst setup -0.315 ns, worst hold 0.020 ns
   after round 1: 3 slew and 7 load violations

4 Sign-off
==========

The GDS was filled and the sign-off command was run in full with
``--record`` by ``make signoff`` (commit b348959, 8 threads, 44 minutes for
the command). Its verdict was SIGNOFF FAIL with 25 checks passed:

.. code-block:: text

   OPEN  electrical   18 of 28 items passed, 233 s
   OPEN  slack        55 of 57 items passed, 235 s
   FAIL  rtl          7 of 8 items passed, 1499 s
           fail pending/*: nothing fails under the pending row hakeon_iqc:rtl: remove the row
   OPEN  drc          3 of 5 items passed, 2616 s
   SIGNOFF FAIL hakeon_iqc (not signed off): 25 passed; failed: rtl; open: drc, slack, electrical

The RTL check passed on the final netlist, and it failed only because its
pending row still stood, so the row was removed. The other three misses
stand in ``signoff/pending`` with R14's figures. Hold, the clock checks,
IR drop, LVS, antennas, routing and the gate-level bench passed.

.. table:: Sign-off figures, R08 against R14

   ==========================================  ==========================  ==========================
   Figure                                      R08                         R14
   ==========================================  ==========================  ==========================
   Setup, slow corner, func and mbist          -1.71 ns, 636 endpoints     -0.315 ns, 64 endpoints
   Hold, slow, typical and fast corners        -0.51, -0.21, -0.14 ns      +0.159, +0.106, +0.039 ns
   Clock port skew, clk_core, slow             0.46 ns                     0.335 ns
   Slew and load pins over, slow corner        147 and 17                  3 and 6
   Scan inputs without a buffer                0                           4
   DRC markers                                 1 (AFil.g2)                 2 (M2Fil.h, M3Fil.h)
   Activ, north-east window                    23.49%                      27.3%
   Metal2 and Metal3, north-east window        not listed                  24.9% and 24.3%
   Static IR drop, VDD and VSS                 1.31%                       1.30% and 1.26%
   Power, workload, slow corner                70.87 mW                    70.10 mW
   RTL check                                   800 of 8,999 differ         passes
   ==========================================  ==========================  ==========================

The scan inputs lost their buffers in the restitch after legalization,
which connected each chain's first flop to the port's net, so that the
input buffer counted as unloaded and was removed. The restitch now starts
each chain behind the buffer (commit df0d2c6), checked on R14's global
placement only.

Metal2 and Metal3 fall short in the north-east window because the keep-out
takes 35% of it and holds no metal, and tiled fill between the routes of
the standard-cell area reaches only 30 to 41% in 100 um squares of the rest
(24 to 31% in the column beside the keep-out). The fill already takes every
strip over four free tracks. A fix needs fewer Metal2 and Metal3 routes
beside the keep-out, for example a global-routing capacity adjustment
there, and has not been tried.

5 Not run
=========

No other ECO variant and no second sign-off run were made. The remaining
setup paths were not changed in synthesis or the RTL. The clock figures of
``scripts/clock_report.tcl`` and the own checks are recorded in the README
from this run's ``make signoff``.
