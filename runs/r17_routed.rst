..  ==========================================================================
..  r17_routed.rst    Run R17, R14's placement through the new later stages
..  ==========================================================================

==========================================================
Run R17: R14's placement through the new later stages
==========================================================

R17 takes R14's netlist and its database after the detour stage (flow of
commit db2b18c, ``r14_routed.rst``) and runs the global-route, detailed
route, ECO and fill stages of this commit's flow on it, so that the fixes
of the north-east density window (design review, C14), the fenced loads
(C12), the drivers over their limits and the bare scan inputs (C13, C10)
are judged on the layout whose misses they answer. The routed picture is
``r17_routed.png`` (from the final DEF by ``flow/layout_image.py``). The
stages ran by
``make -o build/hakeon_iqc/10_detour.odb -o build/hakeon_iqc/synth.v``
in a clone (branch commits up to 5ab18b7, merged into the main line),
with R14's ``10_detour.odb`` and ``synth.v`` copied into its build folder.
Global and detailed routing ran at 6 threads; the ECO stage that the
figures of section 3 come from ran at 8.

1 Global routing
================

``flow/fill_corridors.tcl`` put 25 Metal3 obstructions (3 um every 30 um,
5.22% of the north-east window), 4 Metal2 obstructions in the SRAM halos
(0.37%) and one in the trimmed row below the keep-out (522.70 x 3.18 um).
The route had no overflow, and the stage took 655 s:

.. code-block:: text

   global route: 0 gcells overflow (limit 100)
   clk_conv   WNS    0.319 ns  TNS      0.000 ns       0 failing endpoints
   clk_core   WNS   -0.194 ns  TNS     -0.290 ns       2 failing endpoints

R14's stage gave clk_core +0.004 ns and clk_conv +0.319 ns.

2 Detailed routing
==================

Detailed routing and its antenna rounds ended without a violation in
3,115 s (R14: 2,172 s at 8 threads).

3 ECO stage
===========

The first ECO attempt (6 threads) joined 13 fenced loads to their fenced
drivers and buffered six scan inputs (``scan_in`` 0, 1, 3, 4, 5 and 7,
each reaching its first flop directly), routed 30 nets again and then
read:

.. code-block:: text

   routed: worst setup -1.155 ns, worst hold -0.142 ns
   routed: 22 slew and 21 load violations
   after round 0: worst setup -0.773 ns, worst hold 0.008 ns
   after round 0: 0 slew and 4 load violations
   after round 1: worst setup -0.635 ns, worst hold 0.028 ns
   after round 1: 0 slew and 0 load violations

Driver sizing cleared every slew and load violation: R14's stage ended
with 3 slew and 7 load pins. The worst path after round 0 was not the
correlator's but the solver's, from ``read_index_a[2]`` to
``target_word[5]``, where a single-strength gate drives a long wire:

.. code-block:: text

   1.80    7.07 v u_stat_store/u_solver/_13167_/Y (sg13g2_nand3_1)   160 fF, 2.16 ns slew
   -0.77   slack (VIOLATED)

The kit has no stronger ``nand3``, its slew stays under the limit of
2.51 ns, and setup repair in the ECO stage only sizes and swaps, so
nothing in the stage buffers it. That attempt was stopped at the start of
a third round, and make deleted its ``12_eco.odb`` on the stop. The ECO
stage was run again with two rounds, the flow's setting from this commit
on, at 8 threads.

The second attempt (two rounds, 8 threads, 3,913 s) gave the same figures
line for line: 13 fenced loads, 6 port buffers, 30 nets routed again,
-1.155 ns and 22 slew and 21 load violations as routed, -0.773 ns and
0 and 4 after round 0, and -0.635 ns, hold +0.028 ns, 0 slew and 0 load
violations after round 1.

4 Fill and own checks
=====================

The fill stage (357 s) printed the north-east window as the worst on
every layer:

.. code-block:: text

   fill_gds: Activ         37.9%   27.3% at (1867.17,866.98;2667.17,1666.98)
   fill_gds: Metal2        39.2%   25.0% at (1867.17,866.98;2667.17,1666.98)
   fill_gds: Metal3        38.9%   26.1% at (1867.17,866.98;2667.17,1666.98)

``make check-density`` passes on the final GDS (Metal2 25.00%, Metal3
26.07% in that window, against R14's 24.86% and 24.27%). A separate count
of that window gives Metal2 25.0047% (7.93% routes, 17.07% fill) and
Metal3 26.07% (11.33% routes, 14.73% fill): Metal3 gained from the
obstructions, Metal2 meets the limit with less than 0.01 point to spare.
``make check-targets`` passes every item (45), with decap at 15.23% of
the cell area, 117 spare groups and the starting utilization of R14.

5 Sign-off
==========

The sign-off command ran in full with ``--record`` on the filled GDS
(``r17/signoff_summary.txt``, tables in ``r17/results.rst`` written by
``make results RUN=R17``):

.. code-block:: text

   OPEN  slack        55 of 57 items passed, 267 s
   PASS  electrical   28 of 28 items passed, 265 s
   PASS  lvs          12 of 12 items passed, 1036 s
   FAIL  drc          3 of 4 items passed, 3102 s
           fail pending/*: nothing fails under the pending row hakeon_iqc:drc: remove the row
   SIGNOFF FAIL hakeon_iqc (not signed off): 27 passed; failed: drc; open: slack

The kit's deck found no marker: drc failed only because its pending row,
which the command read when the run started, still stood. The row was
removed during the run, so the verdict with the current pending file would
be open on slack alone; that was not run again.

* Setup, slow corner, func and mbist: -0.635 ns, 60 of 20,004 endpoints,
  15.35 ns in all, worst from the solver's ``read_index_a[2]`` to
  ``target_word[5]``. clk_conv misses by 0.0005 ns. Typical +1.211 ns,
  fast +2.003 ns.
* Hold: +0.228 ns (slow), +0.104 ns (typical), +0.046 ns (fast).
* Electrical: no slew, load, fanout or port-buffer miss at any corner
  (R14: 3 slew pins, 6 load pins, 4 bare scan inputs).
* DRC: no marker (R14: M2Fil.h and M3Fil.h in the north-east window).
* Static drop 1.30% (VDD) and 1.26% (VSS); power 70.14 mW.
* RTL check, gate-level BIST (24 of 24), LVS, antenna, routing, clocks,
  IR and power pass.

The own checks on the same layout: scan shift through 8 chains (9,126
flops), the reset simulation, ``check-keepout``, ``check-targets`` and
``check-density`` pass, each ``-bad`` twin rejects its broken copy, and
``check-clocks`` fails (clk_core mean insertion 2.87 ns against 2.0 ns,
SRAM BIST clock pins 0.16 to 0.49 ns ahead against 0.5 to 0.9 ns, clock
pins over 0.15 ns of slew; ``r17/check_clocks.txt``). ``make views``
built and read back 13 views from the final database.

6 Not done
==========

* The sign-off command was not run again with the drc row removed.
* The long nets of weak drivers in the solver were not buffered; that is
  the next ECO step (README, open items).
* No run from a clean checkout of this flow: R17 starts from R14's
  detour-stage database.
