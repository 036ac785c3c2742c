=================================
hakeon_iqc Integration Notes
=================================

The block is delivered flat, as one hardened macro with its SRAMs inside,
for a top level that places it, joins its supply taps on TopMetal2 and
times it from the views below.

1 Hand-off views
================

The views for integration are built from the finished layout by
``make views`` (rules in ``flow/views.mk``, commands in ``flow/views.tcl``)
and are written to ``build/hakeon_iqc/views/``. ``VIEWS_FROM`` names the
folder that holds ``final.odb`` and ``final.gds`` and defaults to
``build/hakeon_iqc``. Every OpenROAD and OpenSTA session runs at 4 threads.
The target fails when a view is missing or empty, or when a read-back below
fails.

The views are listed in the table below.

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
   ==========================  ==================================================

1.1 Corners
-----------

Each corner is built in OpenROAD sessions of its own, with only that corner's
Liberty files loaded. A session with several corners would give the fast
model the slow corner's clock-to-output delays. The corners are given in the
table below.

.. table:: Corners of the timing models and parasitics

   ======  ======================  ==========================  ===============
   Corner  Standard cells          SRAM macros                 Capacitance
   ======  ======================  ==========================  ===============
   slow    ``slow_1p08V_125C``     ``slow_1p08V_125C``         x 1.12
   typ     ``typ_1p20V_25C``       ``typ_1p20V_25C``           x 1.00
   fast    ``fast_1p32V_m40C``     ``fast_1p32V_m55C``         x 0.88
   ======  ======================  ==========================  ===============

The parasitics are extracted with the platform's rules
(``IHP_rcx_patterns.rules``), which are nominal only. The coupling and ground
capacitance of the slow and fast corners are scaled by ``adjust_rc``, as in
the sign-off timing, and the resistance stays nominal. The via resistances
are set from the technology LEF before extraction, because the RC settings of
the flow leave smaller values in the database. The layout is flat and many
names contain a slash, so the SPEF divider is a bar (``*DIVIDER |``).

1.2 Netlist, constraints and models
-----------------------------------

The netlist leaves out the cells that carry no logic: fillers
(``sg13g2_fill_1`` to ``sg13g2_fill_8``), decap (``sg13g2_decap_4``,
``sg13g2_decap_8``) and antenna diodes (``sg13g2_antennanp``). The kit has no
tap cells. The parasitics still name the diodes' pins, so a reader of the
SPEF with this netlist reports them as not found (928 warnings for the 159
diodes of R06), and their pin capacitance is not counted.

Each mode's SDC is read with the three corners' parasitics and written back by
``write_sdc``. The sourced files, variables and port budgets are then resolved
to plain SDC, with the reference pin that the budget procedures chose for each
clock. The timing models are written from the func SDC with its
``set_driving_cell`` commands taken out, because ``write_timing_model`` would
add the clock port's driving cell to every arc. The derates of the SDC stay in
the models. ``test_mode`` and ``scan_en`` are held at 0 in the func mode, so
the models carry no arcs for them.

1.3 Read-back on run R06
------------------------

The views were built from the final layout of run R06. The abstract is read
back by ``read_lef`` in OpenROAD. At each corner the netlist is linked in
OpenSTA with the corner's Liberty files and parasitics, timed with the func
SDC, and then given the shift and mbist SDCs. The timing model of each corner
is read by ``read_liberty`` in OpenSTA under a one-cell top, where the arc
from ``clk_core`` to ``rsp_valid`` is reported with a 20 fF load.

The results are given in the table below. The worst slacks agree with the
sign-off figures of R06 to 1 ps.

.. table:: Read-back of the R06 views

   ======  ===========  ===========  =====================  ====================
   Corner  Setup (ns)   Hold (ns)    clk_core to rsp_valid  clk_core to rsp_valid
                                     rise (ns)              fall (ns)
   ======  ===========  ===========  =====================  ====================
   slow    -2.289       -0.536       4.29                   4.12
   typ     1.025        -0.471       2.67                   2.56
   fast    1.673        -0.423       1.78                   1.72
   ======  ===========  ===========  =====================  ====================

The abstract measures 2667.17 um x 1666.98 um, with 247 pins and
obstructions on Metal1 to Metal5, TopMetal1 and TopMetal2. Each model holds
104 clock-to-output arcs, 139 setup and 134 hold arcs. Of the drivers, 1712
carry no parasitics: the outputs of the spare cells and the unused SRAM read
ports, which have no wires. 18 more are annotated in part, which was not
traced further. The views were not read by a tool outside the
OpenROAD suite.

1.4 Read-back on run R08
------------------------

The views were built again from the final layout of run R08 and read back in
the same way. The netlist's worst slacks in the func mode are given in the
table below, against the sign-off figures of the same run.

.. table:: Read-back of the R08 views

   ======  ===========  ===========  =====================  ====================
   Corner  Setup (ns)   Hold (ns)    Sign-off setup (ns)    Sign-off hold (ns)
   ======  ===========  ===========  =====================  ====================
   slow    -1.707       -0.510       -1.7075                -0.51018
   typ     1.135        -0.211       1.130                  -0.21073
   fast    1.905        -0.142       1.908                  -0.14205
   ======  ===========  ===========  =====================  ====================

The cloned BIST clock gate ``clone_1_u_mbist/u_bist_gate/u_cell`` has an
output net of the same name, which OpenSTA does not find when it reads the
SPEF, so that net carries no parasitics in the read-back.
