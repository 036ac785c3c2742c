..  ==========================================================================
..  r40_signoff_eco.rst    Run R40: fourth ECO stage on R39's routed database
..  ==========================================================================

=====================================================================
Run R40: the repaired RTL signed off after a fourth ECO stage
=====================================================================

Run R40 takes R39's layout of the repaired RTL (commit 559fd42, the
eight repairs of f7e5b7b and the set loader's mend) to sign-off. It adds
one stage after R39's third ECO stage, ``flow/eco_signoff.tcl``
(``15_eco``, settings in ``flow/eco_signoff.mk``), for the three causes
of R39's sign-off misses (``r39_new_layout.rst``, section 2):

- every cell's VDD and VSS pins are tied by name, held cells included,
  since ``global_connect`` leaves a dont_touch cell untied (the
  useful-skew cells of the tree stage);
- register leaf clock nets with a clock pin over the tree's slew budget
  (``CLOCK_SLEW_MAX``, 0.15 ns at the slow corner) on the extracted
  parasitics are split by cloning their driver (``flow/clock_split.tcl``),
  and the split is legalized, routed and extracted before repair;
- the stage reads the SPEF before the SDC, so that ``at_mean_arrival``
  places the port budgets on the register that sign-off chooses, and its
  repair round times the ports as sign-off does.

1 How the run was made
======================

R40 is ``make signoff`` in a clone of main under ``/work/r40``, with an
empty HOME, at 14 threads, on a copy of R39's build folder. The content
stamps of every stage up to the third ECO stage matched R39's inputs
(the useful-skew step's supply tie of 9000a05 was taken back for that,
since the new stage ties every cell), so those stages were not run again;
the fourth ECO stage, the finishing stage, the GDS and its fill, the
sign-off command, the views and the own checks ran. It took four starts:

1. At 0c47230 the build reran synthesis, because the synthesis stamp held
   the RTL's absolute paths and the clone's path differed from R39's. It
   was stopped within a minute, before ``synth.v`` was written, and R39's
   synthesis folder was copied back. Commit a6c1dac writes every stamp's
   paths from the checkout's root; R39's synthesis stamp was rewritten in
   that form by hand, with its content and date kept.
2. At a6c1dac the new stage stopped on its first supply tie (ODB-0369: a
   held cell refuses the edit). The next commit lets a held cell go while
   its pins are tied.
3. With that mend the stage stopped in design repair (EST-0104), since the
   split ran inside a repair round and the new nets had no parasitics.
4. At c3ccd06 the split is committed on its own before the repair rounds,
   and the run went through. It started at 16:04 UTC on 2026-12-28.

The stages up to ``14_eco`` are therefore R39's, made from a clean clone
of 559fd42 with an empty build folder (``r39_new_layout.rst``, section
1). No run has built c3ccd06 from an empty build folder.

2 The fourth ECO stage
======================

Figures from the stage's log (``runs/r40/eco_signoff_excerpt.txt``), at
the slow corner on the flow's own extraction:

.. table:: R40's fourth ECO stage

   ======================  ================================================
   Step                    Result
   ======================  ================================================
   Start                   16 supply pins tied (VDD and VSS of the eight
                           useful-skew cells); setup -0.060 ns, one endpoint
                           (``cmd_data[1]`` to ``u_command/word_addr[1]``,
                           the sign-off figure of R39); hold +0.025 ns
   Pins over 0.15 ns       11 register pins on 4 nets, 3 SRAM pins (left
                           alone); the branch net ``clknet_5_29_0_clk_conv_regs``
                           (one register at 0.158 ns) left alone
   Split                   6 clones of ``sg13g2_buf_16`` on the leaf nets of
                           ``g_register[13]``, ``[25]`` and ``[27]``; 39 cells
                           new or moved, 61 nets routed again, 0 DRC
                           markers after 4 router iterations;
                           setup -0.062 ns, hold +0.024 ns
   Round 0                 125 cells new, resized or moved, 242 nets
                           routed again; setup +0.047 ns, hold +0.024 ns,
                           no slew or load violation; no second round
   End                     4 clock pins over 0.15 ns: the branch net's
                           register (0.158 ns) and three SRAM pins
                           (0.153 to 0.164 ns)
   Time                    3,640 s; then finishing 75 s, GDS 16 s, fill
                           856 s
   ======================  ================================================

The stage's supply check is seen failing on a bad input:
``runs/r40/probe_tie_bad.tcl`` runs its ``tie_supplies`` on R39's
``14_eco`` database with VSS left out of ``ECO_SUPPLY_PINS``, and it
stops on the eight VSS pins left on no net
(``runs/r40/probe_tie_bad.txt``).

3 Sign-off
==========

The sign-off command ran from 17:21 to 19:05 UTC (about 98 minutes, DRC
the last at 5,850 s) and gave **SIGNOFF PASS hakeon_iqc: 29 passed**
(not applicable: frozen, rebuilt, levels, faults, record;
``runs/r40/signoff_summary.txt``). Its figures are in the results tables
``runs/r40/results.rst``, written by ``make results RUN=R40`` from its
folder and the run's reports.

.. table:: R40's sign-off against R39's misses

   ===========  =====================================  ==========================================
   Check        R39                                    R40
   ===========  =====================================  ==========================================
   grid         16 supply pins on no net               7 of 7 items pass
   ir           could not run                          VDD 14.0 mV (1.29%), VSS 13.2 mV (1.22%)
   slack        setup -0.060 ns (``cmd_data[1]``)      setup +0.048 ns (clk_core, into the
                                                       aligner's ``ref_i[21]``), ``cmd_data[1]``
                                                       +0.085 ns; clk_conv +0.067 ns; hold
                                                       +0.026 ns (fast)
   clocks       clock-pin slew 279.32 ps (typical)     106.63 ps at
                                                       ``u_precorrector1/prod_re[17]``
   ===========  =====================================  ==========================================

The views were built from the final database. Their read-back failed at
the slow corner, and ``make views`` stopped there: the slow Liberty model
reached ``rsp_valid`` from ``clk_core`` at 4.807 ns (late) and 4.174 ns
(early), the netlist with the slow SPEF at 4.917 and 4.273 ns, that is
0.110 and 0.099 ns apart against the project's tolerance of 0.10 ns. The
typical and fast comparisons, which the stop skipped, were run afterwards
by hand with the same two steps of ``flow/views.tcl``: typical -0.045 ns
and -0.041 ns, fast -0.011 ns and -0.011 ns. R36's models were 0.016 ns
early at slow and 0.021 and 0.023 ns late at typical and fast.

A probe of the latest path at slow (``runs/r40/probe_views_arc.tcl``,
output ``runs/r40/probe_views_arc.txt``) gives the same port delay in both
reads (0.253 ns in the model's top, 0.238 ns in the netlist) and puts the
difference inside the block: 4.554 ns from ``clk_core`` to ``rsp_valid`` in
the model, 4.679 ns in the netlist. The model's arc is a table of output
load only, written from the func SDC without driving cells, so it was
characterized with an ideal edge at ``clk_core``; in the netlist the
driving cell gives the port 0.336 ns of slew, since the port drives its
two loads, ``clock_split_1`` and ``delaybuf_68_clk_core``, over 205.7 fF
(since R38 the tree stage's split takes port-driven clock nets). Commit
4d48374 measures each clock port's transition with its driving cell at each
corner when the func SDC is written, and writes the models with it
(``flow/views.tcl``). ``make views`` at 4d48374 in R40's clone rebuilt all
13 views from the final database and read them back
(``runs/r40/views_check.txt``): model minus netlist at ``rsp_valid``
+0.038 and +0.034 ns at slow, +0.034 and +0.030 ns at typical, +0.030 and
+0.027 ns at fast, within the tolerance, with the model on the late side.
The same path shows the output register ``u_command/rsp_valid``
(``sg13g2_sdfrbpq_1``) driving 0.216 pF to the port buffer ``output38588``
with 1.358 ns of slew (output slack +0.128 ns at slow).

The own checks ran after the views (the ``signoff`` target runs them even
when the views fail): ``check-targets`` passes but for the starting
utilization, 54.83% (OPEN, listed; ``runs/r40/check_targets.txt``), with
decap 14.11%, 120 spare groups at 1.90% and every cell within 140.8 um of
one, and every supply pin on its net; ``check-keepout`` and
``check-density`` pass (``runs/r40/check_density.txt``); ``check-clocks``
is OPEN on 62 items, listed as ``clock_budget``
(``runs/r40/check_clocks.txt``: clk_core mean 3.066 ns, clk_conv
2.080 ns); the scan shift moves 9,461 flops through all 8 chains and the
reset simulation finds 8 of 8 control outputs known; every ``-bad`` twin
was rejected. The ``signoff`` target ended in failure, naming the views.

The routed picture is ``runs/r40_routed.png``, drawn by
``flow/layout_image.py`` from R40's ``final.def``.

4 What R40 leaves open
======================

- The views of R40 that pass their read-back were built by ``make views``
  at 4d48374 after R40's ``make signoff``, not by that run itself.
- The ``clk_core`` port drives 0.2 pF (0.336 ns of slew at slow with its
  driving cell), and ``u_command/rsp_valid`` drives 0.216 pF with
  1.358 ns of slew; both pass sign-off.
- R40 is not a run from an empty build folder: its first stages are R39's,
  taken over by their content stamps. A ``make signoff`` of c3ccd06 or
  later from an empty build folder has not been made.
- The fourth ECO stage left four clock pins over the tree's budget of
  0.15 ns at the slow corner: three SRAM clock pins (0.153 to 0.164 ns),
  which it leaves alone, and ``u_precorrector1/prod_re[17]`` (0.158 ns) on
  a branch net. Sign-off's limit at the typical corner is met.
- R40's clone holds one file with a name of unprintable bytes in its top
  folder after the fourth ECO stage, as R36's ECO rounds left three; its
  cause was not traced.
