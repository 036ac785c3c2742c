..  ==========================================================================
..  r24_eco_port_fences.rst    Runs R24 to R26: ECO chain removal, port fences
..  ==========================================================================

=====================================================
Runs R24 to R26: ECO chain removal and port fences
=====================================================

Run R23 (``r23_return_link.rst``) crashed in the detailed router during
the ECO stage's first round, and its global route still took ``rsp_ready``,
``bb0_valid`` and ``bb1_valid`` through ten detour buffers each. This
record gives the cause of the crash, the two flow changes of commit
f00f33b, run R24 (cut off in global routing when its machine was shut
down) and runs R25 and R26, started side by side from empty build folders.

1 ECO stage: cause of the router crash
======================================

R23's ECO stage routes the fence step and then each repair round in one
OpenROAD session. Its first repair round removed the setup-repair buffer
chains that ``repair_timing`` had strung on side paths (six chains, 79
buffers, of 4 to 20 each, in the aligner, ``u_tx_stats`` and the solver's
``read_index_b``), after the fence step had already run the detailed
router in that session; the router then crashed in pin access
(``drt::FlexGCWorker::Impl::initPA0``, signal 11). R22's database had no
such chains, and its ECO stage routed four times in one session without a
crash.

Commit f00f33b moves the chain removal into the fence step, ahead of
``global_route -start_incremental`` and of any detailed route in the
session: each chain's driver is reconnected to the chain's loads inside
the window, and the joined nets are routed with the fence nets. The
repair rounds no longer remove chains.

The change was tried on R23's own build folder (its routed database and
extraction), by the ECO stage of f00f33b run by hand at 6 threads:

.. table:: ECO stage of f00f33b on R23's routed database (flow's own extraction, slow corner)

   =====================  ==============  =============  ===============================================
   Point                  Setup WNS       Hold WNS       Note
   =====================  ==============  =============  ===============================================
   Fence step             n/a             n/a            6 chains, 79 buffers removed; 68 nets routed
   Extracted, round 0     -1.943 ns       -0.051 ns      30 slew and 23 load violations before repair
   After round 0          -0.642 ns       -0.005 ns      3,153 cells, 6,174 nets routed again, no crash; 1 slew, 4 load violations
   =====================  ==============  =============  ===============================================

Round 0 routed without a crash (R23 crashed at this point twice at 8
threads and once at 6). R22's stage stood at -1.173 ns after its round 0.
The trial was stopped in round 1 (745 cells, 1,568 nets) when the machine
was shut down; its log was lost with the build folder, and the figures
above were read from it during the trial. An earlier trial that started
the rounds in a fresh session from ``12_eco_fenced`` (R23's record,
section 3) stopped on unannotated nets; it is a different path and was
not pursued.

2 Port fences
=============

R23's global route reached ``rsp_ready`` at -0.384 ns, ``bb0_valid`` at
-0.81 ns and ``bb1_valid`` at -0.69 ns, each through ten detour buffers
(1.9 to 2.8 ns of wire), because the placer put their first registers with
the rest of their units, up to 930 um east of the pins. Commit f00f33b
fences each port's cone (floorplan specification, port fences): the cells
reached from the port through nets of up to 8 loads, to a depth of 8, up to
and including the first registers and clock gates, go into an exclusive
region 24 um wide against the core's west edge, centred on the pin.

In R24 the placement stage made three regions:

.. code-block:: text

   port fences: region port_bb0_valid for bb0_valid, 12 cells, 797.6 to 835.4 um
   port fences: region port_bb1_valid for bb1_valid, 12 cells, 907.2 to 945.0 um
   port fences: region port_rsp_ready for rsp_ready, 14 cells, 1054.6 to 1088.6 um

3 Run R24 (cut off)
===================

R24 was ``make signoff`` in a clean clone of f00f33b at 8 threads with a
fresh HOME, from an empty build folder. Stage times: synthesis 88 s, global
placement 248 s, detailed placement 121 s, tree 1,235 s, detour 1,150 s.

.. table:: Run R24 by stage, flow's own timing at the slow corner

   ================  ==========================  ====================================================
   Stage             clk_core WNS                Note
   ================  ==========================  ====================================================
   Placement         -0.736 ns (29 endpoints)    same as R23: the fences are made after global placement; clk_conv -0.546 ns (8)
   Tree              -1.314 ns                   a 40-buffer rebuffer chain ``block_data[1]`` to ``shifted_held``; clk_conv -0.039 ns
   Detour            n/a                         99 chained rebuffers removed; 783 nets, 2,120 detour buffers (R23 715, 1,808)
   Global route      -0.152 ns after repair      setup repair's final figure, global-routing parasitics (R26: -0.089 ns); 10 overflowing gcells (R23 none); 8 hold buffers
   ================  ==========================  ====================================================

The overflow lay in the solver's area (x 288 to 374 um, y 785 to 1,300 um),
on nets of ``stat_read_data``, ``u_solver`` and ``tx_a_din``. The
incremental route after repair ended with congestion (GRT-0115, three
times); antenna repair went from 306 to 199 nets with 234 diodes, and the
stage then spent over 35 minutes on one thread in the antenna repair's
rerouting (FastRoute's maze route of the dirty nets), where R23's whole
global-route stage took 15 minutes. The machine was shut down about 60
minutes into the stage, and the build folder and logs were lost; the
figures above were read from the log while it ran. The overflow means R24
would not have gone to detailed routing by the project's own rule.

4 Runs R25 and R26
==================

Both started at 13:19 UTC on 2026-12-26 from empty build folders, side by
side at 8 threads each, with a fresh HOME:

- R25: ``make signoff`` in a clean clone of ae1a7b9 (the flow of f00f33b,
  port fences on), to see whether R24's overflow repeats and whether the
  global-route stage ends;
- R26: the same with ``PORT_FENCE_PORTS`` empty (commit 1094c15 on branch
  ``nofence``), which is R23's placement with the ECO stage's chain
  removal, the hedge for a complete routed database.

Up to the detour stage both repeated their parents exactly: R25 gave R24's
placement, tree (-1.314 ns) and detour figures (10 overflowing gcells, 783
nets, 2,120 buffers), and R26 gave R23's (tree -1.036 ns; 0 gcells, 715
nets, 1,808 buffers; global route -1.066 ns on 207 endpoints, clk_conv
-0.809 ns). R25's global-route stage came to the same antenna repair (234
diodes) and stayed there on one thread, as R24 had (a stack taken with
gdb at that point: ``GlobalRouter::repairAntennas``, ``updateDirtyRoutes``,
``FastRouteCore::run``, ``mazeRouteMSMD``). After 89 minutes in the stage
(14:11 to 15:40 UTC) it stopped:

.. code-block:: text

   [INFO GRT-0015] Inserted 234 diodes.
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   antenna repair: 2502 held nets released and held again
   Error: global_route.tcl, 72 GRT-0232

The antenna repair reroutes the nets it gives diodes without
``-allow_congestion``: with the ten gcells of overflow left by the
detour stage (each one track over, horizontal, in the solver's area), the
router's overflow iterations ran on every reroute and the stage then gave
up. R24 would have stopped the same way. With fences, the flow stops at
global route; the fix belongs before it, in the solver area's routing
demand, and was not found in this session.

4.1 Port paths with and without fences
--------------------------------------

Both detour databases were timed in the func mode at the slow corner with
placement parasitics (an OpenROAD session on each ``10_detour.odb``, the
flow's libraries and func SDC, ``estimate_parasitics -placement``):

.. table:: Worst setup slack from each fenced port, detour databases, placement parasitics

   ===============  =====================================  =====================================
   Port             R25 (port fences)                      R26 (no fences)
   ===============  =====================================  =====================================
   ``rsp_ready``    +1.728 ns to ``skid_valid``            -1.714 ns to ``rsp_last``
   ``bb0_valid``    +2.303 ns to ``early_toggle``          -1.298 ns at the sample gate
   ``bb1_valid``    +2.380 ns to ``early_toggle``          -1.238 ns at the sample gate
   clk_core WNS     -2.293 ns                              -4.559 ns
   clk_conv WNS     -0.929 ns                              -1.298 ns
   ===============  =====================================  =====================================

The fences take the three port paths out of the failing set. The
whole-design figures on this estimate are rough (the detour buffers are
timed as placed, before repair), but they do not show the fences costing
the rest of the design slack; the cost is in the solver area's routing
(section 3).

5 Run R26
=========

R26 is one ``make signoff`` in a clean clone of commit 1094c15 at 8
threads, from an empty build folder with a fresh HOME, started at 13:19 UTC
beside R25 (which stopped at 15:40). Its stages to the filled GDS took
16,431 s (4 hours 34 minutes): synthesis 86 s, global placement 279 s,
detailed placement 134 s, tree 963 s, detour 825 s, global route 1,321 s,
detailed route 4,041 s, ECO 8,111 s, finish 53 s, GDS 13 s, fill 588 s.
The detailed route took 1.7 times R23's (2,353 s), with R25's global-route
stage on one thread beside it for its first hour.

.. table:: Run R26 by stage, flow's own timing at the slow corner

   ======================  ==============  ============  ==========================================
   Point                   Setup WNS       Hold WNS      Note
   ======================  ==============  ============  ==========================================
   Tree                    -1.036 ns       n/a           as R23; clk_conv -0.050 ns
   Detour                  n/a             n/a           0 gcells over; 715 nets, 1,808 buffers
   Global route            -1.066 ns       n/a           207 endpoints; clk_conv -0.809 ns (36)
   ECO, extracted          -1.943 ns       -0.051 ns     fence step: 6 chains, 79 buffers removed
   ECO after round 0       -0.642 ns       -0.005 ns     3,153 cells, 6,174 nets; 1 slew, 4 load
   ECO after round 1       -0.366 ns       +0.025 ns     745 cells, 1,568 nets; no slew or load
   ECO after round 2       -0.213 ns       +0.023 ns     152 cells, 317 nets; no slew or load
   ======================  ==============  ============  ==========================================

The ECO stage ran all three rounds without a crash. Sign-off's figures are
in section 6.

6 Sign-off of R26
=================

The sign-off command ran from 17:53 to 18:58 UTC (DRC the last, 3,746 s),
and the views and the own checks until 19:14 UTC. Its last line:

.. code-block:: text

   SIGNOFF FAIL hakeon_iqc (not signed off): 27 passed; failed: clocks; open: slack; not applicable: frozen, rebuilt, levels, faults, record
   FAIL  clocks       21 of 22 items passed, 789 s
           fail pending/*: nothing fails under the pending row hakeon_iqc:clocks: remove the row
   OPEN  slack        55 of 57 items passed, 359 s
           fail setup/func/slow_1p08V_125C: -0.21347 ns (at least 0), u_stat_store/g_macro[3].u_sram/read_data[15]$_DFF_P_/Q to u_stat_store/u_solver/shifted_held[1]$_DFF_P_/D; 14 of 20718 endpoints miss, by 0.9978 ns in all
   PASS  drc          3 of 3 items passed, 3746 s

.. table:: R26 against R22, sign-off figures

   ===========================  =======================  =======================
   Figure                       R22 (cf92c27)            R26 (1094c15)
   ===========================  =======================  =======================
   Setup, slow, func            -1.120 ns, 115 endp.     -0.213 ns, 14 endp.
   TNS, func                    -64.71 ns                -0.998 ns
   Hold, fast                   +0.027 ns                +0.029 ns
   clk_core port skew           0.585 ns                 0.247 ns
   Clock slew (typical)         102.6 ps                 129.0 ps
   DRC                          1 marker (M2Fil.h)       none
   NE window Metal2             24.69%                   25.84%
   IR drop, worst rail          1.30%                    1.30%
   Power, workload              71.97 mW                 70.90 mW
   Logic cells                  79,830                   79,831
   ===========================  =======================  =======================

The clocks check passed every clock item and failed only because the
pending row written for R22's port skew had nothing left under it; the row
is taken out after this run. The worst setup path (``signoff_summary.txt``
and the sign-off setup report, func mode, slow corner): the STAT3 read
register's output (0.66 ns at 127 fF) passes eight detour buffers
(``detour_327`` to ``detour_334``, 1.97 ns) round the STAT row, then the
STAT store's read select, and in the solver an ``o21ai_1`` that drives
69 fF at 1.07 ns of slew (0.47 ns, and 0.53 ns in the ``mux2_2`` after
it), into ``shifted_held[1]`` at -0.213 ns. Next come the solver's
``read_index_b[3]`` to ``target_word[20]``, ``[25]``, ``[27]`` and ``[18]``
(-0.211 to -0.077 ns), and in clk_conv pre-corrector 0's ``s2_first`` to
``result_im[0]`` (-0.012 ns).

The own checks: ``check-targets`` passes with start utilization open
(54.82%), ``check-keepout`` and ``check-density`` pass (north-east
window: Metal2 25.84%, Activ 27.25%), the scan shift (9,482 flops, 8
chains) and reset simulations pass, every ``-bad`` twin is rejected as it
must be, and ``check-clocks`` fails on 62 items (``r26/check_clocks.txt``:
clk_core mean insertion 3.180 ns, clk_conv 2.221 ns, SRAM clock pins 0.123
to 0.973 ns ahead, 44 tree pins over 0.15 ns at the slow corner). The 13
views were built and read back: the Liberty model's ``clk_core`` to
``rsp_valid`` arc is 0.045 ns (slow) and 0.002 ns (typical) early and
0.011 ns (fast) late against the netlist, within 0.10 ns. Results tables:
``r26/results.rst``; routed picture: ``r26_routed.png``.
