..  ==========================================================================
..  r36_clean_run.rst    Run R36: clean make signoff of the fitted-RC flow
..  ==========================================================================

=====================================================
Run R36: clean ``make signoff`` of the fitted-RC flow
=====================================================

Run R36 is one ``make signoff`` in a clean clone of commit 1c32fb5, from an
empty build folder (a link to a new folder under ``/var/cache``) with an
empty HOME, started at 07:23 UTC on 2026-12-27, with nothing else running
on the machine beside it but the probe of section 3. Commit 1c32fb5 is the
flow of commits fcb06d3 (fitted wire RC, design review C22), c036558 and
5d7f2b7 (C23) and 7f58cbc (C24) at 14 threads instead of 8; the commits
after it up to the one that records this run change documents only.

1 Stage times and figures
=========================

.. table:: R36's stages (``build/hakeon_iqc/logs/runtimes.txt``)

   ===========  ========  =========================================================
   Stage        Time      Figures (flow's own timing, slow corner)
   ===========  ========  =========================================================
   Synthesis    124 s
   Floorplan    23 s      floorplan, macros, pins, power grid and scan together
   Global pl.   311 s
   Legal pl.    186 s
   Tree         1,060 s   clk_core -1.522 ns (41), clk_conv +0.085 ns (as R30)
   Detour       945 s     3 gcells over; database the same file as R30's and
                          R33's (``cmp``)
   Global rt.   2,306 s   setup repair -2.918 to -0.870 ns (38); slow-stage step
                          136 stages, 94 sized, 47 buffered; hold +0.053 ns;
                          stage report clk_core -0.454 ns (30), clk_conv
                          -0.247 ns (2); 35 gcells over (limit 100)
   Detailed     2,164 s   no violation; no antenna violation after repair;
   route                  7,097,910 um of wire
   ECO          4,347 s   -1.748 to +0.011 ns in three rounds (section 4)
   Second ECO   173 s     started at +0.011 ns, hold +0.021 ns, no violation;
                          no round
   Third ECO    142 s     started with no failing endpoint; no round
   Finishing    62 s      fillers, GDS; then the fill of the GDS
   ===========  ========  =========================================================

The stages up to the detour stage gave the same figures as R30's and R33's
at 8 threads, and the detour database is the same file, so the thread
count changes nothing before global routing. The global-route stage's
figures up to the slow-stage step are R34's and R35's; the step's figures
are R35's.

2 Global route against routed
=============================

The global-route stage's last estimate (after hold and antenna repair, on
global-route parasitics) read -1.62 ns (R34, without the slow-stage step:
-1.24 ns), and its placement-parasitics report -0.454 ns (R34: -0.679 ns).
The routed block read -1.748 ns in the ECO stage's first extraction
(R34: -1.328 ns), with -0.138 ns of hold and 12 slew and 10 load
violations. The slow-stage step before routing did not carry through to
the routed block; section 3 gives the paths.

3 Worst routed paths
====================

Probe ``runs/r30/probe_paths.tcl`` read R36's routed database with its own
extraction at the slow corner (flow SDC, func and test paths together) at a
lower priority beside the ECO stage (listing
``runs/r36/probe_paths_r36_routed.txt``; the "routed -1" column is the
probe's failed read of the wire length, not a figure, and the probe stopped
with STA-2204 on its 15th path, a clock gate's GATE pin, after listing 14).
The ten worst endpoints are all the solver's ``shifted_held`` (-1.787 to
-1.427 ns): STAT read registers (``u_stat_store/g_macro[2].u_sram/
read_data[27]``, Q at 6.03 ns) through the STAT read-data multiplexer
(``_2567_``, 0.93 ns into ``stat_read_data[123]``) and 24 stages of the
solver's shifter into ``shifted_held[4]``, the family of R28's last path.
R34's worst, the solver's ``blk_taken`` into ``u_capture_reader/state``,
is not among them. After those ten the next endpoint is at -0.025 ns.

4 ECO stage
===========

.. table:: ECO stage of R36 (the flow's own extraction, slow corner)

   ===============  ===========  ======  ====================  ======================
   Point            Setup WNS    Hold    Slew, load pins over  Cells changed, nets
   ===============  ===========  ======  ====================  ======================
   Routed           -1.748 ns    -0.138  12, 10                n/a
   Round 0          -0.077 ns    +0.009  1, 0                  818, 1,485
   Round 1          +0.014 ns    +0.018  0, 0                  296, 535
   Round 2          +0.011 ns    +0.021  0, 0                  48, 88
   ===============  ===========  ======  ====================  ======================

The slow-stage step of the rounds found 156, 19 and 2 stages (sized 123,
13 and 1; buffered 46, 9 and 1). Round 2 ran for the hold margin
(+0.018 ns against +0.02 ns). The second and third ECO stages found
nothing to repair and ran no round; R26 needed all three stages and still
ended at -0.213 ns, R28 at +0.0043 ns after them.

5 Sign-off
==========

The sign-off command (``signoff run signoff/hakeon_iqc.toml -j 14
--record``, started by ``make signoff`` after the fill of the GDS) ended
at 11:51 UTC with

.. code-block:: text

   SIGNOFF PASS hakeon_iqc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

(its check lines in ``runs/r36/signoff_summary.txt``; DRC took 3,630 s of
the command's time). ``make signoff`` then built the 13 views and read them
back, and ran the own checks and their ``-bad`` twins; it ended at
12:13 UTC, 4 hours 49 minutes after its start, without a failed target.

.. table:: R36's sign-off figures (sign-off command, unless named)

   ===============================  ============================================
   Figure                           R36
   ===============================  ============================================
   Setup, slow, func and mbist      +0.0115 ns, clk_core: STAT1 read register
                                    ``read_data[43]`` into the solver's
                                    ``shifted_held[4]``
                                    (``runs/r36/worst_setup_clk_core.txt``);
                                    clk_conv +0.0141 ns (``bb1_valid`` into
                                    ``u_precorrector1/u_sample_gate``)
   Setup, typical and fast          +1.356 ns, +2.091 ns (all path groups)
   Hold, slow, typical, fast        +0.133, +0.070, +0.023 ns
   Port skew, slow                  clk_core 0.171 ns, clk_conv 0.360 ns (at
                                    most 0.5 ns)
   Clock slew, typical              143.98 ps (at most 150 ps)
   Electrical                       28 of 28 items, no pin over at any corner
   Static IR drop, workload         VDD 1.31% (14.1 mV), VSS 1.21% (13.0 mV),
                                    at most 1.6%
   Power, workload, slow            71.71 mW (clock 27.57 mW, macros 6.45 mW)
   DRC, LVS, antennas               clean
   Cells                            79,831 logic cells, 107,607 placed
   Wire                             7,095,318 um, 749,521 vias
   Views read back                  netlist setup +0.011, +1.358, +2.091 ns;
                                    model against netlist at ``rsp_valid``
                                    -0.016, +0.021, +0.023 ns (late), within
                                    0.10 ns
   ``check-targets``                44 of 45 pass; starting utilization
                                    54.82% OPEN (listed)
   ``check-clocks``                 OPEN, 66 items (listed): clk_core mean
                                    3.390 ns, clk_conv 2.202 ns (slow)
   ``check-density``                24 windows and the chip within the limits
                                    on every layer
   Scan shift, reset                8 chains, 9,482 flops; 8 of 8 outputs known
   ===============================  ============================================

The results tables of the hand-off are ``runs/r36/results.rst``, written
by ``scripts/results_tables.py`` from R36's sign-off folder and reports;
the own checks' reports are ``runs/r36/check_targets.txt``,
``check_clocks.txt`` and ``check_density.txt``, and the routed picture is
``runs/r36_routed.png``. The IR drop map ``runs/r36_ir_map.png`` was
written afterwards by ``scripts/ir_map.py`` (``make ir-map``) from R36's
sign-off folder; it gave the same worst drops as the sign-off command
(VDD 14.1 mV at 1239.6, 763.1 um; VSS 13.0 mV). ``runs/signoff.csv`` now holds R36's figures,
written by the command's ``--record`` option.

R36 is the first run in which one ``make signoff`` from a clean checkout
gave SIGNOFF PASS with the own checks passing, apart from the two own
items listed as open (the starting utilization and the clock budget).

6 What R36 leaves open
======================

- **Setup margin.** 11.5 ps at the slow corner on the STAT read path into
  the solver's shifter, and 14.1 ps on ``bb1_valid`` into the converter
  clock's sample gate. A top-level clock uncertainty above the block's
  0.218 ns takes them away.
- **Clock slew** of 143.98 ps at the typical corner against 150 ps, and
  52 tree pins over 0.15 ns at the slow corner in the own clock report
  (worst 0.638 ns at the root's input buffer ``wire41735``).
- **Routed against estimated.** The global-route stage's last estimate
  read -1.62 ns and the routed block -1.748 ns; the ECO stage's rounds, not
  the stages before routing, closed setup. The slow-stage step in the
  global-route stage changed which paths are worst after routing (section
  3) but not the routed figure.
- **Stray files.** The ECO stage's incremental global routing left three
  congestion reports in the clone's top folder under names of unprintable
  bytes (written at 10:01 and 10:22 UTC, the ECO rounds); their cause in
  the flow or the tool was not traced, and nothing reads them.
