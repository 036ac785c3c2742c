..  ==========================================================================
..  r15_noabc.rst    Trial R15, synthesis without the generic ABC pass
..  ==========================================================================

====================================================
Trial R15: synthesis without the generic ABC pass
====================================================

R15 is the run that the correlator adder study (``r14_correlator_adder.rst``,
section 3) called for: the RTL of R14 with ``SYNTH_ARGS = -noabc``, so that
the Kogge-Stone adder map reaches the Liberty mapping, through every stage
to the ECO stage. It ran on a branch (trial commits 8b8a763 to the ECO
fixes), at 8 threads, by ``make signoff`` in a clone. The fill, ECO and
north-east window changes of this record were made during R15 and then
carried into run R17 (``r17_routed.rst``), which is where they were judged.
The generic ABC pass is **not** taken into the flow: setup after routing
came out far worse than R14's.

1 Synthesis and placement
=========================

.. table:: R15 against R14 up to the tree stage (slow corner, flow reports)

   =============================  ==================  ==================
   Figure                         R14                 R15
   =============================  ==================  ==================
   Cells at synthesis             83,310              92,531
   Cell area at synthesis (um2)   2,284,832           2,367,906
   Starting utilization           53.88%              55.60%
   clk_core WNS, legal placement  -0.399 ns           -0.430 ns
   clk_conv WNS, legal placement  +0.161 ns           -0.627 ns
   clk_core WNS, after the tree   -0.379 ns           +0.052 ns
   clk_conv WNS, after the tree   +0.102 ns           +0.409 ns
   Hold buffers in the tree stage 154                 146
   Nets buffered along detours    514                 859
   =============================  ==================  ==================

The starting utilization of 55.60% lies outside the floorplan check's band
of 52 to 54%. The check was widened to a ceiling of 56% on the trial
branch only; since the setting is not taken, the check is unchanged.

2 Global routing
================

The global-route stage of R15 was run three times.

1. Without changes it had no overflow.
2. With Metal3 obstructions in the north-east density window and a global
   routing region adjustment of 0.80 for Metal2 in that window, the
   router's Metal2 resource rose from 259,989 to 6,198,178 instead of
   falling:

   .. code-block:: text

      Metal2     Vertical       776777       6198178          -697.94%

   Trial R16 (R14's detour database with region adjustments of 0.80 on
   Metal2 and 0.65 on Metal3) shows the same figure for Metal2 and
   7,354,447 for Metal3, so its 18 overflowing gcells meant nothing. The
   region adjustment is not used.
3. With Metal3 obstructions and Metal2 obstructions only where no row lies
   (``flow/fill_corridors.tcl``; floorplan specification, section 6.11.4)
   it routed without overflow in 6.5 minutes. Setup repair left clk_core at
   -1.201 ns (19 endpoints) and clk_conv at -0.003 ns.

The worst path ran from ``u_sram_tx1h/read_data[5]`` to
``u_collar_tx1h/fail`` through eight buffers, 3.4 ns, although both ends
lie in the same channel fence:

.. code-block:: text

   0.82    3.39 ^ u_sram_tx1h/read_data[5]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   0.54    3.93 ^ detour_357/X (sg13g2_buf_4)          at 720.0, 633.6
   ...
   0.41    5.00 ^ place34383/X (sg13g2_buf_2)          at 109.0, 801.4
   ...
   0.36    6.45 ^ detour_1294/X (sg13g2_buf_4)         at 511.2, 604.8
   0.19    6.64 v u_collar_tx1h/_109_/Y (sg13g2_nand2_1) at 67.7, 631.3

Placement repair buffered the read-data net, which also leaves the
channel for the functional reader, with a tree whose branch to the
collar starts north of the SRAM (y 801 um against the channel at 604 to
646 um), and the detour stage then buffered that branch along its route
round the SRAM. In R15's global-route database 108 fenced loads hang
behind two or more unfenced buffers from a driver in their own fence;
R14's global-route database has 13 and its ECO database 14. The ECO stage
now joins each such load to its fenced driver before any parasitics are
read (``flow/fence_loads.tcl``).

3 Detailed routing and ECO stage
================================

Detailed routing ended without a violation in 53 minutes. Extraction
then gave:

.. code-block:: text

   routed: worst setup -2.394 ns, worst hold -0.044 ns
   routed: 70 slew and 56 load violations

The ECO stage failed three times before it ran, each on a fault of the
new steps, each fixed on the branch and then in R17's flow:

* ``FENCE_LOAD_MIN_BUFFERS`` unset: the running make had read the old
  ``flow/eco.mk``.
* ``EST-0104 inconsistent parasitics state`` when the fenced loads were
  joined inside the repair window with extracted parasitics loaded. The
  join now runs, and its nets are routed again, before any parasitics are
  read.
* ``RSZ-3006 Failed to insert buffer before loads for net net37142``:
  design repair tried to buffer the scan enable of the correlator's
  clock gate, a held pin, and stopped. Nets into the held clock gates are
  now held during design repair.

With the loads joined (108 loads, 110 nets routed again), clk_core read
-2.298 ns. After the first repair round:

.. code-block:: text

   after round 0: worst setup -1.899 ns, worst hold 0.022 ns
   after round 0: 4 slew and 2 load violations

The collar path is gone. The worst paths are now in the solver, from
``read_index_b`` to ``target_word``, where single-strength cells drive
long wires that repair judged short:

.. code-block:: text

   1.72    7.25 ^ u_stat_store/u_solver/_18166_/Y (sg13g2_a22oi_1)   170 fF, 2.19 ns slew
   0.98    9.94 ^ u_stat_store/u_solver/_25421_/Y (sg13g2_o21ai_1)    70 fF, 1.03 ns slew
   -1.90   slack (VIOLATED)

The kit has no stronger ``a22oi`` or ``o21ai``, and the ECO stage's setup
repair only sizes and swaps (section 3.2 of ``r14_routed.rst``), so these
paths need buffering that the ECO stage does not do. clk_conv read
-0.34 ns on the pre-corrector's ``s2_main`` paths.

4 Conclusion
============

Synthesis without the generic ABC pass shortens the correlator's
accumulator path, which no longer appears among the worst paths, but
the netlist is 11% larger and routes worse: after one ECO round setup
misses by 1.9 ns against R14's 0.40 ns after its first round. The
setting is not taken. The north-east window obstructions, the fill
margins and the ECO stage's fence, port and driver steps found on R15 are
judged on R17.

5 Not done
==========

* R15's ECO rounds after the first were left running at low priority and
  are not reported here; R15 was not filled, signed off or given views.
* The solver paths of section 3 were not studied further on the R14
  netlist.
