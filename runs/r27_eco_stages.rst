..  ==========================================================================
..  r27_eco_stages.rst    Runs R27 and R28: second and third ECO stages
..  ==========================================================================

=================================================
Runs R27 and R28: second and third ECO stages
=================================================

Run R26 (``r24_eco_port_fences.rst``) ended at -0.213 ns of setup at the
slow corner, on 14 func endpoints, after the ECO stage's three rounds had
gone -1.943, -0.642, -0.366 and -0.213 ns. This record gives run R27 (a
second ECO stage with further rounds), two trials of taking out detour
buffers on the failing paths, and run R28 (a third ECO stage that does so).

Both runs continue R26's build folder: the build folder of R26 was copied,
and ``make signoff`` ran in a clean clone of the new commit. The content
stamps of every stage up to the ECO stage matched (only their path names
were changed from R26's clone to the new one, with their dates kept), so
those stages did not run again and their databases are R26's, built from
commit 1094c15 in R26's clean ``make signoff``. These are therefore not
runs from a clean checkout; section 5 says what that leaves open.

1 Run R27: second ECO stage (commit 2b49c6e)
============================================

Commit 2b49c6e adds a stage after the ECO stage (``flow/eco_more.tcl``,
``flow/eco_round.tcl``, ``flow/eco_more.mk``): the ECO stage's round
(design repair, slow stages sized or buffered on the extracted parasitics,
setup and hold repair by sizing and swapping, legalizing, the changed nets
routed again, extraction) for up to three more rounds, with setup repair
aimed at +0.05 ns instead of 0, since the routing of each round gave back
part of what its repair reported. R26's worst path had a slow stage,
``u_stat_store/u_solver/_16001_`` (``sg13g2_o21ai_1``, 69 fF, 1.07 ns of
slew), that came up only in the extraction after the last round, so no
round had seen it.

.. table:: Second ECO stage of R27 (the flow's own extraction, slow corner)

   ===============  ===========  ============  =========  ======  ======================
   Point            Setup WNS    Setup TNS     Failing    Hold    Cells changed, nets
   ===============  ===========  ============  =========  ======  ======================
   Start (R26)      -0.213 ns    -1.002 ns     15         +0.023  n/a
   Round 0          -0.196 ns    -0.821 ns     10         +0.023  259, 572
   Round 1          -0.210 ns    -0.655 ns     7          +0.024  74, 147
   Round 2          -0.210 ns    -0.614 ns     7          +0.024  25, 49
   ===============  ===========  ============  =========  ======  ======================

Round 0 buffered ``_16001_`` (``eco_stage_313``) and took the STAT read
path into ``shifted_held`` off the top, and the converter clock met. The
worst path did not move in rounds 1 and 2: it is the solver's
``read_index_b[3]`` to ``target_word[20]``, whose stages all take 0.1 to
0.26 ns. The stage took 3,821 s.

Sign-off of R27 (its ``make signoff`` at 8 threads: the stage ended at 20:36 UTC, the
filled GDS at 20:50, the sign-off command at 22:03 and the views and own
checks at 22:24):
``SIGNOFF OPEN hakeon_iqc (not signed off): 28 passed; open: slack``. It is
the first sign-off run to read the pending list without R22's clocks row,
and the clocks check passed all 21 items. Setup -0.210 ns in func and
mbist (7 endpoints, 0.614 ns in all), clk_conv met, hold +0.028 ns (the
worst corner), DRC, LVS, IR drop, electrical, gate-level BIST, RTL check,
equivalence, bench, coverage and mutants passed. The views were built and
read back (models -0.046, -0.003 and +0.011 ns from the netlist at
``rsp_valid``, slow, typical and fast). The own checks passed except
``check-clocks`` (62 items; clk_core mean insertion 3.189 ns) and the
starting utilization (54.82%, open).

2 The cause: routes locked round congestion
===========================================

Each of R27's failing paths carries runs of detour buffers. The detour
stage buffers a net along its global route when the route is over 1.5
times the straight distance, and where the global route went round the
congested solver area the buffers then hold the detour through detailed
routing. Locations in R26's ECO database (um):

.. table:: The worst path of R27, ``read_index_b[3]`` to ``target_word[20]``

   ===========================  ===================  =========================================
   Part                         Buffers              Route
   ===========================  ===================  =========================================
   ``rebuffer39190`` to
   ``place34923``               ``detour_792`` to    (659, 1145) by (806, 900), (1548, 1210)
                                ``detour_799``       and (101, 1463) to (96, 1088): 3,725 um
                                                     through the buffers for 613 um, 1.3 ns
   ``place29789`` to
   ``_24352_``                  ``detour_1765`` to   (143, 1013) by (79, 1361), (1454, 1561)
                                ``detour_1773``      and (821, 930) to (622, 1051): 4,030 um
                                                     for 483 um, 1.55 ns
   ``place28962`` to
   ``target_word[20]``          ``detour_1740``,     1,351 um for 610 um
                                ``detour_1741``
   ===========================  ===================  =========================================

Setup repair in the ECO rounds only sizes and swaps, so it cannot shorten
these routes. The same pattern holds beyond the failing paths: on the
paths below +0.15 ns in R26's ECO database, 46 runs of detour buffers
(397 buffers) take 1.5 to 14 times the straight distance, most of them
between the STAT read registers and the STAT logic, and from the
solver's result logic to output ports.

3 Trials of straightening (on R26's and R27's ECO databases)
============================================================

``flow/straighten.tcl`` takes such a run out by database edits before the
incremental routing window opens, puts new ``sg13g2_buf_8`` buffers every
400 um on the straight line from the driver to the path's load (moved
along the line off the macros), puts each load on the nearest stage, and
routes, extracts and reports as an ECO round does. Both trials ran as probe scripts outside the flow
at 6 threads.

- **Trial 1, R26's ECO database, paths below +0.15 ns:** 46 runs, 397
  detour buffers out, 65 placed. Detailed routing began at 7,573
  violations and stalled near 353 from its 6th iteration (351 at the 13th);
  it was stopped there, and its timing was not read.
- **Trial 2, R27's second-stage database, failing paths only:** 4 runs,
  26 detour buffers out, 3 placed. The three solver nets routed clean; the
  fourth, ``stat_read_data[71]`` from STAT1's read register to logic below
  STAT3, left 12 shorts to VDD and VSS on Metal5 over STAT3 (its straight
  line crosses the macro, where Metal5 carries the macro grid's straps),
  still 12 after 64 iterations. It was stopped in the detailed route that
  followed antenna repair (122 violations at that point), and its timing
  was not read.

The step now leaves alone a run whose straight line crosses a macro.

4 Run R28: third ECO stage (commit 26c94e4)
===========================================

Commit 77f7abd adds the third ECO stage (``flow/eco_straight.tcl``,
``flow/eco_straight.mk``): straightening on the paths below 0 ns with a
ratio of at least 2, then up to two ECO rounds while a miss remains.
Commit 26c94e4 puts the clock budget into ``signoff/pending`` (section 6).

.. table:: Third ECO stage of R28 (the flow's own extraction, slow corner)

   ===================  ===========  ============  =========  ======  ======================
   Point                Setup WNS    Setup TNS     Failing    Hold    Cells changed, nets
   ===================  ===========  ============  =========  ======  ======================
   Start (R27)          -0.210 ns    -0.614 ns     7          +0.024  n/a
   Straightened         -0.005 ns    -0.005 ns     1          +0.023  20, 42
   Round 0              -0.068 ns    -0.068 ns     1          +0.023  39, 88
   Round 1              +0.004 ns    0             0          +0.023  69, 150
   ===================  ===========  ============  =========  ======  ======================

The straightening took 3 runs (19 detour buffers out, 3 placed); the run
from ``u_stat_store/g_macro[1].u_sram/read_data[23]`` was left alone,
since its straight line crosses STAT3. Detailed routing of the 42 nets
reached 0 violations in its third iteration.

Round 0 left one endpoint, ``shifted_held[1]`` from the STAT1 read
register ``read_data[3]``, whose route through ``detour_459`` to
``detour_466`` (2.1 ns) crosses STAT3 in a straight line and so stays; the
slow-stage step of round 1 buffered and sized 14 stages on the paths below
+0.15 ns, among them ``_16198_`` (``sg13g2_o21ai_1``, 0.53 ns at 0.57 ns of
slew) on that path. The stage took 4,527 s (21:39 to 22:54 UTC), the
finishing, GDS and fill stages 713 s.

Before the sign-off command ran, the clone was moved to commit 2b941de,
which only takes the setup row out of ``signoff/pending`` (the stage's
+0.004 ns had been within 4 ps of sign-off's figure in R26 and R27; a
pending row under which nothing fails fails its check). The sign-off
command (8 threads, 23:07 UTC to 00:17 UTC, 70 minutes, DRC the last) gave

    SIGNOFF PASS hakeon_iqc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.0043 ns at the slow corner in func and mbist (clk_core;
clk_conv +0.058 ns), hold +0.095 ns (slow), +0.099 ns (typical) and
+0.028 ns (fast), no DRC marker, and LVS, antennas, routing, electrical
(28 of 28), IR drop, power, gate-level BIST, RTL check, equivalence, bench,
coverage and mutants passing. The summary is ``r28/signoff_summary.txt``,
the worst path ``r28/worst_setup_clk_core.txt``, the results tables
``r28/results.rst`` and the routed picture ``r28_routed.png``. The setup
margin is 4 ps: a later change anywhere on the STAT read paths into the
solver can take it away.

After the sign-off command, R28's ``make signoff`` built the 13 views and
read them back (Liberty models 0.046 ns early at the slow corner, 0.002 ns
early at the typical corner and 0.011 ns late at the fast corner, against
the netlist at ``rsp_valid``), and ran the own checks: ``check-targets``
passed every item but the starting utilization (54.82%, open, listed),
``check-keepout``, ``check-density`` (every window within its limits;
north-east Metal2 25.80%), the scan shift of all 8 chains (9,482 flops)
and the reset simulation (8 of 8 outputs known) passed, each ``-bad`` twin
was rejected, and ``check-clocks`` reported the budget as OPEN on 61 items
(clk_core mean insertion 3.188 ns, clk_conv 2.223 ns; SRAM clock pins 0.11
to 0.97 ns ahead; 41 tree pins over 0.15 ns), listed in
``signoff/pending``.The ``signoff`` target then ended
without a failure (00:38 UTC): the sign-off verdict was PASS, the views
were built, and every own check passed or reported only the items listed
in ``signoff/pending``.

5 What is open
==============

- R27 and R28 continue R26's build folder, so no single ``make signoff``
  from a clean checkout has produced their figures. The stages up to the
  ECO stage are R26's, whose inputs are unchanged at these commits.
- The detour stage still locks routes round congestion into place; the
  third ECO stage mends only the failing paths. The solver area's routing
  demand is the cause here as in R24 and R25 (port fences), and is not
  changed.
- ``flow/eco_round.tcl`` and ``flow/straighten.tcl`` each hold a copy of
  the ECO round's second half (decap, legalizing, routing, extraction), and
  ``flow/eco.tcl`` its original, so that each ECO stage's database stands
  while the next is added. They should become one procedure when the ECO
  stages are next rebuilt from the routed database.

6 Clock budget in the pending list
==================================

The clock budget has had three recorded attempts (clock wire figures and
layers in R07, ``r07_clock_trial.rst``; tree trials on R10's placement,
``r10_clock_trials.rst``; trunk trials on R14's placement,
``r14_clock_trunk.rst``, best clk_core 2.091 ns after the tree with 21 SRAM
pins outside their window). It now stands in ``signoff/pending`` under the
project's key ``clock_budget`` (with R26's figures at 26c94e4, and R28's
since R28), and
``scripts/clock_report.tcl`` reports a listed miss as OPEN (exit 0), a miss
that is not listed as FAIL, and a listed budget that passes as FAIL, as
the floorplan check does for its own items. The three cases were run on
R26's ECO database with the script of commit 26c94e4 at 2 threads:

.. table:: Clock report on R26's ECO database

   =========================================  ============================================  ====
   Case                                       Result                                        Exit
   =========================================  ============================================  ====
   Listed (a copy of the pending list)        ``clock report: OPEN, 62 items``              0
   Not listed (an empty list)                 ``clock report: FAIL, 62 items``              1
   Listed, limits widened to 10 ns            ``clock report: FAIL, every item passes but   1
                                              ... lists clock_budget, so the row must go``
   =========================================  ============================================  ====
