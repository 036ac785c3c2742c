..  ==========================================================================
..  r21_r22_closure.rst    Runs R21 and R22, R20's misses at their causes
..  ==========================================================================

======================================================
Runs R21 and R22: R20's setup and clock misses
======================================================

Run R20 (``r20_carry_save.rst``) left setup at -0.088 ns on 10 endpoints
and one clock net over the slew limit. Each miss was traced to its cause
on R20's reports and databases, and the fixes below went into runs R21
(commit 159942a) and R22 (commit cf92c27). Both were started by
``make signoff`` at 8 threads in clean clones with an empty build folder
and a fresh HOME.

1 Causes and fixes
==================

1.1 Bit length in the solver
----------------------------

The path from ``shifted_held`` to ``norm_length`` (-0.081 ns after R20's
ECO stage) is 48 ``sg13g2_nand2`` stages in a row, about 6.3 ns at the
slow corner. The RTL wrote the bit length of NRM's operand as a priority
loop over 51 bits, which Yosys keeps as a chain. The bit length is now
found by halving the field six times, each step a wide OR and a select.

Run R21's tree stage then showed the same kind of loop in the aligner:
``msb_index`` of the transmit and loopback magnitude sums, followed by an
adder and the gain comparison, from ``u_tx_stats/tx_abs`` to
``shift_ki_track`` (-1.03 ns on placement parasitics, 35 stages). It was
rewritten in the same way for R22.

Neither change alters the function. For each, a miter of the old loop and
the new function was proved equal by Yosys (``sat -prove same 1 -verify``
after ``read_slang``, ``proc``, ``flatten`` and ``opt``), and the proof was
seen to fail on a copy with one wrong select. The test command passed on
both RTL versions (bench 16 of 16, coverage 3 of 3, mutants 2 of 2), and
the aligner's unit sweep passed its 64 loops.

1.2 Scan chain start
--------------------

R20's failing port paths ran from ``scan_in[3]`` and ``scan_in[4]`` through
ten detour buffers (about 3 ns) into the first flops of their chains in the
solver's register file (``g_register[19].value[14]``, -0.088 ns). The
restitch after legalization ordered each chain's clock branches by mean x,
so a chain began at its westmost branch, whatever the distance to its port.
The chain now starts at its ``scan_in`` port and goes on to the branch with
the flop nearest its present end, and each branch is walked in 40 um bands
from the band and end nearest that point. On R20's legal placement the
restitch gave:

.. table:: Scan chains on R20's legal placement

   =====  ==========================  ==========================
   Chain  First hop, before / after   Chain length, before / after
   =====  ==========================  ==========================
   0      1,568 / 541 um              28,003 / 28,379 um
   1      1,386 / 724 um              30,619 / 27,525 um
   2      34 / 34 um                  45,739 / 43,763 um
   3      1,740 / 166 um              103,625 / 91,022 um
   4      1,776 / 159 um              93,223 / 80,561 um
   5      1,117 / 385 um              60,308 / 55,642 um
   6      173 / 173 um                42,089 / 40,022 um
   7      2,318 / 1,139 um            36,221 / 36,153 um
   =====  ==========================  ==========================

Shift hops between clock branches fell from 122 to 114, and the falling-edge
flops still lead. Chain 7 has no flop nearer its port than 1,139 um.

1.3 Clock slew
--------------

Sign-off's clocks check failed R20 on five pins at 235.69 ps (typical
corner) against 150 ps, all on ``clknet_6_42__leaf_clk_core_regs``. In
R20's tree database this net is a branch of the builder's tree: its
``sg13g2_buf_16`` at (1,851, 382) um drives four leaf buffers and one
register, three of them near x = 2,610 um, 760 um away. The builder's own
long-wire repair (``repair_clock_nets``) uses a limit of 1,471 um that it
takes from the library, so it left the net alone. The tree stage now
measures the slew at every clock pin at the slow corner on the placement
estimate and moves the loads over 0.2 ns behind an ``sg13g2_buf_16``
halfway between the driver and their centre, for up to three rounds. The
stage was run on R20's placement before it went into the flow:

.. table:: Tree stage on R20's placement

   ==============================  ===============  ===============
   Figure                          R20              With the split
   ==============================  ===============  ===============
   Nets split, rounds 1 to 3       n/a              24, 6, 3
   Worst setup after the stage     -0.112 ns        -0.092 ns
   Failing endpoints               4                3
   Hold buffers                    235              258
   ==============================  ===============  ===============

Some loads were still over 0.2 ns on the estimate after the third round;
the stage prints this and goes on.

1.4 ECO rounds
--------------

R20's second ECO round still gained 0.87 ns (-0.952 to -0.081 ns). The
ECO stage may now run a third round while slack or a design rule misses.

2 Run R21
=========

R21 (commit 159942a, the first three fixes without the aligner's) was
stopped in detailed routing, once its tree stage had shown the aligner's
path, to free its cores for R22.

.. table:: Run R21 before it was stopped

   ================  ======================  ===========================
   Stage             clk_core WNS, endpoints  Note
   ================  ======================  ===========================
   Placement         -0.907 ns, 34           ideal clocks
   Tree              -1.026 ns, 20           aligner ``shift_ki_track``
   Global route      -1.052 ns, 39           no overflowing gcell
   Detailed route    n/a                     stopped in its third pass
   ================  ======================  ===========================

3 Run R22
=========

R22 (commit cf92c27) carries all four fixes. ``make signoff`` started at
00:39 UTC; the stages to the filled GDS took 3 hours (R21 ran beside it
for its first hour), 86 minutes of which were the ECO stage's three rounds.

.. table:: Run R22 by stage, flow's own timing at the slow corner

   ================  =========================  ==========================
   Stage             clk_core WNS, endpoints     Note
   ================  =========================  ==========================
   Placement         -0.274 ns, 20               ideal clocks; restitch 3,206 to 112 branch hops
   Tree              -0.199 ns, 22               17, 6 and 2 nets split; 320 hold buffers
   Global route      -1.481 ns, 373              no overflowing gcell; 1,786 detour buffers
   Detailed route    n/a                         no violation
   ECO, routed       -2.190 ns                   20 slew and 9 load violations
   ECO, round 0      -1.173 ns                   hold -0.159 ns
   ECO, round 1      -1.168 ns                   hold +0.027 ns
   ECO, round 2      -1.155 ns                   hold +0.025 ns, no slew or load violation
   ================  =========================  ==========================

The solver's ``norm_length``, the aligner's gain shifts and the scan inputs
have left the failing paths. A timing run of the ECO database with its
extracted parasitics in the func mode (slow corner) lists 115 failing
endpoints, 99 of them behind the input ``rsp_ready``:

.. code-block:: text

   -1.155 rsp_ready   u_command/events_dropped[5]$_DFFE_PN0P_/D
   -0.992 rsp_ready   u_command/index[8]$_DFFE_PN0P_/D
   -0.095 u_stat_store/g_macro[3].u_sram/read_data[25]$_DFF_P_/Q  u_stat_store/u_solver/shifted_held[18]$_DFF_P_/D
   -0.030 u_precorrector0/s2_first$_DFF_PN0_/Q  u_precorrector0/result_re[8]$_SDFF_PN1_/D

``rsp_ready`` enters at the west edge (0, 1,073) um, between the TX SRAM
stack (up to y = 783 um) and the STAT row (from y = 1,315 um), and its
registers in ``u_command`` sit about 930 um east. The straight way runs
through the solver's cells, the most crowded area of the die (R20's first
attempt overflowed there). The detour stage's global route took the net
north over the STAT row to x = 1,504 um and back, and put nine buffers
along it (detour_169 to detour_177), about 4 mm of route. Against R20 the
detour stage placed 1,786 buffers on 677 nets (R20: 943 on 555), most of
them in the north half, and global routing's total wire length rose from
8.70 to 9.18 m. In R20 the same port missed by only 0.025 ns.

3.1 Sign-off
------------

The sign-off command ran in 47 minutes (DRC 2,833 s) and gave:

.. code-block:: text

   OPEN  slack        53 of 57 items passed, 285 s
           fail setup/func/slow_1p08V_125C: -1.1204 ns (at least 0), rsp_ready to u_command/events_dropped[5]$_DFFE_PN0P_/D; 115 of 20649 endpoints miss, by 64.71 ns in all
           fail output_setup/func/slow_1p08V_125C: -0.004531 ns (at least 0), u_command/rsp_data[22]$_DFF_PN0_/Q to rsp_data[22]
   OPEN  clocks       19 of 21 items passed, 566 s
           fail port_skew/func/slow_1p08V_125C/clk_core: 0.58533 ns (at most 0.5), u_stat_store/g_macro[1].u_sram/read_data[38]$_DFF_P_/CLK at 3.474, mean 2.889; 3 of 191 port registers over
   FAIL  drc          3 of 4 items passed, 2833 s
           fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (2267.17, 1266.98) in hakeon_iqc
   SIGNOFF FAIL hakeon_iqc (not signed off): 26 passed; failed: drc; open: slack, clocks

The full summary is in ``r22/signoff_summary.txt``. Slack and clocks were
open on the rows that R20 had left in ``signoff/pending``, whose reasons
no longer matched; the rows now carry R22's figures, and the M2Fil.h
window is listed as well.

.. table:: Runs R20 and R22 at sign-off

   ==============================  ====================  ====================
   Figure                          R20                   R22
   ==============================  ====================  ====================
   Setup, slow (func, mbist)       -0.088 ns, 10 endp.   -1.120 ns, 115 endp.
   Setup, clk_conv                 +0.033 ns             -0.030 ns (ECO's own)
   Hold, fast                      +0.028 ns             +0.027 ns
   Clock slew, typical             235.69 ps             102.56 ps
   Port skew, clk_core, slow       0.296 ns              0.585 ns
   DRC markers                     0                     1 (M2Fil.h)
   Metal2, north-east window       25.04%                24.69%
   IR drop, worst rail             1.35%                 1.30%
   Power, workload                 71.06 mW              71.97 mW
   Logic cells                     79,562                79,830
   ==============================  ====================  ====================

The clock slew split met the slew limit, and it caused the port-skew
miss. The three registers over the limit are STAT1 read registers, which
count as port registers because they end chains 5 to 7 and drive
``scan_out`` (as in R20, where they were within 0.296 ns). Their clock now
runs through three split buffers within 35 um of each other:

.. code-block:: text

   clock slew: clock_split_15 takes 2 loads of delaynet_13_clk_core at (1000, 1156) um
   clock slew: clock_split_21 takes 2 loads of clock_split_15_net at (991, 1186) um
   clock slew: clock_split_24 takes 2 loads of clock_split_21_net at (986, 1197) um

One of the two loads lay near the driver and one far away, so each round
put the new buffer near the driver, the far wire stayed as long, and the
slew stayed over 0.2 ns. The split runs after the gated trees and SRAM
pins are balanced, so nothing took the added delay back out.
The north-east Metal2 window came out at 24.69%
(``r22/check_density.txt``, from ``scripts/density_report.py`` on the
final GDS), after 25.04% in R20 and 24.91% in R19.

4 Next steps
============

- ``rsp_ready``: register it at the port behind a two-entry skid buffer,
  or hold the registers that take it near the port; judge at global route.
  Timing-driven global routing (``-critical_nets_percentage 10`` in the
  detour stage) was tried on R22's tree database and gave the same route,
  the same 1,786 detour buffers and the same wire length.
- Clock slew split: taken in one pass on far loads only (section 5); the
  next full run shows whether sign-off's slew and port skew both hold.
- Scan chain ends: a chain could end on a register of the free tree near
  the clock's mean arrival instead of an SRAM read register, which would
  keep channel trees off the port-skew check.
- North-east Metal2: the window needs more margin than the route leaves;
  the fill and the obstructions of C14 are the place to look.

3.2 Views and own checks
------------------------

The ``signoff`` target then built the 13 views and read them back (Liberty
models 0.069 ns, 0.023 ns and 0.002 ns early at ``rsp_valid`` against the
netlist at the slow, typical and fast corners, within 0.10 ns) and ran the
own checks. ``check-clocks`` failed on 59 items (``r22/check_clocks.txt``)
and ``check-density`` on the north-east Metal2 window; ``check-targets``
passed 44 of 45 items with the starting utilization open (54.79%),
``check-keepout``, the scan shift of all 8 chains (9,448 flops), the reset
simulation (8 of 8 control outputs known) and every ``-bad`` twin passed.
The whole ``make signoff`` took 4 hours 9 minutes and ended with:

.. code-block:: text

   signoff target failed: own-checks sign-off (misses that signoff/pending does not list)

The results tables are in ``r22/results.rst``.

5 Trial: one-pass split of far loads
====================================

The split was changed after R22 to move only the far loads of a net (at
least 300 um from the driver and at least half as far as its farthest
load), in one pass. Its tree stage was run on R22's legal placement at 6
threads, and ``scripts/clock_report.tcl`` read both tree databases with
placement parasitics:

.. table:: Tree stage on R22's placement

   =====================================  ===================  ===================
   Figure                                 R22 (three rounds)   One pass, far loads
   =====================================  ===================  ===================
   Split buffers                          25                   17
   clk_core registers from the mean, slow 0.490 ns             0.300 ns
   clk_core register skew, slow           0.761 ns             0.563 ns
   clk_conv registers from the mean, slow 0.267 ns             0.211 ns
   Tree pins over 0.15 ns, slow           15                   14
   Setup after the stage                  -0.199 ns, 22 endp.  -0.202 ns, 5 endp.
   Hold buffers                           320                  263
   =====================================  ===================  ===================

The stage reported 48 clock pins still over 0.2 ns on the placement
estimate after the pass; R22's rounds were not counted that way, and
sign-off's typical-corner slew limit was not judged by this trial. The
change is in the flow from commit 2a87fcd; no full run has used it yet.
