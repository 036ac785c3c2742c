..  ==========================================================================
..  r38_clock_root.rst    Run R38: the repaired RTL with the clock root split
..  ==========================================================================

=====================================================
Run R38: the repaired RTL with the clock root split
=====================================================

Run R38 lays out the same RTL as R37 (commit f7e5b7b's repairs, with the
testbench and shift-mode constraints of b58a157) with the flow of commit
bbb3fe3, whose tree stage splits the long clock nets that a port drives
(commit 571b2bb) and whose global-route and ECO repairs leave out pin
swaps and gate cloning (commit defabc3). It is one ``make signoff`` in a
clean clone of bbb3fe3 under ``/work/r38``, at 14 threads with an empty
HOME, started at 02:26 UTC on 2026-12-28. An earlier start under the same
name (clone of 0ac30f1, 01:19 UTC on 2026-12-28) was stopped in synthesis
and left nothing.

1 Course of the run
===================

The build folder began as a copy of R37's, so that the stages whose inputs
had not changed were not run again: ``make`` compares the SHA-1 of each
stage's inputs with the stamp that the stage left. Synthesis ran again,
because ``design.json`` had changed since R37 started (the testbench list,
which the synthesis stamp hashes), and wrote a ``synth.v`` byte-identical
to R37's; the floorplan to legal-placement stages then kept their stamps,
and the run went on from the tree stage, whose script had changed.

.. table:: Course of R38

   ===========  =================================================
   Time (UTC)   Event
   ===========  =================================================
   02:26        ``make signoff`` started; synthesis (165 s)
   02:29        tree stage started from R37's ``8_dpl.odb``
   03:02        tree stage done (1,950 s)
   03:15        detour stage done (758 s)
   03:35        global-route stage done (1,221 s)
   04:33        detailed routing done (3,462 s)
   05:49        ECO round 0 routed and extracted
   05:58        ECO round 1 started (146 cells new, resized or moved)
   06:52        ECO stage done after three rounds (8,389 s); its
                ``make`` stopped by hand before the second ECO stage,
                and ``make signoff`` started in a clean clone of
                9025836 on the same build folder, so that the second
                ECO stage runs with the useful-skew step (section 5)
   06:59        second ECO stage: useful-skew step, five delay cells
                and five buffers (``logs/13_eco.log``)
   07:20        second ECO stage, round 0 routed and extracted
   ===========  =================================================

2 Placement trials for the command block
========================================

Before R38 started, six trials on R37's databases tried to bring the
command block nearer its link pins (``runs/r38/placement_trials.txt``,
the flow change in ``runs/r38/link_fence.patch``, neither in the flow).

- **The whole block in a box at the west end** (3,167 cells at a density
  of 0.50 in a box of 357 x 359 um against the west edge): legalization
  failed on 95 cells (DPL-0036) that stood in the box, most of them the
  solver's register file. Placed again around the held block by an
  incremental global placement, the design's wire length rose from
  6.53e6 to 10.57e6 um; legalized with a wider displacement limit, from
  6.74e6 to 8.39e6 um (R37's own legalization: 5.64e6 to 5.85e6 um). The
  block's registers serve every unit, so the box lengthens their nets. A
  global placement with the block in an exclusive region gave critical
  messages in its timing-driven rebuffering (RSZ-2008) and was stopped.
- **Only the link's logic** (from each ``cmd_*`` input forward and each
  ``rsp_*`` and ``cmd_ready`` output backward to the first registers: 455
  cells, 138 of them registers and clock gates, in a box of 151 x 151 um
  over the pins): legalized wire length 6.16e6 um. With ideal clocks and
  no repair after the move, ``cmd_valid`` into ``u_command/word_addr``
  read +0.52 ns and ``rsp_data`` +1.44 ns, but the registers' own loops
  split across the block (``word_addr[15]`` through its increment logic
  -3.81 ns) and reset buffers that legalization moved out of the box left
  -4.23 ns of recovery; worst slack -4.23 ns against -1.85 ns without the
  box. Adding the registers' data and enable cones took 1,820 cells and
  -7.78 ns.

None of these was judged good enough to put into a run: R38 keeps R37's
placement, and the link paths are left to the tree, the global-route
repair and the ECO stage.

3 Stages
========

.. table:: R38's stages (``build/hakeon_iqc/logs/runtimes.txt``) against R37

   ===========  ========  ========  ==============================================
   Stage        R38       R37       Figures of R38 (flow's own timing, slow)
   ===========  ========  ========  ==============================================
   Synthesis    165 s     168 s     ``synth.v`` byte-identical to R37's
   Placement    (R37's)   986 s     as R37: clk_core -1.371 ns (140)
   Tree         1,950 s   2,380 s   clk_core -1.381 ns (30), clk_conv +0.085 ns;
                                    ``clock_split_1`` takes the far load of the
                                    ``clk_core`` port at 486, 1,031 um
   Detour       758 s     775 s     569 nets, 950 buffers (R37: 538, 837)
   Global rt.   1,221 s   1,425 s   setup repair -2.205 to -0.925 ns (22 left;
                                    R37 -3.429 to -1.677, 242); slow-stage step
                                    90 stages, 62 sized, 37 buffered; stage
                                    report clk_core -0.842 ns (29; R37 -0.913,
                                    113), clk_conv +0.018 ns; 0 gcells over
   Detailed     3,462 s   3,757 s   0 violations at the end
   route
   ECO          8,389 s   stopped   routed -0.832 ns setup, -0.222 ns hold, 0
                                    slew and 3 load violations (R37 -2.630,
                                    -1.164, 19 and 8; R36 -1.748, -0.138);
                                    round 0 changed 696 cells (R37 7,749) and
                                    gave -0.687 ns and +0.004 ns, no slew or
                                    load violation; rounds 1 and 2 (146 and
                                    71 cells) -0.686 and -0.680 ns, hold
                                    +0.004 ns
   ===========  ========  ========  ==============================================

The ECO figures are the stage's own extraction at the slow corner for
setup and the fast corner for hold (``logs/12_eco.log``).

On the global-route database (``runs/r38/probe_grt.txt``) the link paths
that R37 missed now meet or nearly meet: ``cmd_valid`` +0.572 ns (R37's
stage report -0.89 ns into ``u_command/word_addr``), ``cmd_data`` +0.824
ns, ``rsp_ready`` +0.709 ns, ``cmd_ready`` +1.437 ns, and ``rsp_data``
-0.121 ns. R38 has R37's placement, so R37's misses there came from the
stages after it (its tree, with the clock root's unbuffered 1.5 mm, and
the detour and repair steps that followed), not from the placement alone.

4 What is left: the aligner's gain shifts
=========================================

After ECO round 0 only 21 endpoints miss setup on the stage's extraction
(``runs/r38/probe_skew.txt``): the 20 bits of the aligner's four gain
shifts (``u_capture_reader/u_aligner/shift_kp_acquire``, ``shift_ki_acquire``,
``shift_kp_track``, ``shift_ki_track``, -0.20 to -0.69 ns) and the
solver's ``shifted_held[3]`` (-0.04 ns); the next endpoint is
``rsp_data[13]`` at +0.02 ns. Each shift register takes
``gain_shift(level, base)``, where ``level`` adds the two
``msb_index`` leading-one searches of ``tx_absum`` and ``lb_absum``
(``rtl/iqc_aligner.sv``): five chained 2:1 selections of halves, an add,
a subtract and a saturation, about 7 ns of logic in 35 stages at the slow
corner, which sizing alone does not shorten (round 0's setup repair: -0.832
to -0.671 ns before routing, round 1's: -0.685 to -0.680 ns). R36 met the
same RTL there, with another placement.

The paths out of the shift registers have +0.34 ns of setup slack (into
``integral_step``, through four ``sg13g2_buf_1`` in series, 1.2 ns), and
hold into them +0.45 ns at the fast corner. The 20 registers hang on five
leaf nets of the ``clk_core`` register tree with other loads.

A trial put a delay cell ahead of the 20 registers' clock pins, one for
each leaf net, on the same database without routing
(``runs/r38/probe_skew_trial.txt``): with ``sg13g2_dlygate4sd1_1`` the
paths into them read -0.424 ns and those out of them -0.014 ns, with
``sg13g2_dlygate4sd3_1`` -0.071 and -0.419 ns. Clock skew alone therefore
does not close them; it needs the paths out of the registers made faster
as well (the four ``sg13g2_buf_1`` in series are the first candidates),
and the trial has no hold figure.

5 What R38 leaves open
======================

- R38 had not reached the sign-off command when this record was written:
  its second ECO stage, with the useful-skew step, was in round 1 in the
  clone of 9025836 (synthesis ran again first, since the synthesis stamp
  hashes the RTL files by their absolute paths, which differ between
  clones), and the third ECO stage, the finishing stage, the fill, the
  sign-off command, the views and the own checks were still to run. Its databases stand in its build folder under
  ``/var/cache``; they are build products and are not in the repository.
- The aligner's gain shifts (section 4) are what the ECO rounds did not
  close. Commit 89dab93 gives the second ECO stage a first step that puts
  a delay cell (``sg13g2_dlygate4sd3_1``) and a buffer (``sg13g2_buf_8``)
  ahead of the 20 registers' clock pins, one pair for each of their five
  leaf nets (``flow/useful_skew.tcl``), before the round's repair. On
  R38's ECO database after round 0, unrouted, it read -0.01 ns into the
  registers, -0.41 ns out of them (into ``integral_step``), +0.12 ns of
  hold into them and -0.18 ns of hold into a scan input, with 0.03 ns of
  slew at their clock pins (``runs/r38/probe_useful_skew.txt``); the
  round's slow-stage step, sizing and hold repair are to take the rest.
  In R38's second ECO stage (clone of 9025836 on the same build folder)
  the step put the same five pairs in, the round's setup repair reached
  +0.010 ns before routing with nine cells sized, and hold repair
  +0.022 ns; routed and extracted, round 0 read -0.024 ns of setup on two
  endpoints (TNS -0.036 ns, ``shift_ki_track[0]`` the worst), +0.005 ns
  of hold and no slew or load violation. Round 1 sized two cells and
  stayed at -0.024 ns before routing; the stage was in that round's
  routing when this record was written. Other ways, not tried: a
  placement that keeps the aligner's shift logic together, as R36's did,
  or an RTL register on ``level``, which is an RTL change that the repairs
  of f7e5b7b do not call for.
- ``scan_en`` in the shift mode is still judged only by R37's tree-stage
  probe with placement parasitics.
- The last 0.024 ns: the delay ahead of the gain-shift registers is
  0.68 ns at the slow corner (``sg13g2_dlygate4sd3_1`` 0.56 ns and
  ``sg13g2_buf_8`` 0.12 ns, ``runs/r38/probe_useful_skew.txt``); the third
  ECO stage and the rest of the run may or may not take it, and a larger
  delay has not been tried.
