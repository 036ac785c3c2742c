..  ==========================================================================
..  r08_channels.rst    Run R08, SRAM channel clocks, ECO repair and fill
..  ==========================================================================

==================================================
Run R08: SRAM channel clocks, ECO repair and fill
==================================================

Run R08 is one full build from a clean build folder, with the RTL and bench
of R06, the flow of commit 615cd51 to the routed and filled layout, and the
GDS, fill and sign-off of commit 034acbb, which changes only the GDS rule and
adds the fill script. It reached a filled GDS, a complete sign-off report in
the modes func, shift and mbist at the slow, typical and fast corners, and
the project's own checks. The layout is ``routed.png``. The hand-off views
were built from it afterwards with ``make views``.

1 Cause found in R06
====================

In R06 the routed clock arrivals at the registers of ``clk_core`` spread
from 2.33 to 3.97 ns, although the tree stage had balanced them. Measured on
R06's routed database with the sign-off parasitics, the late registers were
the 433 in the north channel, between the statistics and coefficient SRAM
rows. One of their tree nets, 570 um between its pins, was routed over
2,140 um, 1,875 um of it on Metal5:

.. code-block:: text

   clknet_2_1_1_clk_core_regs pins 3 {'Metal4': 216, 'Metal5': 1875, 'Metal3': 22, 'Metal2': 29}
       0.661    0.308    9.888 ^ clkbuf_3_3_0_clk_core_regs/A (sg13g2_buf_16)

Metal4 is blocked over an SRAM and Metal5 runs east to west, so a clock wire
cannot cross an SRAM row. It detours through a gap, which the tree builder's
estimate does not see. The tree crossed the row three times on the way to
those registers.

2 Changes
=========

- Clock entries into SRAM channels (floorplan specification, section 6.9):
  the sinks of each clock net inside a channel hang on a buffer at the
  channel's nearest gap or open end, and SRAM clock buffers sit at the
  entries.
- Gated trees are moved up or down the tree to the free registers' mean
  arrival, in three rounds.
- Global routing is repeated when antenna repair leaves the design without
  routes. A trial of the flow before this run stopped there (EST-0005).
- The ECO stage extracts each corner with the LEF's via resistances and its
  own capacitance scale, repairs with cells free to move, and routes the
  nets of every changed or moved cell again.
- Tiled Activ and metal fill on the streamed GDS (floorplan specification,
  section 6.11).

3 Results
=========

The figures below are the sign-off command's, except the stage lines, which
are the flow's logs.

.. table:: Run R08 against run R06

   ==========================================  ===============  ===============
   Figure                                      R06              R08
   ==========================================  ===============  ===============
   Global route overflow                       0                0
   Setup at global route (flow)                n/a              -0.36 ns
   Routed setup, own extraction                -1.60 ns         -2.58 ns
   After ECO repair, own extraction            not run          -1.71 ns
   Setup, func, slow                           -2.29 ns         -1.71 ns
   Setup endpoints missed, func, slow          1,161            636
   clk_conv setup, func, slow                  -0.46 ns         +0.001 ns
   Hold, slow / fast                           -0.54 / -0.42    -0.51 / -0.14
   Port skew, clk_core                         1.07 ns          0.46 ns
   Register clock arrivals, clk_core (a)       2.33 to 3.97 ns  3.52 to 4.32 ns
   Clock latency, clk_core mean                2.90 ns          3.85 ns
   Slew / load pins over, slow                 171 / 41         147 / 17
   DRC markers                                 95,108           1
   Router markers                              19               0
   IR drop                                     1.29%            1.31%
   Power, workload, slow                       68.35 mW         70.87 mW
   Cell area                                   1,456,892 um2    1,475,791 um2
   ==========================================  ===============  ===============

(a) From the flow's own measurement on the extracted database, slow corner.

The sign-off verdict is SIGNOFF FAIL: 22 checks pass, and clocks, routing
and parasitics fail only because their rows in ``signoff/pending`` no longer
have a miss to cover. Slack, electrical, drc and rtl stay open. The project's
own checks pass: 45 of 45 target items, the GDS keep-out search, the scan
shift through all 8 chains and the reset simulation. Each fails on its
broken copy, and ``check-targets-bad`` now shows the decap and spare items
failing as well (0.00% decap, 2,841 cells beyond reach).

4 What is left
==============

The worst setup paths run on nets that detour round the SRAM stacks, as the
clock did in R06. A collar NOR4 in the channel above ``u_sram_lb1l`` drives
a register two channels down: 330 um apart, routed over 1,312 um, with a
3.25 ns slew. Placement and every repair estimate such nets as straight, so
the ECO stage did not buffer them:

.. code-block:: text

   5.48    8.89 v u_sram_lb1l/u_macro/B_DOUT[14] (RM_IHPSG13_2P_256x32_c2_bm_bist)
   2.88   11.77 ^ u_collar_lb1l/_039_/Y (sg13g2_nor4_2)
  -1.71   slack (VIOLATED)

The BIST broadcast from ``u_mbist`` to the far SRAMs misses setup by 1.4 ns
in the same way. The hold misses are at the BIST data and address pins of
the loopback SRAMs (-0.51 ns). Timing repair at global routing cloned the
BIST clock gate, and the clone drives its SRAM clock buffers over an
unbuffered 263 fF net with a 1.65 ns slew, so those BIST clocks arrive 1 ns
after ``u_mbist`` instead of 0.7 ns before. The clone's output net has the
name of an instance, which OpenSTA does not find in the flow's SPEF, so the
flow's own timing left that net without wires:

.. code-block:: text

   1.2643    3.6512 ^ clone_1_u_mbist/u_bist_gate/u_cell/GCLK (sg13g2_slgcp_1)
   0.7426    5.5256   library hold time
  -0.5102   slack (VIOLATED)

 The insertion delay rose by about 1 ns, because the tree
builder adds chains of 20 delay buffers to balance the macro net, which now
carries the channel entries, against the register net.

The Activ density of the north-east 800 um window stays at 23.49%, because
the window holds the keep-out. The RTL check gives the R06 result, since the
run used the R06 RTL and synthesis. The change that makes it pass came after
the run (``r06_rtl_check.rst``).

5 Not checked
=============

The views were read back only by OpenROAD and OpenSTA. The fill was checked
by the sign-off command's DRC, which ran the kit's deck with density, and by
the keep-out search.
