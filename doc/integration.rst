..  ==========================================================================
..  integration.rst    Hakeon-IQC placement, supplies, test and views
..  ==========================================================================

=================================
hakeon_iqc Integration Notes
=================================

``hakeon_iqc`` is delivered flat, as one hardened macro of 2,667.17 x
1,666.98 um in IHP SG13G2 with its 14 SRAMs inside. The top level places it,
joins its supply taps to the chip's TopMetal2 ring, puts the converter-clock
PLL into the keep-out at its northeast corner and times it from the views of
section 6. The ports, packets and registers are given in the interface
specification, and the floorplan in the floorplan sections of the design
specification.

Run R36 gave SIGNOFF PASS with 29 checks passed, from one ``make
signoff`` in a clean clone of commit 1c32fb5 (Release 1.0) with an empty
build folder. R36 gave setup +0.0115 ns at the slow corner (clk_conv
+0.0141 ns), hold +0.023 ns at the fast corner, IR drop 1.31% on the worse
rail, 71.71 mW, clock slew 143.98 ps at the typical corner, port skew
0.360 ns (clk_conv; clk_core 0.171 ns) and no DRC marker; its results
tables are in the run record's results file for R36, written by
``scripts/results_tables.py``, and its views are those that section 6
describes, built from R36's final database by the same ``make signoff``.
The figures below are R36's. Figures marked R19, R14, R08 or R06 in the
sections below come from earlier runs and are kept where no later run was
read for them; they were not measured again on R36.

The return link has an output and a skid register since R22, so a
held-off link keeps two words besides the event queue and ``cmd_ready``
rises one cycle after the edge that accepts a response's last word
(interface specification, section 4.2). R36 is built from that RTL.

The RTL after Release 1.0 (commit f7e5b7b) repairs eight behaviours at the
ports, as the interface specification now states them, and the shift mode
times ``scan_en``; commit 559fd42 adds the set loader's mend (interface
specification, section 5.3). That RTL is signed off in run R40, and R40's
views pass their read-back, but no release of it is declared, since R40
reused the stages of an earlier run instead of starting from an empty build
folder. The layout figures of this document are still those of Release 1.0,
whose ports behave as before the repairs. The timing models are now
characterized with each clock port's transition from the driving cell of
the port budget table (R40: 0.336 ns at ``clk_core`` at the slow corner).

1 Placement
===========

1.1 Outline and pins
--------------------

The block is a rectangle of 1.6:1 with its wide side horizontal. The abstract
has its origin at the southwest die corner and is placed in R0. The core
starts 10.08 um in from the west edge and 11.34 um in from the south edge.
Signal pins are on Metal3 on the west and east edges and on Metal2 on the
south edge. The north edge carries the supply taps only, and no pin stands
beside the keep-out.

Each group of ports is held to an interval of its edge, as listed below. The
intervals are measured from the south die edge on the west and east edges and
from the west die edge on the south edge.

.. table:: Pin edges

   ======  ======================  ==============================================  =====
   Edge    Interval (um)           Ports                                           Count
   ======  ======================  ==============================================  =====
   West    793.35 to 1,305.44      ``bb0_*``, ``bb1_*``, ``cmd_*``, ``rsp_*``,     138
                                   ``clk_core``, ``rst_core_n``
   East    21.34 to 783.35         ``orx_i``, ``orx_q``, ``orx_valid``             25
   East    793.35 to 1,217.40      ``dac0_*``, ``dac1_*``, ``orx_sel``,            60
                                   ``rst_conv_n``
   East    1,232.28                ``clk_conv``                                    1
   South   722.91 to 1,874.00      ``scan_*``, ``test_mode``, ``mbist_*``          21
   ======  ======================  ==============================================  =====

The baseband source and the sequencer should therefore sit west of the block,
and the DACs and the observation receiver east of it. ``clk_conv`` enters
15 um below the keep-out, next to the PLL.

1.2 Keep-out
------------

The keep-out is 533.57 x 419.58 um at the northeast corner, from x =
2,133.60 um and y = 1,247.40 um to the die corner. It holds a hard placement
blockage and a routing blockage on every routing and cut layer of the block.
Rows and power straps stop at its edges, and the block's fill stays 1 um
(metal) and 0.43 um (Activ) away from it. It contains no cell and no metal
(R36, ``check-keepout``: no cell, wire, via or fill shape in the GDS).

The keep-out is reserved for the converter-clock PLL and its own wiring. The
PLL may use every layer there. Activ that the PLL draws on its own edge stays
legal against the block's Activ fill. Note that the abstract of section 6
obstructs the whole outline, keep-out included (section 8), so the
obstruction must be cut back to the keep-out before the PLL is placed.

The keep-out takes 35.0% of the northeast 800 um density window of the block.
With only the block's own layout the window's Activ is 27.31%, Metal2
26.18% and Metal3 26.80% in R36 (``check-density`` on the final GDS),
against the kit's 25%; in R19, before the shaped metal fill, Metal2 missed
there by 0.09 point. The PLL's own metal and Activ count in the chip-level
check of that window.

1.3 Physical figures of run R36
-------------------------------

.. table:: Physical figures, R36 (sign-off and own checks)

   ==============================  ==============================================
   Figure                          R36
   ==============================  ==============================================
   Cells                           79,831 logic cells; 107,607 placed with
                                   decap, fillers, diodes and spares
   Standard cell area              1,603,884 um2; macros 1,152,509 um2
   Utilization                     63.34% of the core (sign-off); 54.82% at
                                   the start of placement (open, target 53%)
   Wire                            7,095,318 um on Metal2 to Metal5, 749,521 vias
   DRC, antennas, LVS              no marker, no antenna violation, clean
   Density                         24 windows of 800 um and the whole die
                                   within the kit's limits on every layer;
                                   the lowest window of each layer is the
                                   northeast one (Activ 27.31%, Metal2 26.18%)
   Spares                          117 groups, 1,755 cells, 1.85% of the
                                   cell area
   Decap                           13.91% of the cell area
   ==============================  ==============================================

The density of every window and layer is listed in ``check_density.txt``
of run R36 in the repository's run records.

2 Power
=======

The block has two supplies, ``VDD`` and ``VSS``. Each is fed from the chip's
TopMetal2 ring at five taps, three on the south edge and two on the north
edge west of the keep-out. A tap is a TopMetal2 pin of 6 x 6 um on the die
edge, over the end of a TopMetal1 strap of its net. The taps are the only
supply pins of the abstract, and every tap must be joined to the ring.

The tap centres are listed below.

.. table:: Supply taps

   ======  =====  ====================================
   Net     Edge   Tap centres, x (um)
   ======  =====  ====================================
   VDD     south  445.88, 1,353.08, 2,184.68
   VDD     north  521.48, 1,579.88
   VSS     south  408.08, 1,315.28, 2,222.48
   VSS     north  559.28, 1,617.68
   ======  =====  ====================================

Inside the block, vertical TopMetal1 straps of 4.0 um at a pitch of 75.6 um
run over the whole die and horizontal TopMetal2 straps of 6.0 um at the same
pitch run over the core. A chip-level grid on TopMetal2 over the block must
therefore follow these straps or stay off the block.

The supply figures of R36 are given below. They hold only for the taps at
the positions above, because the IR analysis uses them as its only sources.

.. table:: Supply figures, R36

   ================================  =======================  =========================
   Figure                            Specification            R36
   ================================  =======================  =========================
   Static IR drop, workload, VDD     at most 1.6%             1.31% (14.1 mV)
   Static IR drop, workload, VSS     at most 1.6%             1.21% (13.0 mV)
   Power, workload, slow corner      reported                 71.71 mW
   Decap                             at least 4% of cells     13.91%
   ================================  =======================  =========================

At 1.25 times the workload's power the drop scales to 1.63% (VDD) and
1.51% (VSS) against the requirement of 2% (results tables of run R36). The
drop map of R36, ``runs/r36_ir_map.png`` in the repository, is written by
``scripts/ir_map.py`` (``make ir-map``) from the sign-off command's voltage
lists: the worst drop of each 10 um bin, VDD on the left and VSS on the
right, dark blue at 7.7 mV and red at 14.1 mV, white where no cell supply
pin lies (macros, keep-out). The drop peaks in the middle of the core
between the SRAM columns, about 1,240 um from the west edge and 760 to
800 um from the south edge, farthest from the taps, and is least at the
south tap at 1,353 um.

3 Clocks
========

The two clocks are asynchronous to each other. Clock names equal the port
names in every mode. The clocks are listed below.

.. table:: Clocks

   ============  ============  ==========  =============  ============
   Clock         Frequency     Period      Setup margin   Hold margin
   ============  ============  ==========  =============  ============
   ``clk_core``  137.5 MHz     7.2727 ns   0.2182 ns      0.05 ns
   ``clk_conv``  122.88 MHz    8.1380 ns   0.2441 ns      0.05 ns
   both, shift   25 MHz        40.0 ns     1.2 ns         0.05 ns
   ============  ============  ==========  =============  ============

Three modes are timed. In func both clocks run at speed with ``test_mode``
and ``scan_en`` at 0. In shift both clock ports run at 25 MHz with
``test_mode`` at 1, and ``scan_en`` is timed from its port, because it
switches between shift and capture. In mbist ``clk_core`` runs at speed and
``clk_conv`` and ``rst_conv_n`` are held at 0.

3.1 Port budgets
----------------

Every signal port is specified with an ``sg13g2_buf_4`` driver and a 20 fF
load. The budgets outside the block are given below as a share of the port's
clock period, and the minimum delay outside is 0 in every case. They count
from the mean clock arrival at the block's registers, so the top level must
bring each clock port in phase with the chip clock at that mean, which is the
block's insertion delay.

.. table:: Port budgets outside the block

   ===========================================  ==========  =============  ==========
   Ports                                        Clock       Share          Budget (ns)
   ===========================================  ==========  =============  ==========
   ``bb0_*``, ``bb1_*`` inputs                  clk_conv    0.45 period    3.662
   ``orx_i``, ``orx_q``, ``orx_valid`` inputs   clk_conv    0.40 period    3.255
   ``dac0_*``, ``dac1_*``, ``orx_sel`` outputs  clk_conv    0.50 period    4.069
   ``scan_in[1:0]``, ``scan_out[1:0]``          clk_conv    0.50 period    4.069
   ``cmd_*``, ``rsp_ready`` inputs              clk_core    0.50 period    3.636
   ``cmd_ready``, ``rsp_*`` outputs             clk_core    0.50 period    3.636
   ``mbist_done``, ``mbist_fail`` outputs       clk_core    0.50 period    3.636
   ``scan_in[7:2]``, ``scan_out[7:2]``          clk_core    0.50 period    3.636
   ``scan_en`` input, shift mode                clk_core    0.50 period    20.0
   ===========================================  ==========  =============  ==========

``test_mode`` is static in every mode, and ``scan_en`` is held at 0 in func and
mbist, so neither has a budget there. In shift the tester launches
``scan_en`` on its one clock, which both clock ports carry, so the budget
applies against clk_conv as well, and every path from ``scan_en`` is bounded
by the 40 ns period less the 1.2 ns setup uncertainty
(``flow/sdc_mode/hakeon_iqc_shift_scan_en.sdc``, read after the shift SDC).

``rst_core_n``, ``rst_conv_n`` and ``mbist_start`` are asynchronous. They
are held to 7.0 ns from pin to first flop without hold checks, and may change
at any time.

3.2 Clock tree
--------------

The clock tree figures of R36 are given below, measured by
``scripts/clock_report.tcl`` on the extracted layout and, for port skew, by
the sign-off command. The ``clk_core`` insertion delay is above the tree's
target, and the chip clock must be skewed to it.

.. table:: Clock tree, R36

   ==============================================  ===============  ========
   Figure                                          Target           R36
   ==============================================  ===============  ========
   Mean insertion delay, ``clk_core``, slow        at most 2.0 ns   3.39 ns
   Mean insertion delay, ``clk_core``, fast        at most 2.0 ns   1.46 ns
   Mean insertion delay, ``clk_conv``, slow        at most 2.0 ns   2.20 ns
   Mean insertion delay, ``clk_conv``, fast        at most 2.0 ns   0.94 ns
   Port skew, ``clk_core``, slow                   at most 0.5 ns   0.171 ns
   Port skew, ``clk_conv``, slow                   at most 0.5 ns   0.360 ns
   ==============================================  ===============  ========

The clock report of R36 lists 66 items outside the clock budget at the two
corners (``check-clocks``, OPEN, listed in the pending list as
``clock_budget``); the insertion delays above are among them.

3.3 Timing of run R36
---------------------

The sign-off timing of R36 on the extracted layout, register and input
paths, is given below; no endpoint fails in any mode or corner, so every
TNS is 0. Paths to the output ports meet their budgets with at least
+0.043 ns (func and mbist, slow). The port register skew, the output
paths by mode and the clock trees by corner are tabled in the results
file of run R36.

.. table:: Setup and hold WNS of R36 (ns; failing endpoints 0 everywhere)

   ======  =========  ========  =========  ========  =========  ========
   Mode    Slow                 Typical              Fast
   ------  -------------------  -------------------  -------------------
   \       Setup      Hold      Setup      Hold      Setup      Hold
   ======  =========  ========  =========  ========  =========  ========
   func    +0.011     +0.133    +1.453     +0.070    +2.125     +0.023
   shift   +4.723     +0.133    +5.664     +0.070    +6.191     +0.023
   mbist   +0.011     +0.133    +1.453     +0.070    +2.125     +0.023
   ======  =========  ========  =========  ========  =========  ========

4 Resets and power-up
=====================

Each domain has its own active-low reset pin, which is synchronized into the
domain on both edges. A domain enters reset on the second edge of its clock
after the pin falls and leaves it on the second edge after the pin rises.
Each clock must run while its reset is low. Both resets have the same
minimum length, given below.

.. table:: Resets

   ===============  ==========  ================================================
   Reset            Clock       Minimum length
   ===============  ==========  ================================================
   ``rst_core_n``   clk_core    32 cycles of ``clk_conv`` (261 ns)
   ``rst_conv_n``   clk_conv    32 cycles of ``clk_conv`` (261 ns)
   ===============  ==========  ================================================

The length covers 32 cycles of ``clk_core`` and the handshakes between the
domains. In ``test_mode`` the synchronizers are bypassed and the pins drive
the resets directly.

After power-up the coefficient tables and statistics bins hold random data,
and the sequencer must run memory BIST before it writes the first state.
The sequence is:

1. Start both clocks and hold both resets low for at least 261 ns.
2. Release both resets.
3. Run BIST (section 5) and wait for ``mbist_done`` or the BIST event.
4. Write each chain's table entries, then ``STATE0`` and ``STATE1``.
5. Set ``CTRL.engine`` and ``CTRL.capture``.

BIST leaves every table entry and bin zero, so the chains run pass-through
until a set is loaded. A later core reset keeps the tables and bins and needs
no BIST.

5 Memory BIST
=============

5.1 Operation
-------------

BIST runs a March C- test on all 14 macros at once through their BIST ports
and then writes zero to every word. It can be started in two ways:

- from the test pins, by a rising edge on ``mbist_start``, which is
  synchronized to ``clk_core`` and needs no timing relation to it. Only a rise
  while the core domain is out of reset counts, so a pin left high over a core
  reset starts nothing.
- by command, by writing 1 to bit 0 of the ``BIST`` register (16'h008).

A start is accepted only at a block boundary, once the engine and the loader
have finished and capture has stopped, so the time to ``mbist_done`` depends
on the traffic. When BIST ends, ``mbist_done`` rises and stays high until the
next start, ``mbist_fail`` shows whether any macro failed, ``BIST_RESULT``
(16'h009) holds one fail bit for each macro and a BIST event is sent.
``mbist_done`` falls at the next start. BIST takes fewer than 40,000
core cycles.

For a test from the pins alone, the block is put in the mbist mode
(``test_mode`` and ``scan_en`` at 0, ``clk_conv`` stopped and ``rst_conv_n``
held low), ``clk_core`` runs, ``rst_core_n`` is released, and then a rising
edge on ``mbist_start`` starts the test. ``mbist_done`` and ``mbist_fail`` are read
once ``mbist_done`` is high.

The fail bits follow the macro order below.

.. table:: BIST fail bits

   ====  ======  ====  ======  ====  ======  ====  ======
   Bit   Macro   Bit   Macro   Bit   Macro   Bit   Macro
   ====  ======  ====  ======  ====  ======  ====  ======
   0     TX0L    4     LB0L    8     STAT0   12    COEF0
   1     TX0H    5     LB0H    9     STAT1   13    COEF1
   2     TX1L    6     LB1L    10    STAT2
   3     TX1H    7     LB1H    11    STAT3
   ====  ======  ====  ======  ====  ======  ====  ======

5.2 Results on the RTL testbench
--------------------------------

The figures below are from the top-level testbench on the RTL, with the
broadcast stages of the design specification (section 4.2). They are
counted in core cycles from the start command or pin edge to ``mbist_done``.
In every case the March C- pattern was applied to each of the 14 macros.
After each run the bench read the tables and bins back and found them zero,
except in a faulty macro or in an entry that the bench had written again.

.. table:: BIST on the RTL testbench

   ===================================================  ===========  =================
   Start                                                Source       Cycles to done
   ===================================================  ===========  =================
   During capture                                       command      2,835
   Right behind a load, engine running                  command      12,027
   While traffic runs                                   mbist_start  10,416
   End trial, capture of chain 0 running                command      6,664
   Test mode mbist, ``clk_conv`` stopped                mbist_start  2,830
   After power-up, with faults                          command      2,833
   ===================================================  ===========  =================

In the fault run every one of the 14 macros was given a fault, and BIST
reported each of them as failed, in ``BIST_RESULT``, on ``mbist_fail`` and in
the event. A second start in the same run gave the same result.

These are RTL figures. The staged BIST of today's RTL also passed in the
sign-off command's gate-level bench on the final netlists of runs R14,
R19 and R36 (24 of 24 items each). The cycle counts above are those of the RTL bench.

6 Hand-off views
================

The views are built from the finished layout by ``make views`` and are
written to ``build/hakeon_iqc/views/``. ``VIEWS_FROM`` names the folder that
holds ``final.odb`` and ``final.gds`` and defaults to ``build/hakeon_iqc``.
The target fails when a view is missing or empty, when a read-back below
fails or when the spare list fails.

The views are listed below.

.. table:: Hand-off views

   ==========================  ==================================================
   File                        Content
   ==========================  ==================================================
   ``hakeon_iqc.gds``          Layout with metal fill, a copy of ``final.gds``
   ``hakeon_iqc.lef``          Abstract with pins and obstructions on Metal1 to
                               TopMetal2 (``write_abstract_lef
                               -bloat_occupied_layers``)
   ``hakeon_iqc.v``            Flat gate netlist without power pins
   ``hakeon_iqc_slow.lib``     Timing model, slow corner
   ``hakeon_iqc_typ.lib``      Timing model, typical corner
   ``hakeon_iqc_fast.lib``     Timing model, fast corner
   ``hakeon_iqc_slow.spef``    Parasitics, maximum capacitance
   ``hakeon_iqc_typ.spef``     Parasitics, nominal
   ``hakeon_iqc_fast.spef``    Parasitics, minimum capacitance
   ``hakeon_iqc_func.sdc``     Functional mode
   ``hakeon_iqc_shift.sdc``    Scan shift mode
   ``hakeon_iqc_mbist.sdc``    Memory BIST mode
   ``hakeon_iqc_spares.txt``   Spare cells for metal ECOs (section 7)
   ==========================  ==================================================

6.1 Corners
-----------

Each corner is built in OpenROAD sessions of its own, with only that corner's
Liberty files loaded, because a session with several corners gives the fast
model the slow corner's clock-to-output delays. The corners are given below.

.. table:: Corners of the timing models and parasitics

   ======  ======================  ==========================  ===============
   Corner  Standard cells          SRAM macros                 Capacitance
   ======  ======================  ==========================  ===============
   slow    ``slow_1p08V_125C``     ``slow_1p08V_125C``         x 1.12
   typ     ``typ_1p20V_25C``       ``typ_1p20V_25C``           x 1.00
   fast    ``fast_1p32V_m40C``     ``fast_1p32V_m55C``         x 0.88
   ======  ======================  ==========================  ===============

The parasitics are extracted with the platform's nominal rules
(``IHP_rcx_patterns.rules``). The coupling and ground capacitance of the slow
and fast corners are scaled as in the sign-off timing, and the resistance
stays nominal. The via resistances are set from the technology LEF before
extraction, because the flow's RC settings leave smaller values in the
database. Many names of the flat netlist contain a slash, so the SPEF divider
is a bar (``*DIVIDER |``).

6.2 Netlist, constraints and models
-----------------------------------

The netlist leaves out the cells that carry no logic: fillers
(``sg13g2_fill_1`` to ``sg13g2_fill_8``), decap (``sg13g2_decap_4``,
``sg13g2_decap_8``) and antenna diodes (``sg13g2_antennanp``). The kit has no
tap cells. The parasitics still name the diodes' pins, so a reader of the
SPEF with this netlist reports them as not found, and their pin capacitance
is not counted.

Each mode's SDC is read with the three corners' parasitics and written back
by ``write_sdc``, with its sourced files, variables and port budgets resolved
to plain SDC. The timing models are written from the func SDC without its
``set_driving_cell`` commands, because ``write_timing_model`` would add the
clock port's driving cell to every arc. ``write_timing_model`` sets the
derates aside, so the models are not derated and the top level must apply
its derates to them. ``test_mode`` and ``scan_en`` are held at 0 in the func
mode, so the models carry no arcs for them.

6.3 Read-back
-------------

The abstract is read back by ``read_lef`` in OpenROAD. At each corner the
netlist is linked in OpenSTA with the corner's Liberty files and parasitics,
timed with the func SDC and then given the shift and mbist SDCs. The timing
model of each corner is read under a one-cell top that takes the
``clk_core`` clock, its driving cell and the derates from the func SDC. The
latest and earliest arrivals at ``rsp_valid`` from ``clk_core``, with a 20 fF
load, must agree between the model and the netlist within 0.10 ns
(``VIEWS_MODEL_TOLERANCE``). The clock pin of a model is a bare capacitance
that ignores the slew of its driver, so the models of the R06 views were up
to 0.085 ns early at the slow corner.

The read-back of the R36 views is given below, against the sign-off figures
of the same run. The views were built by the ``make signoff`` of run R36
from its final database.

.. table:: Read-back of the R36 views, func mode

   ======  ==========  ==========  ==========  ==========  ===========================
   Corner  Setup (ns)  Hold (ns)   Sign-off    Sign-off    clk_core to rsp_valid,
                                   setup (ns)  hold (ns)   netlist and model, late (ns)
   ======  ==========  ==========  ==========  ==========  ===========================
   slow    +0.011      +0.133      +0.011      +0.133      5.343, 5.327
   typ     +1.358      +0.070      +1.356      +0.070      3.354, 3.375
   fast    +2.091      +0.023      +2.091      +0.023      2.246, 2.269
   ======  ==========  ==========  ==========  ==========  ===========================

The models are 0.016 ns early (slow), and 0.021 ns (typical) and 0.023 ns
(fast) late against the netlist at ``rsp_valid``, within the tolerance. The
R36 abstract measures 2,667.17 x 1,666.98 um with 247 pins. In the
read-back every loaded net is annotated, and 1,798 drivers without loads
(open outputs of the spare cells and unused SRAM read ports) carry no
parasitics. R19's views gave 0.029 ns early and 0.006 and 0.016 ns late,
R14's 0.082, 0.029 and 0.006 ns early.

R14's views were first built with the antenna diodes left out of the
netlist, as in R08. The SPEF names their pins, and the read-back then found
30 nets annotated only in part and stopped, as it must. The annotation
check of commit c2e05ee, run under ``sta`` on a netlist written again
without the diodes, stops on the same 30 nets:

.. code-block:: text

   parasitics: unannotated loaded net at u_sram_tx1h\/read_data\[0\]$_DFF_P_/Q
   Error: c.tcl, 7 parasitics: 30 loaded nets without parasitics

The views were not read by a tool outside the OpenROAD suite.

7 Spare cells
=============

Spare groups stand on a grid of 14 columns and 8 rows over the die, so that
every cell lies within 150 um of a group. A cell that placement leaves
farther than 140 um from every group gets a group of its own beside it. Every
spare input is tied low through the group's ``sg13g2_tielo`` cells, and every
output is open. The spare flops are outside the scan chains and the clock
trees.

``make views`` writes ``hakeon_iqc_spares.txt`` with ``scripts/spare_list.tcl``
from ``final.odb``. It lists every instance named
``spare_<group>_<index>`` and every tie cell of a group
(``spare_<group>_tie<n>``), with its master, the lower-left corner of its
outline, orientation, placement status and its tied inputs, then the count
by master and the box of each group. The list fails, and is not copied to the
views, when no spare is found or when any spare input is not driven by a tie
cell or a supply net.

The list from R36's final layout is summarized below. Every input of the
1,755 cells was tied.

.. table:: Spare cells, R36

   ==================  =====
   Master              Count
   ==================  =====
   ``sg13g2_nand2_2``  117
   ``sg13g2_nor2_2``   117
   ``sg13g2_inv_4``    117
   ``sg13g2_buf_4``    117
   ``sg13g2_mux2_1``   117
   ``sg13g2_a21oi_2``  117
   ``sg13g2_xor2_1``   117
   ``sg13g2_and2_2``   117
   ``sg13g2_o21ai_1``  117
   ``sg13g2_dfrbp_1``  234
   ``sg13g2_tielo``    468
   Total               1,755
   ==================  =====

R36 holds 117 groups of 15 cells (``check-targets``: 1.85% of the cell
area, every cell within 140.7 um of a group), as R19 and R14 did. R08 held 116 groups. On a copy of the R08 database
with the select input of ``spare_57_4`` (``sg13g2_mux2_1``) disconnected, the
list reported that pin as not tied and the target failed. On the placed
database before the spares are made, it found no spare and failed.

A spare used by a metal ECO loses its tie, so the list must be written
before the ECO, or it will fail on the used cell.

8 Known limitations
===================

The sign-off command's verdict on R36 was SIGNOFF PASS with 29 checks
passed, from one clean ``make signoff`` (see the introduction). The open
items that concern integration are listed below.

.. table:: Known limitations

   ==============================  ===============================  ====================================================
   Item                            Figure                           Note
   ==============================  ===============================  ====================================================
   Setup margin, ``clk_core``      +0.0115 ns (R36, slow)           STAT1 read data into the solver's
                                                                    ``shifted_held``; a top-level clock uncertainty
                                                                    above the block's 0.218 ns takes it away
   Setup margin, ``clk_conv``      +0.0141 ns (R36, slow)           ``bb1_valid`` into the chain 1 sample gate, with
                                                                    the port's 0.45 period budget outside the block
   Clock insertion delay           3.39 ns mean (R36, slow)         target 2.0 ns; clk_conv 2.20 ns; listed as open
   Clock slew                      143.98 ps (R36, typical)         limit 150 ps
   Abstract                        whole outline obstructed         keep-out included, must be cut for the PLL
   Supply taps                     five a rail                      IR figures hold only for these positions
   ==============================  ===============================  ====================================================

Not yet measured: the chip-level density of the northeast window with the
PLL in place, the block's timing and IR drop with the chip's ring and grid,
and the views read by tools outside the OpenROAD suite.
