..  ==========================================================================
..  r14_clock_trunk.rst    Clock trunk trials on run R14's placement
..  ==========================================================================

=======================================
Clock trunk trials on R14's placement
=======================================

The clock budget of the floorplan specification (section 6.9) asks for a
mean insertion delay of at most 2.0 ns on each clock. Run R14's tree stage
gives 2.71 ns on ``clk_core``, because the tree builder balances the clock
gates and the SRAM channel entries against the free registers with 61 delay
buffers. These trials take the gates and entries off the clock ports before
the builder runs and drive them from trunks of placed buffers. The builder
then makes only the free register trees and the trees below the gates and
entries, and chains of buffers bring the branches together.

Five trials ran on R14's legal placement (``8_dpl.odb``), in a build folder
of their own at 4 threads, with the rest of the tree stage as in the flow.
Figures are at the slow corner unless marked fast, with placement
parasitics, from ``scripts/clock_report.tcl`` and the stage's own output.
None of it went into the flow.

1 Trunk stage
=============

The stage keeps the flow's spare groups, SRAM clock pins and channel
entries. Before the tree is built, every clock gate moves to the middle of
its loads, where the builder would otherwise move it. The free registers of
each clock go behind an ``sg13g2_buf_16`` of their own at the port
(``clock_free_clk_core``, ``clock_free_clk_conv``). The gates and entries
hang on trunks that start beside the port. On ``clk_core`` the four gates
of more than 200 registers (aligner, correlator, solver and statistics shift
register) have a trunk of their own, and the other gates and entries share
a second one. A trunk approaches a distant group in steps of up to 850 um,
splits a spread group in two along its longer side, and shares out a group
within 300 um in eights.

The builder is then run with ``-clk_nets`` on the two free register nets,
the 66 gated nets and the 10 channel nets, with the flow's cluster size,
diameter and buffer distance. Gates, entries and free root buffers are set
FIRM while it runs, so that it neither moves nor copies them. Every
``sg13g2_slgcp_1`` gate then drives its tree through an ``sg13g2_buf_4``
beside it, because the gate alone gave 0.20 ns of slew at the root buffer
of the aligner's tree.

Each branch is balanced by a chain of ``sg13g2_buf_2`` in front of its
gate, entry or free root buffer, in up to four rounds, until the mean
arrival of its registers is within 0.06 ns of the clock's target. The
settings are listed below.

.. table:: Trunk settings

   ==========================================  ==========================================
   Item                                        Value
   ==========================================  ==========================================
   Trunk and free root buffer                  ``sg13g2_buf_16``
   Trunk step                                  850 um at most
   Leaf group                                  8 pins within 300 um
   Gate output buffer                          ``sg13g2_buf_4``, at slew over 0.12 ns
   Delay buffer                                ``sg13g2_buf_2``, counted as 0.1 ns
   Target, trials 1 and 2                      latest of free mean less 0.15 ns,
                                               latest large branch less 0.10 ns,
                                               latest small branch less 0.25 ns
   Target, trial 3                             as trials 1 and 2, with 0.05, 0.05
                                               and 0.20 ns
   Target, trials 4 and 5                      lowest clock mean that keeps every
                                               register within 0.3 ns of it
   ==========================================  ==========================================

The trials differ as follows.

.. table:: Trials

   =====  ====================================================================
   Trial  Change
   =====  ====================================================================
   1      Trunks, one balance pass after the tree, BIST gate left in place
   2      BIST gate moved to the middle of its loads as well, and a second
          balance pass after the SRAM clock hang
   3      Trial 2 with the narrower target
   4      Trial 2 with the target searched for the lowest mean
   5      Trial 4, with the BIST gate moved by its latest pin instead of the
          average, and chains on BIST pins that lead by more than 0.8 ns
   =====  ====================================================================

Trial 2's tree stage is kept as a patch against the flow's tree stage of
commit ca5b51e (``runs/r14/cts_trunk.patch``). It writes these lines:

.. code-block:: text

   trunk: clk_core takes 64 gates and entries, 1815 free registers
   trunk: 60 trunk buffers
   tree: 0 clock gate copies
   gate outputs: 66 gates drive their trees through a buffer
   trunk balance 1: clk_core free mean 2.080, latest large branch 2.339, latest small branch 2.044, target 2.239 ns
   trunk balance 1: 428 delay buffers
   bist clock u_mbist/u_bist_gate/u_cell moved by -0.920 ns to 0.533 ns at its clock pin
   trunk balance 2: clk_core free mean 2.278, latest large branch 2.324, latest small branch 2.304, target 2.224 ns
   trunk balance 2: 438 delay buffers
   [INFO RSZ-0032] Inserted 363 hold buffers.

2 Branch arrivals before balancing
==================================

The mean register arrival of the main branches straight after the tree, with
no delay chains, is given below.

.. table:: Branch arrivals before balancing

   ===============================================  =========  =================
   Branch                                           Registers  Mean arrival
   ===============================================  =========  =================
   ``clk_core`` free registers                      1,815      2.080 ns
   Correlator datapath gate                         1,080      2.339 ns
   Aligner datapath gate                            1,221      2.258 ns
   Solver datapath gate                             716        2.108 ns
   Statistics shift gate                            462        1.811 ns
   Other gates and channel entries (59)             16 to 152  1.273 to 2.044 ns
   ``clk_conv`` free registers                      905        1.739 ns
   Precorrector gates (12)                          28 to 172  1.195 to 1.797 ns
   ===============================================  =========  =================

The correlator is the latest branch. On one of its registers the port and
trunk start take 0.25 ns, three trunk steps bring the gate's clock pin to
0.97 ns, the gate and its output buffer take 0.32 ns, and the root buffer
and six levels of the builder's tree take 0.93 ns more. The free register
tree reaches 0.69 ns at its root and spends 1.24 ns in nine levels of
buffers 200 um apart. The SRAM clock hang and the clock net repair after it
then add 0.06 to 0.12 ns to the free registers of ``clk_core`` and 0.16 ns
to those of ``clk_conv``. The free registers of ``clk_core`` therefore land
near 2.2 ns at best with this floorplan and buffer distance, and a lower
mean needs the other branches ahead of them.

3 Results
=========

The figures of each trial are compared with R14's tree stage below.

.. table:: Clock and timing figures

   ================================  ==============  ===============  ==============  ==============  ===============  ===============
   Figure                            R14             Trial 1          Trial 2         Trial 3         Trial 4          Trial 5
   ================================  ==============  ===============  ==============  ==============  ===============  ===============
   ``clk_core`` mean insertion       2.710 ns        2.252 ns         2.258 ns        2.370 ns        2.104 ns         2.091 ns
   ``clk_core`` register from mean   0.312 ns        0.190 ns         0.177 ns        0.228 ns        0.339 ns         0.343 ns
   ``clk_conv`` mean insertion       1.942 ns        1.818 ns         1.841 ns        1.866 ns        1.820 ns         1.820 ns
   ``clk_conv`` register from mean   0.252 ns        0.300 ns         0.277 ns        0.252 ns        0.298 ns         0.298 ns
   ``clk_core`` mean, fast           1.227 ns        1.050 ns         1.056 ns        1.104 ns        0.988 ns         0.984 ns
   SRAM lead (ns)                    0.601 to 0.837  -0.037 to 0.839  0.380 to 0.885  0.561 to 0.926  0.023 to 0.866   0.027 to 0.972
   SRAM lead, fast (ns)              0.236 to 0.422  -0.092 to 0.422  0.112 to 0.422  0.187 to 0.422  -0.041 to 0.422  -0.044 to 0.431
   SRAM pins outside, slow and fast  0 and 3         22 and 25        3 and 7         5 and 5         20 and 23        21 and 24
   Worst clock slew                  0.336 ns        0.336 ns         0.336 ns        0.336 ns        0.336 ns         0.336 ns
   Tree pins over 0.15 ns            53              47               44              51              43               43
   ``clk_core`` setup WNS, TNS (ns)  -0.379, -1.548  -0.379, -1.548   -0.379, -1.548  -0.379, -1.548  -0.379, -1.591   -0.379, -1.649
   ``clk_conv`` setup WNS            +0.102 ns       +0.066 ns        +0.082 ns       +0.101 ns       +0.085 ns        +0.083 ns
   Hold buffers (endpoints)          154 (232)       507 (789)        363 (385)       388 (363)       480 (508)        477 (517)
   Balancing buffers in the tree     67 buf_16       402 buf_2        409 buf_2       494 buf_2       166 buf_2        163 buf_2
   Clock report failures             26              70               33              33              66               68
   ================================  ==============  ===============  ==============  ==============  ===============  ===============

No trial meets the budget. Trial 2 is the best against it as a whole. It
lowers the ``clk_core`` mean by 0.45 ns to 2.26 ns and the register spread
from 0.31 to 0.18 ns, and ``clk_conv`` stays within budget with a larger
spread. Three STAT BIST clock pins lead their registers by only 0.38 to
0.43 ns, seven SRAM pins miss the fast window, and 44 tree pins are over
the slew limit. The worst slew is at the leaf ``clkbuf_leaf_113`` of the
``clk_conv`` free tree, as in R14. Trial 4 brings ``clk_core`` to 2.10 ns
with every register within 0.34 ns of the mean, but 20 SRAM pins then lead
by less than 0.5 ns.

``clk_core`` setup has the same WNS, TNS and ten failing endpoints in
trials 1 to 3 as in R14, and two and four more endpoints in trials 4 and 5.
The five reported paths start and end inside the correlator's gated tree
(``product_sum_low[2][2]`` to ``even_held[1][7]`` is the worst), so the
trunk does not reach them.

4 What failed
=============

In trial 1 the BIST clock gate stayed in its place, and its tree clocked
the SRAMs' BIST pins between 0.04 ns after and 0.24 ns ahead of their
registers. All 22 BIST pins failed the lead window, and hold repair started
from -1.004 ns at ``u_stat_store/g_macro[1].u_sram/u_macro/A_BIST_ADDR[0]``
and inserted 507 buffers. Moving the gate in trial 2 left three STAT pins
short of the window, and hold repair there started from -0.545 ns at the
same pin.

The BIST gate drives all 22 BIST pins across the die, and its tree takes
1.05 to 1.3 ns from the gate's clock pin. The earliest tree point near the
gate arrives at 0.55 ns, so the BIST pins cannot arrive before about 1.6 ns,
and they need registers at 2.1 ns or later around them. In trials 4 and 5
the registers near the SRAMs came to 1.85 to 2.0 ns. Moving the gate by its
latest pin in trial 5 found no earlier point than 0.551 ns, and the pins
still led by 0.03 to 0.42 ns.

After the first balance the SRAM clock hang and the clock net repair slowed
the ``clk_conv`` free tree by 0.16 ns, which left its gated branches up to
0.34 ns ahead of it in trial 1. The second balance in trial 2 brought them
back to the target, 0.15 ns ahead.

Trial 3 held the branches closer to the free registers. The free root then
got two delay buffers before the SRAM hang, the hang slowed it again, and
the mean rose to 2.37 ns with no fewer hold buffers.

Before trial 1, development runs that stopped after the tree used one trunk
for all gates and entries, with steps of 450 um and then 850 um. Its
splits put seven buffers (1.43 ns) in front of the correlator gate, against
four (0.97 ns) once the large gates had a trunk of their own.

Every delay chain serves one pin. The 31 solver register gates, which hang
on seven trunk leaves, hold 249 of trial 2's 409 delay buffers, where a
chain in front of each leaf would serve most of them. The stage's count of
438 includes buffers that later rounds took out again.

5 Not checked
=============

The figures are placement estimates. The trials were not routed or
extracted, so the detours of clock wires round the SRAM rows are not in
them. The sign-off command was not run, neither its RTL check nor timing.
The clock gates were only moved and were not copied (``tree: 0 clock gate
copies``), but the RTL check was not run to confirm that. Scan shift hold
was not looked at on its own. The chains were restitched by clock branch in
``detail_place.tcl``, and the branches here are the same gates, channel
entries and free trees, but each branch now has a delay chain of its own
and the branches part at the port. The delay buffers were not assessed for
clock power, and the enable paths of the moved gates only through the
stage's own setup figures.
