..  ==========================================================================
..  r04_setup_repair.rst    Setup repair after legal placement
..  ==========================================================================

=========================
R04 Setup repair at dpl
=========================

1 Cause and fix
===============

Run R03 left clk_core at -0.587 ns after detailed placement, in the
solver's register file and read index and the aligner's loop-gain shift. The
flow ran no timing repair after legalization, and repairing against the
flow's own SDC would have buffered the test-only nets of ``test_mode`` and
``scan_en``, which have 40 ns in the shift mode. The detailed placement stage
now reads the func SDC and runs ``repair_timing -setup`` with a margin of
0.1 ns (``SETUP_SLACK_MARGIN``), then legalizes again. The netlist is that of
commit 1d1684b, unchanged from R03.

The tool's lines:

.. code-block:: text

   [INFO RSZ-0094] Found 143 endpoints with setup violations.
   [INFO RSZ-0040] Inserted 6 buffers.
   [INFO RSZ-0051] Resized 37 instances: 37 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 11 instances.
   [WARNING RSZ-0062] Unable to repair all setup violations.

2 Result
========

Timing is the func mode at the slow corner with 5% derates and the
specification's uncertainty, placement parasitics and ideal clocks
(``r04/8_dpl_func_timing.rpt``).

.. table:: Placed timing before and after the repair

   ==========  ==================  ==================  ===========
   Clock       R03 WNS / TNS (ns)  R04 WNS / TNS (ns)  Bar (ns)
   ==========  ==================  ==================  ===========
   clk_core    -0.587 / -12.80     -0.104 / -0.10      -0.36
   clk_conv    -0.023 / -0.02      +0.155 / 0          -0.41
   ==========  ==================  ==================  ===========

Both clocks meet the placement bar, within 5% of each period. One endpoint
of clk_core still fails, by 0.104 ns. Cell area after placement is
2,474,777 um2 with the macros, 57% of the core. The floorplan check passed 42
of 42 items (``r04/check_floorplan.rpt``), and all 8,955 flops are in the 8
scan chains (``r04/6_scan.rpt``).

Run R05 repeated this flow on commit f7c8906, whose only RTL change is the
table-entry ownership between command packets and the engine's set write.
It met both clocks with positive slack (``r05/8_dpl_func_timing.rpt``):

.. code-block:: text

   clk_core   WNS    0.136 ns  TNS      0.000 ns       0 failing endpoints
   clk_conv   WNS    0.224 ns  TNS      0.000 ns       0 failing endpoints

A clean clone of commit ef2a3ed through ``.ci/run`` gave the same R04
figures as the working build, so the flow repeats at a fixed thread count.

3 Not checked
=============

Hold, clock skew and the SRAMs' useful skew wait for the clock tree, which is
not built. Global placement still ends at an overflow of 0.194, and routing
has not been tried. Two SRAM pins sit on their Liberty limits (``A_DIN[0]``
slew of TX1L and TX1H at 0.60 ns, ``B_DOUT[9]`` of LB1L at 0.07 pF).
