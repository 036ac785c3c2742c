..  ==========================================================================
..  r30_wire_rc.rst    Run R30: wire RC of the flow's estimates
..  ==========================================================================

=============================================
Run R30: wire RC of the flow's estimates
=============================================

Run R26's clean ``make signoff`` took 4 hours 34 minutes to the filled GDS,
and R27 and R28 added two ECO stages of 64 and 75 minutes; with 70 minutes
of sign-off and about 20 of views and own checks, one clean run of the
flow that signed off in R28 takes about 8.5 hours. A working session is
eight hours, so no clean run of that flow can finish in one (run R29, the
clean run of 2b941de, was stopped by the end of the session that started
it, in detailed routing). Three quarters of the ECO time went on setup that
the stages before routing had not seen: R26's global-route stage ended its
repair at -0.16 ns on global-route parasitics, and the ECO stage's first
extraction of the routed block read -1.943 ns. This record gives the cause,
the change (commit fcb06d3) and run R30, the clean run with it.

1 Cause: the platform's wire RC
===============================

Probe ``runs/r30/probe_paths.tcl`` read R26's routed database
(``11_drt``) with the flow's extraction at the slow corner and listed the
worst paths stage by stage, with each net's routed length by layer read
from the database's wires and its capacitance from the SPEF. The worst,
-1.966 ns into ``u_stat_store/merge_save_sum[28]``, runs from a STAT1 read
register through six detour buffers (0.31 to 0.51 ns each). The second,
-1.840 ns into ``u_capture_reader/state[0]``, has one stage of 2.016 ns:
``u_stat_store/u_solver/_18676_`` (``sg13g2_nand4_1``) drives net
``_11432_``, 476 um of routed wire of which 453 um on Metal5, 12 vias,
136 fF and 451 ohm extracted. The platform's RC file gives Metal5
0.086 fF/um, so the global-route estimate saw about 40 fF of Metal5 wire
there.

The platform's figures come from a correlation on small designs (its file
names aes, gcd, ibex, riscv32i and spi), where Metal5 carries few wires.
In this block global routing puts the long nets on Metal5, which carries a
third of the signal wire. ``scripts/wire_rc_fit.py`` fits the resistance and
capacitance per um of each layer and per via to R26's routed block: every
signal net with 20 um or more of routed wire (33,512 nets, 4.39 m), its
length on each layer and its via count from the database against its
extracted capacitance and summed resistance, by least squares. Capacitance
stays at the slow corner's scale (the nominal rules times 1.12), where
setup is judged.

.. table:: Wire RC, platform file and fit to R26's routed block (slow corner)

   =========  ======  ==========================  ==========================
   Layer      Share   Platform (ohm/um, fF/um)    Fit (ohm/um, fF/um)
   =========  ======  ==========================  ==========================
   Metal2     14.6%   2.535, 0.169                0.437, 0.138
   Metal3     32.2%   1.543, 0.183                0.440, 0.184
   Metal4     21.0%   0.631, 0.166                0.435, 0.182
   Metal5     32.2%   0.684, 0.086                0.440, 0.218
   Via1-4     n/a     2.0 ohm                     20.09 ohm (LEF 20)
   Placement  n/a     2.073, 0.173                1.076, 0.206
   =========  ======  ==========================  ==========================

The placement row of the fit is the mean over the 4,203 nets of more than
300 um, vias included. The fit gives every metal layer the resistance that
the technology LEF's 0.103 ohm a square gives a 0.21 um wire (0.49 ohm/um)
within 11%, and every via the LEF's 20 ohm. The platform's figures put
five times that resistance on Metal2 and a tenth of it on each via, and
less than half the capacitance on Metal5.

2 The fitted figures on R26's global-route database
===================================================

Probe ``runs/r30/probe_estimates.tcl`` read R26's global-route database
(``10_grt``) and timed it, func and test paths together as the flow does,
at the slow corner, with each set of figures: on placement parasitics, and
on global-route parasitics after routing it again globally (the probe's
route, not the stage's, so the platform figure differs from the stage's
-0.16 ns). Lines in ``runs/r30/probe_estimates.txt``.

.. table:: clk_core setup on R26's global-route database (slow corner)

   ==========================  ==================  ==================
   Parasitics                  Platform RC         Fitted RC
   ==========================  ==================  ==================
   Placement estimate          -1.066 ns, 207      -1.611 ns, 431
   Global-route estimate       -0.778 ns, 101      -2.285 ns, 502
   Extracted, routed (11_drt)  -1.943 ns           n/a
   ==========================  ==================  ==================

The routed figure is the ECO stage's first extraction of R26's routed
block, which no estimate enters. With the platform's figures both estimates were 0.9 to 1.2 ns optimistic;
with the fitted ones placement is 0.33 ns optimistic and global route
0.34 ns pessimistic. Each stage's repair now works on a figure near the
routed block's.

3 Runs R30, R31 and R32
=======================

Run R30 is one ``make signoff`` in a clean clone of fcb06d3 at 8 threads,
from an empty build folder with an empty HOME, started 01:41 UTC on
2026-12-27, while run R29's second invocation ran at a lower priority
(``nice`` 10) beside it. Its stages with the fitted figures, against R26's
with the platform's (each stage's own report, slow corner; the two sets
of figures read different parasitics, so only the routed figures compare):

.. table:: R30 against R26 by stage, flow's own timing

   ==================  ===================================  ===================================
   Stage               R26 (platform RC)                    R30 (fitted RC)
   ==================  ===================================  ===================================
   Placement           clk_core -0.736 ns (29), 2,570,322   clk_core -0.875 ns (106), 2,583,502
                       um2                                  um2
   Tree                clk_core -1.036 ns (24)              clk_core -1.522 ns (41), clk_conv
                                                            +0.085 ns
   Detour              715 nets, 1,808 buffers, worst       627 nets, 1,352 buffers, worst
                       ratio 21.6, no gcell over            ratio 12.9, 3 gcells over
   ==================  ===================================  ===================================

R30's global-route stage then stopped in its first setup repair iteration:

.. code-block:: text

   [INFO RSZ-0099] Repairing 426 out of 426 (100.00%) violating endpoints...
          0* |  0 |  0 |  0 |  0 |  0 | +0.0% | -2.918 | -145.3 | -195.5 | 426 | u_stat_store/u_solver/read_index_b\[2\]$_DFFE_PN0P_/D
   [ERROR ODB-0372] Attempt to disconnect iterm u_capture_reader/_1108_/A of dont_touch net net30711
   Error: global_route.tcl, 62 ODB-0372

``net30711`` is held because its other load is the GATE pin of
``u_command/u_taken_gate``; it is driven by the buffer ``place30713`` from
the solver's ``blk_taken``, which is free. Taking it for rebuffering from
``blk_taken``'s driver, commit c036558 held the chain up to the first
other driver as well.

Run R31 was one ``make signoff`` in a clean clone of c036558, started
03:17 UTC. Run R32 ran the same commit on a copy of R30's build folder
(synthesis to the detour stage, whose inputs c036558 leaves unchanged; a
``make detour`` on the copy ran nothing), so that the global-route figures
would come an hour before R31's. R32's global-route stage stopped on the
same line and pin as R30's, with ``blk_taken`` held. The move was a pin
swap: ``_1108_/A`` is on the failing path, and swapping a load's inputs
takes its pins off their nets. Commit 5d7f2b7 lets setup repair size and
buffer only in the global-route stage and size only in the ECO stages,
where nets are held (design review C23). R31 was stopped in its tree stage
at 03:47, since it would have stopped as R32 did.

While stopping R31, a ``pkill`` on ``make signoff`` also ended the make of
run R29's second invocation (its ECO stage's OpenROAD session went on,
without the make that would have run the later stages). R29 is not
continued.

Run R33 is one ``make signoff`` in a clean clone of 5d7f2b7 at 8 threads,
from an empty build folder with an empty HOME, started 03:47 UTC. Run R34
runs 5d7f2b7 on a copy of R30's build folder, as R32 did, for the earlier
figures; it is not a clean run.

R33's stages reproduced R34's: the detour database of R33 is the same
file as R30's, byte for byte (``cmp``), and R33's global-route stage gave
the same figures as R34's. R33 was stopped at 05:44 UTC in detailed
routing, after its global-route stage, so that R34 had the machine: at the
stage times of these runs a clean run of the new flow could not have
finished within the session, while R34, an hour ahead, could show the
routed and ECO figures.

.. table:: R33 and R34 against R26 after routing (slow corner)

   ==============================  ===============================  ===============================
   Point                           R26 (platform RC)                R33 and R34 (fitted RC)
   ==============================  ===============================  ===============================
   Global-route repair, end        -0.089 ns (7 endpoints)          -0.870 ns (38 endpoints)
   Global-route stage, end         -0.16 ns (global-route est.)     -1.24 ns (global-route est.)
   Stage report (placement est.)   -1.066 ns (207), clk_conv        -0.679 ns (66), clk_conv
                                   -0.809 ns (36)                   -0.247 ns (2)
   Gcells over after global route  0                                29 (limit 100)
   Detailed route                  no violation                     no violation, 154 antenna nets
                                                                    before repair, 0 after
   Extracted, routed (probe)       -1.966 ns                        -1.328 ns (R34)
   ==============================  ===============================  ===============================

The routed figures are probe ``runs/r30/probe_paths.tcl`` on each routed
database, with the flow's own SDC (func and test paths together) at the
slow corner (listings ``runs/r30/probe_paths_r26_routed.txt`` and
``probe_paths_r34_routed.txt``; their "routed -1" column is a failed read
of the wire length in Tcl, and is not a figure). With the fitted RC the
routed block is 0.64 ns better before any ECO repair, and the estimate of
the global-route stage's end (-1.24 ns) now lies on the pessimistic side
of the routed -1.33 ns. The worst routed path is the same chain as R26's
second: the solver's ``block_data[40]`` through ``_18676_``
(``sg13g2_nand4_1``, which has no stronger twin, 1.456 ns into 343 um)
and ``blk_taken`` (``place30713``) into ``u_capture_reader/state``. The
repairs before routing neither buffered that net nor restructured the
path, which crosses from the solver to the capture reader in about
7 ns of logic.

R34's ECO stage read the same -1.328 ns and -0.150 ns of hold in its own
first extraction, with 27 slew and 14 load violations; its round 0
changed 933 cells and routed 1,732 nets again (R26's round 0: 3,153 cells,
6,174 nets), and ended at **-0.057 ns** of setup and +0.025 ns of hold,
with 1 slew and 1 load violation (R26's round 0: -0.642 ns). Round 1
(237 cells, 470 nets) was routing at 07:04 UTC; the end of that session
stopped the run there, and it is not continued (the last lines of its log
are detailed routing's pin access of round 1).

4 Slow stages before routing
============================

Probe ``runs/r30/probe_slow_stages.tcl`` ran the ECO stage's slow-stage
step (``fix_slow_stages`` of ``flow/size_drivers.tcl``, with the ECO
stage's limits) on R34's global-route database, routed globally again in
the probe, on global-route parasitics (lines in
``runs/r30/probe_slow_stages.txt``):

.. table:: Slow-stage step on R34's global-route database (slow corner)

   ===================  =====================  =====================
   Point                clk_core               clk_conv
   ===================  =====================  =====================
   Global route         -1.241 ns, 150         -0.047 ns, 3
   After the step       -0.417 ns, 19          -0.047 ns, 3
   ===================  =====================  =====================

It found 117 stages on paths below +0.1 ns, sized 79 drivers and
buffered 50. Commit 7f58cbc runs the step in the global-route stage after
its setup repair (design review C24); its buffers are named
``grt_stage_N``. Run R35 runs that stage on a copy of R34's build folder
up to the detour stage.

R35's global-route stage (7f58cbc, on a copy of R34's build folder up to
the detour stage, started 06:25 UTC) repeated R34's setup repair to
-0.870 ns (38 endpoints) on global-route parasitics, then ran the step
without a stop (136 stages on paths below +0.1 ns, 94 drivers sized, 47
buffered) and repaired hold to +0.053 ns; it was in antenna repair
(255 diodes inserted, the last line of its log) when the end of that
session stopped it, and it has no end-of-stage figures. It is not
continued. No run of 7f58cbc has been routed.
