..  ==========================================================================
..  r39_new_layout.rst    Run R39: layout of the repaired RTL with the set-load mend
..  ==========================================================================

=============================================================
Run R39: layout of the repaired RTL with the set-load mend
=============================================================

Run R39 lays out the RTL of commit 559fd42: the eight repairs of f7e5b7b
and the set loader's mend (a load that a converter reset overlaps is
dropped, and an open request is withdrawn while the converter domain is in
reset). Its flow puts the useful-skew step of ``flow/useful_skew.tcl`` in
the tree stage, after the tree and ahead of its repair, instead of in the
second ECO stage. It is one ``make signoff`` in a clean clone of 559fd42
under ``/work/r39`` with an empty build folder and an empty HOME, at 14
threads, started at 09:03 UTC on 2026-12-28. At 10:05 UTC, during the
tree stage, the clone was moved forward to 5d55d56 by ``git pull
--ff-only``, so that the sign-off command reads the testbench with the
``reset_conv_load`` test. Between 559fd42 and 5d55d56 only documents,
``scripts/clock_report.tcl`` and the testbench changed, none of which a
flow stage reads or a stage stamp hashes.

1 Stage figures
===============

The table gives each stage's time (``runs/r39/runtimes.txt``) and the
flow's own timing at the slow corner (``runs/r39/stage_figures.txt``).

.. table:: R39's stages

   ===========  ========  =========================================================
   Stage        Time      Figures
   ===========  ========  =========================================================
   Synthesis    191 s     86,445 cells before buffer removal (R38: 86,423)
   Global pl.   575 s
   Legal pl.    348 s
   Tree         2,288 s   four delay cells and buffers ahead of the 20 gain-shift
                          registers; clk_core -0.393 ns (14), clk_conv -0.056 ns (4)
   Detour       727 s
   Global rt.   1,114 s   clk_core -0.123 ns (14), clk_conv +0.115 ns; 0 gcells over
                          (R38: -0.842 ns)
   Detailed     3,158 s
   ECO          4,900 s   routed -3.333 ns and -0.098 ns of hold, 13 slew and 7 load
                          violations; round 0 -0.907 ns, round 1 +0.033 ns setup,
                          +0.025 ns hold, no slew or load violation
   Second ECO   288 s     started at +0.033 ns; no round
   Third ECO    226 s     started at +0.033 ns; no round
   Finishing    121 s     then the GDS (17 s) and its fill (941 s)
   ===========  ========  =========================================================

2 Sign-off command
==================

The sign-off command started at about 13:20 UTC. When this record was
written (14:40 UTC) it had reported every check but DRC
(``runs/r39/signoff_log_excerpt.txt``), and three checks had failed and
one could not run. The views and the own checks had not run.

.. table:: Misses of R39's sign-off so far

   ===========  ============================================================
   Check        Item
   ===========  ============================================================
   grid         16 supply pins on no net: VDD and VSS of the eight cells
                of the useful-skew step
   ir           cannot run, since the current of those eight cells cannot
                be counted without their supply nets
   slack        setup -0.060 ns in the func and mbist modes at the slow
                corner, ``cmd_data[1]`` to ``u_command/word_addr[1]``, one
                endpoint; the flow's last extraction read +0.033 ns
   clocks       clock-pin slew 279.32 ps at the typical corner against
                150 ps, 6 of 9,461 pins, the worst at
                ``u_stat_store/u_solver/g_register[13].value[16]``
   ===========  ============================================================

Causes as read so far:

- **Supply pins.** ``insert_useful_skew`` marks each new cell dont_touch,
  and the tree stage's ``global_connect`` after it leaves those cells
  unconnected. On R38's second-ECO database a version of the step that
  tied each new cell's VDD and VSS itself left its own cells tied and the
  ten of R38's own stage not (``runs/r39/probe_supply_pins.txt``).
- **Clock-pin slew.** The six pins are on two solver register banks'
  gated leaf nets, read on R39's 14_eco database with its extracted
  parasitics (slow corner; ``runs/r40/eco_signoff_excerpt.txt``):
  ``g_register[13]`` (``value[16]`` 0.337 ns, ``value[2]`` 0.328 ns,
  ``value[7]`` 0.199 ns) and ``g_register[25]`` (``value[19]`` 0.253 ns,
  ``value[2]`` 0.253 ns, ``value[13]`` 0.243 ns). The net of
  ``g_register[13]``, for one, has an ``sg13g2_buf_16`` at (216, 985) um
  driving six registers from x 56 to 473 um and y 962 to 1,094 um with
  0.275 pF of wire (``runs/r39/probe_clock_slew.txt``). The tree stage's
  split of far loads did not take these nets because it splits only a net
  with a load beyond ``CLOCK_SPLIT_REACH`` (300 um) of its driver, and the
  farthest load of each lies within about 270 um, on either side of the
  driver.
- **Port path.** Each port's delay is placed on the register nearest to
  the clock's mean arrival, measured when the SDC is read
  (``at_mean_arrival``). The ECO stages read the SDC before the extracted
  SPEF, so they measured the mean without wire parasitics and timed the
  port from another register: read with the SDC after the SPEF, as the
  sign-off command reads it, R39's 14_eco database gives -0.060 ns on
  ``cmd_data[1]`` to ``u_command/word_addr[1]``, the sign-off figure.

These readings were made after the first version of this record, which
called the six pins one leaf net and left both causes unread. The supply
pin mend that this record first named (in ``flow/useful_skew.tcl``) was
taken back before any run used it; run R40 (``r40_signoff_eco.rst``)
mends all three on R39's routed database instead.

The layout picture of R39 has not been made, and no R39 figure enters the
README's table of targets.
