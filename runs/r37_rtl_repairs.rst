..  ==========================================================================
..  r37_rtl_repairs.rst    Run R37: layout of the repaired RTL
..  ==========================================================================

=======================================
Run R37: layout of the repaired RTL
=======================================

Run R37 lays out the RTL of commit f7e5b7b, which repairs eight faults
found at the ports of release 1.0 (loopback lags counted from the DAC
output, a state change at any TX sample discards the block, ``STATUS``
bit 0 until the block's result, ``mbist_start`` over a core reset, the
``ERRORS`` clear order, ``BLOCKS`` counting, ``CTRL`` taken as one word, the
capture wrappers' ``BIST_EN`` assertions in the mbist mode) and times
``scan_en`` in the shift mode. It is one ``make signoff`` in a clone of the
repository under ``/work/r37`` with an empty build folder under
``/var/cache`` and an empty HOME, at 14 threads, started at 20:37 UTC on
2026-12-27. Until 23:00 UTC three engineers' testbench and unit bench
builds (two to three threads each) ran beside it.

1 Course of the run
===================

The clone was moved forward twice while the run went on, each time by
``git pull --ff-only`` of main, and the run's ``make signoff`` was started
once more from the saved databases after the first stop.

.. table:: Course of R37

   ===========  ===========  =================================================
   Time (UTC)   Commit       Event
   ===========  ===========  =================================================
   20:37        f7e5b7b      ``make signoff`` started in the new clone
   22:17        f7e5b7b      stopped in the global-route stage (section 2)
   22:21        defabc3      clone moved forward, ``make signoff`` started
                             again; the stages up to the detour stage were
                             not run again
   23:37        b58a157      clone moved forward during detailed routing, so
                             that the sign-off command reads the testbench of
                             twelve runs and the shift mode's ``scan_en``
                             constraints
   00:30        b58a157      stopped by hand in the routing of ECO round 0,
                             whose repair had left hold unrepaired
                             (RSZ-0064), since the causes of section 3 lie
                             before routing, to free the machine for a clean
                             CI run and a tree-stage trial
   ===========  ===========  =================================================

Between f7e5b7b and b58a157 no file that a flow stage reads or that a
stage's content stamp hashes changed, except the scripts of the stages
that had not yet run at the first restart (``flow/global_route.tcl``,
``flow/eco.tcl``, ``flow/eco_round.tcl``) and ``design.json``, whose bench
list the synthesis stamp hashes. Synthesis at b58a157 in a separate clone
(``make synth``) gave a ``synth.v`` byte-identical to R37's
(SHA-1 785bc2d2), so the databases up to the detour stage are those that a
clean ``make signoff`` at b58a157 would build. ``flow/sdc/`` is unchanged
from f7e5b7b, and the shift mode's new constraints stand in
``flow/sdc_mode/`` for that reason (section 4).

2 Global-route stage stop
=========================

The first global-route stage repaired setup from -3.429 ns to -1.677 ns
(3,020 to 242 failing endpoints) and then stopped:

.. code-block:: text

   3600+ |  0 |  864 |  181 |  0 |  0 | +0.2% |  -1.677 | -36.1 | -126.7 | 242 | u_command/word_addr\[14\]$_DFFE_P
   [ERROR ODB-0372] Attempt to disconnect iterm u_command/_4286_/C of dont_touch net u_command/write_load
   Error: global_route.tcl, 68 ODB-0372

The nets into the clock gates are held during the stage's repairs, and the
move sequence already left pin swaps out (run R30's ODB-0372). The table
shows no swap and no clone in the main passes, so the move came from the
repair's last gasp, which swaps pins and clones gates whatever the
sequence. Commit defabc3 adds ``-skip_pin_swap -skip_gate_cloning`` to the
setup repair of the global-route stage, the ECO stage and the ECO rounds.
The second global-route stage ran the same repair to the same point and
went on.

3 Stages and the routed block
=============================

.. table:: R37's stages (``build/hakeon_iqc/logs/runtimes.txt``) against R36

   ===========  ========  ========  ==============================================
   Stage        R37       R36       Figures of R37 (flow's own timing, slow)
   ===========  ========  ========  ==============================================
   Synthesis    168 s     124 s     79,849 standard cells at the floorplan,
                                    starting utilization 54.82% (as R36)
   Global pl.   653 s     311 s
   Legal pl.    333 s     186 s     clk_core -1.371 ns (140), clk_conv -0.149 ns
   Tree         2,380 s   1,060 s   clk_core -1.349 ns (28), clk_conv +0.118 ns
   Detour       775 s     945 s     538 nets, 837 buffers
   Global rt.   1,425 s   2,306 s   setup repair -3.429 to -1.677 ns (242);
                                    slow-stage step 183 stages, 133 sized, 59
                                    buffered; stage report clk_core -0.913 ns
                                    (113), clk_conv +0.251 ns; 0 gcells over
   Detailed     3,757 s   2,164 s
   route
   ECO          stopped   4,347 s   routed -2.630 ns setup, -1.164 ns hold, 19
                                    slew and 8 load violations; round 0 changed
                                    7,749 cells (R36: 818) and left hold
                                    violations (RSZ-0064)
   ===========  ========  ========  ==============================================

The global-route time is that of the second attempt. The stages before
it ran beside the other builds, and every stage ran on a machine that
replaced R36's, so the times are not comparable one to one.

Probe ``runs/r37/probe_routed.tcl`` read the ECO stage's database after its
fence step with the stage's own extraction (excerpt in
``runs/r37/probe_routed_eco_fenced.txt``). Two causes stand out.

- **Clock root far from its port.** The ``clk_core`` port, at 0, 1,303.6 um
  on the west edge, drives ``delaybuf_66_clk_core`` at 195.8, 1,232.3 um
  and the tree's root buffer ``clkbuf_0_clk_core`` at 961.4, 756.0 um, about
  1.5 mm away, on one unbuffered net. The port's delay to the root is
  1.709 ns at the slow corner and 0.852 ns at the fast corner, against
  0.559 and 0.137 ns to the near load. The registers on the root's branch
  are clocked late against those on ``delaybuf_66``'s branch: hold at the
  fast corner is -0.88 ns into STAT3's ``A_DIN`` and -0.29 ns of removal at
  ``u_command/last_result[0]``.
- **The command block's port paths.** ``cmd_valid`` enters at the west edge
  and reaches ``u_command`` through nine detour buffers (sg13g2_buf_4,
  about 3.0 ns at the slow corner on the detour database), which left
  -2.568 ns there. The command block's cells have their centroid at
  1,093 um from the west edge (3,167 cells from 16 to 1,833 um). After
  routing, ``rsp_data[16]`` (-2.63 ns), the solver's ``shifted_held[2]``
  (-1.81 ns) and ``u_command/word_addr`` (-1.76 ns) are the worst setup
  endpoints.

R36's placement and tree were not kept, so neither measure was taken on
them.

4 scan_en in the shift mode
===========================

Commit f7e5b7b removed the case analysis that held ``scan_en`` at 1 in the
shift mode, so that its input delay (0.50 of the 40 ns clk_core period)
times it. Probe ``runs/r37/probe_scan_en.tcl`` on R37's tree-stage database
(placement parasitics) then read -19.957 ns of setup into
``u_precorrector0/hist1[27]`` SCE: the launch on clk_core into converter
flops falls under the 7.0 ns bound between the clocks, and their hold is
not checked. ``flow/sdc_mode/hakeon_iqc_shift_scan_en.sdc`` launches
``scan_en`` on clk_conv as well, with the same share, so hold into the
converter flops is checked on clk_conv. Its first form made the launches
across the clocks false paths. ``signoff --early`` on R37's global placement
failed that form (constrained: no bound on 1,753 crossing paths into
converter SCE pins and 7,774 the other way; exceptions: no reason, and no
path matched). The overlay now bounds every path from ``scan_en`` by the
shift period less the setup uncertainty (38.8 ns, ``-ignore_clock_latency``),
and the early run passes lock, exceptions (3 of 3), constrained (26 of 26)
and sdc (30 of 30). The sign-off configuration lists the overlay for the
shift mode, and the views read it after the mode's SDC. On the tree-stage
database the probe reads setup +8.942 and +14.230 ns and hold +0.701 and
+0.227 ns at the slow and fast corners (``runs/r37/probe_scan_en_cts.txt``).
No stage of R37 has yet been judged by the sign-off command in the shift
mode.

5 What R37 leaves open
======================

- R37 was stopped in its ECO stage and has not reached the sign-off
  command, so no figure of the repaired RTL's layout is signed off. Its
  databases up to ``11_drt.odb`` and the ECO stage's fenced database stand
  in its build folder under ``/var/cache``; they are build products and
  are not in the repository.
- The root of the ``clk_core`` tree stands about 1.5 mm from its port on an
  unbuffered net, which the tree stage's slew split did not catch, since it
  looked only at nets driven by a cell. The split now takes port-driven
  clock nets too (``flow/cts.tcl``, commit after 6bd7920). A tree-stage
  trial on R37's legal placement put ``clock_split_1`` halfway to the root:
  the root's input slew fell from 0.893 to 0.214 ns and its arrival stayed
  at 0.59 to 0.62 ns on placement parasitics, with the stage's slack and
  skew as before (``runs/r37/probe_clock_root.txt``). The trial was not
  routed, so its effect on the routed hold is not known.
- The command block sits about 1.1 mm from its ports. The port fences of
  runs R24 and R25 (``runs/r24_eco_port_fences.rst``) are the recorded
  attempt at such paths.
- ``scan_en`` in the shift mode is judged only by the probe on the tree
  stage's database, with placement parasitics.
