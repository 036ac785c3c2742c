..  ==========================================================================
..  r07_clock_trial.rst    Run R07, trial of clock wire figures and ECO repair
..  ==========================================================================

==========================================
Run R07: clock wire figures and ECO repair
==========================================

Run R07 was a trial build in a second checkout, from the placed database of
run R06 through the clock tree, routing and ECO stages. It did not reach the
sign-off command. Its flow was that of commit 2af449c with the changes that
the next commit lands, except two that came after it: the extra spare groups
for cells beyond reach, and repair switched off again in the ECO stage. The
figures are OpenROAD's, on parasitics extracted with the platform's rules,
over every mode of the flow SDC and both corners.

1 Changes tried
===============

The tree builder balanced the trees with Metal4's wire figures instead of
the platform's clock figures, which are Metal2's, and global routing kept
clock nets on Metal3 to Metal5. Each spare tie cell drove at most 8 inputs.
The ECO stage ran extraction in an OpenROAD session of its own and repaired
the design rules, setup and hold with the placed cells locked.

2 Results
=========

The results against run R06 are listed below.

.. table:: Run R07 against run R06

   ======================================  ===============  ===============
   Figure                                  R06              R07
   ======================================  ===============  ===============
   clk_core latency at the tree stage      3.3 ns           2.75 ns
   SRAM clock pins ahead of registers      0.0 to 1.0 ns    0.6 to 0.8 ns
   routed worst setup (own extraction)     -1.60 ns         -1.95 ns
   routed worst hold (own extraction)      -0.50 ns         -0.48 ns
   after ECO repair                        not run          -1.00 / -0.08 ns
   ======================================  ===============  ===============

The SRAM clock pins now land within 0.1 ns of their targets, because the
estimate that picks the tree point matches the tree. The worst routed path
is still a free register launching at 3.69 ns into a gated register at
2.60 ns, through an ``sg13g2_a21oi_1`` that drives a routed load for 3.0 ns,
so the Metal4 figures did not remove the gap between gated and free trees.

In the ECO repair, repair_design inserted 27 buffers on 96 nets and resized
11 cells, and repair_timing resized 268 cells and inserted 215 buffers and
12 hold buffers. The 774 nets on changed cells were routed again in 33
minutes, with 7 router markers left after the last pass and no antenna
violation. With every placed cell locked, the
legalizer left 38 resized cells overlapping their neighbours, and the
filler stage refused the database (DPL-0033). Repair is off again in the
ECO stage until the locked placement is replaced.

3 Not checked
=============

No sign-off run, DRC or LVS was made on this build.
