..  ==========================================================================
..  runs.rst    Table of flow runs
..  ==========================================================================

==========
Flow runs
==========

Each row is one run of the flow from synthesis, on the commit named. Up to
R05, timing is read in the func mode at the slow corner with 5% derates and
the specification's uncertainty, with placement parasitics and ideal clocks.
From R06 the figures are the sign-off command's on the extracted layout, and
hold is the worst over the corners. The R06 WNS is that of the func mode at
the slow corner, over both clocks.

.. table:: Runs

   =====  ========  ===========  ====================  ====================  ======  ==========  =====  ===========================
   Run    Commit    Stage        WNS core / conv (ns)  TNS core / conv (ns)  Hold    Overflow    DRC    Cells, area (um2)
   =====  ========  ===========  ====================  ====================  ======  ==========  =====  ===========================
   R01    1aac3b4   placement    -14.36 / -5.75        -25869 / -571         n/a     0.099 (gp)  n/a    about 99,000, 1,318,321
   R02    1b59a4b   placement    -6.50 / +0.31         -2427 / 0             n/a     n/a         n/a    73,784, 1,022,384
   R03    1d1684b   placement    -0.587 / -0.023       -12.80 / -0.02        n/a     0.194 (gp)  n/a    73,460, 1,038,225
   R04    1d1684b   placement    -0.104 / +0.155       -0.10 / 0             n/a     0.194 (gp)  n/a    73,460, 1,038,225
   R05    f7c8906   placement    +0.136 / +0.224       0 / 0                 n/a     0.194 (gp)  n/a    73,648, 1,040,295
   R06    c7f7e48   GDS          -2.289 (both)         -855.3 (both)         -0.536  0 (grt)     95108  73,586, 1,456,892
   R07    trial     ECO          -1.949 (own ext.)     n/a                   -0.479  0 (grt)     n/a    n/a
   R08    034acbb   GDS          -1.708 / +0.001       -190.5 (both)         -0.510  0 (grt)     1      73,586, 1,475,791
   R09    1ab8752   global rt.   -3.334 / +0.134 (b)   -128.1 / 0 (b)        n/a     see text    n/a    76,982, 1,077,471 (c)
   R10    5a6d9e2   detour grt   -0.239 / +0.167 (b)   n/a                   n/a     7,065 gc.   n/a    76,982, 1,077,471 (c)
   R11    54353aa   detour grt   -0.391 / +0.063 (b)   n/a                   n/a     8,831 gc.   n/a    76,982, 1,077,471 (c)
   R12    7cacbda   detour grt   -0.085 / +0.098 (b)   n/a                   n/a     1,264 gc.   n/a    76,982, 1,077,471 (c)
   R13    1ca2940   tree stage   -0.047 / +0.118 (b)   n/a                   n/a     n/a         n/a    76,982, 1,077,471 (c)
   R14    b348959   GDS          -0.315 / +0.029       -6.34 / 0             +0.039  0 (grt)     2      76,926, 1,512,700
   R15    trial     ECO, rd. 0   -1.899 / -0.34 (e)    -50.48 (both, e)      +0.022  0 (grt)     n/a    92,531, 2,367,906 (f)
   R16    trial     detour grt   n/a                   n/a                   n/a     18 gc. (g)  n/a    as R14
   R17    5ab18b7   GDS          -0.635 / -0.0005      -15.35 (both)         +0.046  0 (grt)     0      76,926, 1,513,670
   R18    trial     ECO, rd. 0   -0.314 (both, h)      -3.85 (both, h)       +0.026  n/a         n/a    as R17
   R19    12140a5   GDS          -0.311 / +0.153       -2.08 / 0             +0.036  0 (grt)     1      76,926, 1,517,584
   R20    a1e5eda   GDS          -0.088 / +0.033       -0.32 / 0             +0.028  0 (grt)     0      79,562, 1,568,938
   R21    159942a   det. route   -1.052 / +0.171 (i)   -20.38 / 0 (i)        n/a     0 (grt)     n/a    n/a
   R22    cf92c27   GDS          -1.120 / -0.030 (j)   -64.71 (both)         +0.027  0 (grt)     1      79,830, 1,599,718
   R23    0be7fd8   ECO, rd. 0   -1.943 (both, k)      n/a                   -0.051  0 (grt)     n/a    n/a
   R24    f00f33b   global rt.   -0.152 (l)            n/a                   n/a     10 gc.      n/a    n/a
   R25    ae1a7b9   global rt.   -0.152 (l)            n/a                   n/a     10 gc.      n/a    n/a
   R26    1094c15   GDS          -0.213 / -0.012       -1.00 (both)          +0.029  0 (grt)     0      79,831, 1,601,449
   R27    2b49c6e   GDS (m)      -0.210 / +0.058       -0.61 / 0             +0.028  0 (grt)     0      79,831, 1,602,545
   R28    2b941de   GDS (m)      +0.004 / +0.058       0 / 0                 +0.028  0 (grt)     0      79,831, 1,602,015
   R29    2b941de   stopped      n/a                   n/a                   n/a     n/a         n/a    n/a
   R30    fcb06d3   tree stage   -1.522 / +0.085 (n)   -27.97 / 0 (n)        n/a     3 (det.)    n/a    2,583,502 (dpl)
   R31    c036558   stopped      n/a                   n/a                   n/a     n/a         n/a    n/a
   R32    c036558   detour       as R30                as R30                n/a     3 (det.)    n/a    as R30
   R33    5d7f2b7   global rt.   -0.679 / -0.247 (n)   -22.52 / -0.37 (n)    n/a     29 gc.      n/a    n/a
   R34    5d7f2b7   det. route   -1.328 (both, o)      n/a                   n/a     29 gc.      n/a    n/a
   R34    5d7f2b7   ECO, rd. 0   -0.057 (both, p)      n/a                   +0.025  29 gc.      n/a    n/a
   R36    1c32fb5   GDS (q)      +0.011 / +0.014       0 / 0                 +0.023  35 gc.      0      79,831, 1,603,884
   R37    f7e5b7b   det. route   -2.630 (both, r)      n/a                   -1.164  0 gc.       n/a    79,849 (synthesis)
   R38    bbb3fe3   ECO          -0.680 (both, s)      n/a                   +0.004  0 gc.       n/a    79,849 (synthesis)
   R39    559fd42   sign-off     -0.060 (func, t)      n/a                   +0.025  0 gc.       n/a    86,445 (synth., raw)
   R40    c3ccd06   sign-off     +0.048 / +0.067 (u)   0 / 0                 +0.026  0 gc.       0      79,815, 1,600,173
   =====  ========  ===========  ====================  ====================  ======  ==========  =====  ===========================

R01's figures come from the flow's own SDC, in which ``test_mode`` and
``scan_en`` are free, and so include test-only paths. From R02 on, the func
mode is read. R04 adds setup repair after legal placement; its flow change
lands with this table, so its commit column names the netlist's commit.
R05 is the flow of R04 on the netlist with the table-entry ownership fix
(reports in ``r05/``). R06 is the first pass to a filled GDS and a full
sign-off run (``r06_full_pass.rst``, reports in ``r06/``). R07 is a trial of
the clock wire figures and the ECO repair in a second checkout, with its
own extraction and no sign-off run (``r07_clock_trial.rst``). R08 is the
second full pass, with clock entries into the SRAM channels, ECO repair and
the tiled fill (``r08_channels.rst``, reports in ``r08/``); its flow is that
of commit 615cd51 up to the routed layout.

R09 is the first build after the R08 review (``r09_closure.rst``, placed
picture ``r09_placed.png``): (b) the flow's own figures after the tree
stage with placement parasitics, (c) at synthesis without ABC's buffers.
Its detour stage's global route was still in its congestion iterations
when the session's work was recorded.

R10 (``r10_congestion.rst``), R11 (``r11_south_channels.rst``) and R12
(``r12_channels_closed.rst``, placed picture ``r12_placed.png``) stopped
at the detour stage, whose global route left more gcells over than the
flow's limit of 100 (gc.). R13, with the scan chains stitched again, was
stopped after its tree stage and is recorded with R12. Their WNS is the
last line of the tree stage's setup repair, which excludes reset recovery
through ``test_mode``. The clock tree trials on R10's placement are in
``r10_clock_trials.rst``.

R14 is the third full pass and the first since R08 to reach sign-off
(``r14_routed.rst``, routed picture ``r14_routed.png``, reports in
``r14/``). Its placement, tree and detour stages are the flow of commit
db2b18c and are recorded with R12; from global routing on it ran the flow
of commit b348959. Its row gives the sign-off figures at the slow corner
for setup and at the worst corner for hold. The clock trunk trials on its
placement are in ``r14_clock_trunk.rst``.

R15 (``r15_noabc.rst``) is a trial on a branch with synthesis without the
generic ABC pass, through the first round of its ECO stage: (e) the ECO
stage's own extraction after round 0, (f) at synthesis with ABC's buffers.
R16 was a trial on R14's tree-stage database with global routing region
adjustments in the north-east window; (g) its gcell count means nothing,
because the adjustment raised the router's resource (``r15_noabc.rst``,
section 2). Its later stages were not run.

R17 (``r17_routed.rst``, routed picture ``r17_routed.png``, reports in
``r17/``) takes R14's netlist and detour-stage database through the global
route, detailed route, ECO and fill stages of commit 5ab18b7, then the full
sign-off command. Its DRC column counts the deck's markers; the drc check
failed only on its stale pending row.

R18 (``r18_slow_stages.rst``) is one ECO round of the flow of commit
12140a5 on R17's routed database: (h) the ECO stage's own extraction,
read with the flow's SDC.

R19 (``r19_release.rst``, routed picture ``r19_routed.png``, reports in
``r19/``) is the whole flow from a clean clone, by ``make route`` at commit
3fd9ade and ``make signoff`` at commit 12140a5 in the same clone, at 8
threads. Its DRC column counts the deck's markers (M2Fil.h).

R20 (``r20_carry_save.rst``) runs the carry-save correlator of branch
``correlator-csa`` at its commit a1e5eda: (i) the global-route stage's own
estimate. Its first attempt stopped in the detour stage on 142 overflowing
gcells; the row is the second attempt, through sign-off (reports in
``r20/``, routed picture ``r20_routed.png``).

R21 and R22 (``r21_r22_closure.rst``) take out the causes of R20's misses.
R21 was stopped in detailed routing; its row gives (i) the global-route
stage's own estimate. R22 is one ``make signoff`` from a clean clone at 8
threads, routed picture ``r22_routed.png``, reports in ``r22/``: (j) its
clk_conv figure is the ECO database's, timed in the func mode with the
stage's own extraction, since sign-off reports the worst over both clocks.
Its DRC column counts the deck's markers (M2Fil.h).

R23 (``r23_return_link.rst``) adds the return link's skid register, the
shaped fill of thin windows and two flow fixes; it started from an empty
build folder at 8ecbc72, stopped in global routing (RSZ-3006), went on from
the global-route stage at 0be7fd8 in the same build folder, and crashed in
the detailed router during the ECO stage's first round: (k) the extracted
routed database before repair, worst over both clocks, with the flow's own
extraction; its hold is the same database's.

R24 to R26 (``r24_eco_port_fences.rst``) try the port fences and the ECO
stage's chain removal: (l) the final figure of the global-route stage's
setup repair, on global-routing parasitics (R26's stage: -0.089 ns at the
same point, -1.066 ns in the stage's report after hold and antenna repair). R24 (clean clone, 8 threads) was cut off
in global routing when its machine was shut down; R25, the same flow from
a clean clone, stopped there with GRT-0232 in antenna repair. R26 is one
``make signoff`` from a clean clone of 1094c15 (no port fences) at 8
threads with an empty build folder and a fresh HOME, R25 running beside it
up to its stop; reports in ``r26/``, routed picture ``r26_routed.png``.

R27 and R28 (``r27_eco_stages.rst``) add the second and third ECO stages:
(m) each continues R26's build folder in a clean clone of its commit, so
the stages up to the ECO stage are R26's (their inputs are unchanged) and
only the new stages, the finishing stages and the sign-off command ran.
R28's stages ran at 26c94e4, and its clone moved to 2b941de, which only
takes the setup row out of ``signoff/pending``, before the sign-off
command ran. R28 is the first run with SIGNOFF PASS; reports in ``r28/``,
routed picture ``r28_routed.png``.

``signoff.csv`` is written by the sign-off command's ``--record`` option,
which ``make signoff`` passes, and holds the main figures of run R28. The
command's record check compares later runs with it.

R29 to R34 (``r30_wire_rc.rst``). R29, one ``make signoff`` of 2b941de
from an empty build folder, was stopped by the end of its session in
detailed routing; its second invocation on the same folder was ended by
mistake in its ECO stage. R30 to R34 run the flow with the wire RC fitted
to R26's routed block: (n) the stage's own report on placement parasitics
with the fitted RC, which reads more pessimistic than the platform's
figures of the rows above. R30 and R32 stopped in the global-route stage
with ODB-0372 (a pin swap on a load of a held net); R31, a clean run of
c036558, was stopped in its tree stage since it would have stopped as
R32 did; R32 and R34 ran on copies of R30's build folder up to the detour
stage (not clean runs). R33 is a clean run of 5d7f2b7, stopped in
detailed routing after its stages had matched R34's. (o) R34's routed
database before any ECO repair, with the flow's extraction and SDC at the
slow corner (R26's routed database gave -1.966 ns the same way). (p) The
ECO stage's own extraction after its round 0, worst over both clocks
(R26: -0.642 ns); the end of its session stopped R34 in the routing of
round 1. R35 ran 7f58cbc's global-route stage on a copy of R34's build
folder up to the detour stage and was stopped by the same session end in
the stage's antenna repair; it has no end figures and no row.

R36 (``r36_clean_run.rst``): (q) one ``make signoff`` from a clean clone
of 1c32fb5 (the flow of R30 to R35 at 14 threads) with an empty build
folder and an empty HOME, 4 hours 49 minutes in all; SIGNOFF PASS, the
first from a clean checkout. Its global route left 35 gcells over before
detailed routing, which routed them with no violation. Reports in
``r36/``, routed picture ``r36_routed.png``.

R37 (``r37_rtl_repairs.rst``): the RTL of f7e5b7b with its eight repairs,
one ``make signoff`` in a new clone, stopped once in the global-route stage
by ODB-0372 and started again from the detour database at defabc3. (r) The
ECO stage's own extraction of the routed block, before round 0, worst over
both clocks, and hold over the corners; the run was stopped by hand in
the ECO stage's round 0.

R38 (``r38_clock_root.rst``): the RTL of R37 with the flow of bbb3fe3
(the tree stage's split of port-driven clock nets), one ``make signoff``
in a clean clone on a copy of R37's build folder, so that synthesis ran
again (``synth.v`` byte-identical) and the stages from the tree on ran
anew on R37's placement. (s) The ECO stage's own extraction after its
three rounds, worst over both clocks, and hold at the fast corner
(routed before round 0: -0.832 and -0.222 ns; after round 0: -0.687 ns).
The run went on from there at 9025836 (the second ECO stage's useful-skew
step) and had not reached the sign-off command when this row was written.

R39 (``r39_new_layout.rst``): the RTL of 559fd42 (the repairs of f7e5b7b
and the set loader's mend) with the useful-skew step in the tree stage, one
``make signoff`` in a clean clone from an empty build folder. (t) Sign-off's
slow corner, one input endpoint; the flow's last extraction read
+0.033 ns and +0.025 ns of hold. Sign-off also fails the grid (the
useful-skew cells' supply pins on no net) and clock-pin slew, and cannot
run IR drop; its DRC had not ended when the session that ran it ended, so
R39 has no DRC verdict.

R40 (``r40_signoff_eco.rst``): R39's layout taken on by a fourth ECO stage
(supply pins of held cells, clock leaf nets split by cloning their driver,
port budgets placed after the SPEF is read), in ``make signoff`` on a copy
of R39's build folder with the flow of c3ccd06. (u) Sign-off, slow corner,
func mode; hold at the fast corner. SIGNOFF PASS; the views' read-back
failed at the slow corner (model 0.110 ns ahead of the netlist at
``rsp_valid``, tolerance 0.10 ns) and passes with the views rebuilt at
4d48374 (+0.038 ns).
