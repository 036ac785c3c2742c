..  ==========================================================================
..  r06_full_pass.rst    Run R06, first pass to a filled GDS
..  ==========================================================================

================================
Run R06: first pass to the GDS
================================

Run R06 took the netlist of commit f7c8906 through every stage of the flow
of commit c7f7e48, from synthesis to a filled GDS, and then through one full
``make signoff``: the sign-off command in the func, shift and mbist modes at
the slow, typical and fast corners, followed by the project's own checks.
The layout is ``routed.png``. The run is dirty, as a first pass may be. The
verdict was SIGNOFF FAIL, with 22 checks passed and seven failed. Every
failure now stands in ``signoff/pending``.

1 Flow
======

The stages and their run times at 8 threads are listed below.

.. table:: Stages of run R06

   ===========  ========  ==================================================
   Stage        Time (s)  Result
   ===========  ========  ==================================================
   synthesis    107       79,835 cells
   placement    453       func WNS +0.108 / +0.212 ns (core / converter)
   clock tree   319       112 spare groups, 8 clock nets split to fanout 8
   global route 779       no overflow, Metal3 at 60.6%, setup -0.39 ns
   detail route 1,439     0 violations after one antenna round
   ECO          74        extraction only: setup -1.60 ns, hold -0.50 ns
   finish       44        147,050 fillers, metal fill
   GDS          9         no missing cell
   sign-off     3,221     SIGNOFF FAIL, 22 passed, 7 failed
   ===========  ========  ==================================================

Global routing first ended with six overflows at the mouths of the TX SRAM
pin channels after 86 passes. Metal3 now keeps 55% of its tracks instead of
50%, and the next run routed without overflow (``r06/10_grt_congestion.txt``).
Two runs of the routing stage crashed in OpenROAD: ``remove_buffers`` inside
an incremental routing window, and the end of a window opened after the
netlist had changed. Both are avoided in the script. Hold repair against
global-route parasitics stalled for 15 minutes on its first pass, so hold is
repaired against placement parasitics.

2 Sign-off
==========

The checks of the sign-off run and their results are listed below
(``r06/signoff_summary.txt``).

.. table:: Sign-off checks of run R06

   ============  ======  =====================================================
   Check         Result  Figure or cause
   ============  ======  =====================================================
   lock, design  pass
   bench         pass    12 runs
   coverage      pass    98.4% lines, 96.7% branches
   mutants       pass    96.7% of all, 100% of control
   gatesim       pass    every run on both netlists, MBIST included
   size          pass    79,835 synthesized cells (bar 96,000)
   equiv         pass    final against synthesized netlist
   rtl           fail    801 registers' next states differ from the RTL
   structure     pass
   crossings     pass    422 crossings
   placement     pass    utilization 60.0%
   macros, grid  pass
   routing       fail    minimum-area markers, 19 Metal2 spacing markers
   antenna       pass
   power         pass    68.35 mW on the workload at the slow corner
   ir            pass    1.29% (13.96 mV), bar 1.6%
   drc           fail    95,108 markers, density
   lvs           pass
   corners, sdc  pass
   slack         fail    setup -2.29 ns, hold -0.54 ns
   clocks        fail    port skew 1.07 ns (bar 0.5 ns)
   electrical    fail    171 slew and 41 load violations
   parasitics    fail    two spare tie nets partly extracted
   goals         pass    correlation and solve in 1,094 cycles (bar 3,150)
   ============  ======  =====================================================

3 Causes
========

Clock trees. At the clock tree stage, with placement parasitics, the 4,710
registers behind clock gates and the 2,513 free registers of ``clk_core``
had mean arrivals of 3.09 and 3.12 ns. After routing, with extracted
parasitics, they were 2.66 and 3.07 ns, so every path from a free register
to a gated one lost about 0.4 ns, and the spread of register arrivals grew
to 1.93 to 3.81 ns. The worst setup path (``r06/setup_func_slow_worst.rpt``)
starts on a free register at 3.98 ns and ends on a gated one at 2.58 ns, and
a weak ``sg13g2_a21oi_1`` drives a routed load for 1.85 ns on the way. The
worst hold path (``r06/hold_func_fast_worst.rpt``) is the same skew turned
round, from a gated register to a free one on a scan input.

Repair after routing. The ECO stage extracts and reports but does not yet
repair, because ``repair_timing`` stopped (RSZ-0074) on a net whose antenna
diode the global routes did not hold. So the slew and load limits that
routing broke stay broken.

Router patches. The ECO stage extracted parasitics in the session that then
wrote the database. Extraction drops the router's patches, which gives the
95,000 minimum-area markers of the routing and DRC checks.

Density. The flow's metal fill (the platform's rules) leaves Metal1 to
Metal5 under the kit's global density of 35% and some 800 um windows under
25%. Activ has no fill at all.

Spares and keep-out. Each spare group has one tie cell for its 25 inputs,
and two of those nets were partly extracted. The metal fill was placed
inside the keep-out, which the floorplan check and the GDS keep-out check
both report. Sixteen cells, most of them repair buffers, lie more than 150 um
from a spare group.

Shift mode. In the shift mode the reset pins reach ``cmd_ready`` through the
test bypass. The 7 ns bound on the asynchronous inputs then meets the output
budget of 20 ns, which cannot be met. The tester holds the resets high while
it shifts, so the constraint rather than the design is at fault.

RTL check. The final netlist is proved equal to the synthesized one, and
every bench run passes on both, but 801 registers' next states differ from
the RTL's, most of them sum and carry words of carry-save adders. The cause
has not been found.

4 Own checks
============

The project's checks ran after the sign-off command on the same views.

.. table:: Own checks of run R06

   ==================  ======  ================================================
   Check               Result  Figure
   ==================  ======  ================================================
   scan_shift          pass    8 chains, 8,962 flops, lengths as listed
   scan_shift, broken  fails   chain 3 measured at 801 flops, as it must
   reset_xsim          pass    8 control outputs known after reset
   reset_xsim, broken  fails   ``mbist_done`` unknown, as it must
   check_targets       fail    43 of 45: fill in the keep-out, spare reach
   check_targets, bad  error   the break script stopped (ODB-0362)
   keepout_gds         fail    fill and cell wells in the keep-out corner
   keepout_gds, bad    fails   as it must
   ==================  ======  ================================================

The target check passed the outline (1.6000:1), the starting utilization
(52.99%), the macros and their orientation, the pins, the grid layers, the
five TopMetal2 taps of each rail, decap at 5.09% of the cell area and the
spare share of 1.77% (``r06/check_targets.rpt``). The decap and spare items
are not yet shown failing on a broken layout, because the script that
breaks the layout stopped.

5 Not checked
=============

The hand-off views (abstract LEF, timing model) are not written. The typical
corner is timed by the sign-off command but not by the flow.
