..  ==========================================================================
..  design_review.rst    Faults found in the plan and their fixes
..  ==========================================================================

========================
Hakeon-IQC design review
========================

1 Method
========

The plan was reviewed against the requirements before any design work, by
working concrete cases through it (area and pin counts against the floorplan,
timing budgets across boundaries and corners, clock and power plans, and the
design's own hazards). A second set of cases came from a later reading of the
plan and the requirements, with nothing run. Each row below gives the failing
case, its severity, the fix and the test or run that covers it. A row whose
cover is marked open has no passing test yet.

2 First review
==============

The first review found the faults below.

.. list-table:: First review
   :header-rows: 1
   :widths: 5 30 8 30 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - The early-late error Re{conj(x)(late - early)} takes the sign of the loopback gain's real part, so the loop runs away at 180 degrees and stalls at 90. Truncated 4-bit coarse samples add a bias of 256 to every lag and can hide the peak.
     - high
     - The TX sample is turned by the angle of a phase reference measured in the settle pass, the sum of y(0) conj(sgn x) seeded by the quadrant of the coarse peak, through a five-stage CORDIC. The angle is within 3.6 degrees at every loopback phase and the detector gain is constant. Coarse samples use odd levels from -15 to 15.
     - ``python3 model/iqc_align.py bound``: settled error at most 0.15 sample and image at most -38 dB at phases 0 to 315 degrees in steps of 45 and delays 0 to 63.4 (section 5.2.10 of the specification). Unit bench ``tests/unit/align/run.sh`` (RTL against the model, bit-exact). Bench test=phase (phases 0, 90, 180, 270), test=delay.
   * - R2
     - Block k+1 is captured before block k's set is loaded, so it measures a residual that is already corrected, and a full-step solve cycles without settling. A state change mid-capture files samples of another set into one state.
     - high
     - Each block carries the version of the active set at its first and last sample and is discarded if it changed. The known effect of the set in force is removed from the block sums before merging.
     - bench test=workload (convergence), test=arbitration (state change mid-capture)
   * - R3
     - mu is written at edge 10 while edges 4 to 6 read it, so an integer slip corrupts about nine interpolations.
     - medium
     - No integer slip: the read offset D is fixed for the block, mu stays in [-1/2, 1/2] and a loop that leaves [-1, 1) is discarded. mu is held in the statistics passes.
     - RTL assertion on the loop latency (mu written at edge 12); bench test=delay
   * - R4
     - One sample a cycle needs 54 real products, about 64,000 cells in all and 64% utilization.
     - high
     - TX-only sums move into the coarse passes on one complex multiplier, the early-late difference comes from the Farrow coefficients, and two statistics passes run on two complex multipliers.
     - runs R01 and R02. Open: the design still synthesizes to about 79,600 cells, 2.5 times the plan.
   * - R5
     - p_k contains g sum x(n)x(n-k), about -24 dBc of the image estimate over 512 samples.
     - medium
     - P_k is accumulated and removed with the known set before merging.
     - model convergence run (python3 model/iqc_model.py)
   * - R6
     - A CW tone gives a rank-1 matrix, a zero loopback G = 0 and an idle transmitter R_0 = 0, so the solver divides by zero.
     - high
     - Each block is qualified on R_0, abs(G) and every pivot, with diagonal loading. A failing block keeps the previous set, skips the load and reports its result.
     - bench test=signal (CW tone gives result 5, zero TX 3, zero loopback 4)
   * - R7
     - A BIST command during capture raises BIST_EN with MEN high, the engine correlates March backgrounds and the loader pushes them into a chain. A stop handshake hangs in mbist mode.
     - high
     - BIST starts only at a block boundary with the engine and loader stopped and the writer stopped by handshake or in reset. MEN is low one cycle around each BIST_EN edge. rst_conv_n is held low in mbist mode.
     - bench test=bist; RTL assertion in each SRAM wrapper
   * - R8
     - A converter reset drops the bank-full flag while the core still holds it, giving a spurious full bank. A core reset between request and load hands a chain a zero set. A core reset mid-packet makes a data word a header.
     - high
     - Bank ownership uses level handshakes whose state survives either reset alone. A receiver takes no transfer from a sender in reset. cmd_ready is low in reset and the first word after it is a header.
     - bench test=reset_both, test=reset_conv, test=reset_core
   * - R9
     - At D = 63 the cubic taps read past sample 511 and at D = 0 before sample 0, so wrapped samples enter the sums.
     - medium
     - Coarse passes run over TX 0 to 447 and statistics over 3 to 446, so no read leaves the bank for D from 0 to 63.
     - bench test=delay (D = 0, 1, 62, 63)
   * - R10
     - After a converter reset nothing reloads the chains. After a core reset blocks are filed into state 0. A state change during a load is overwritten by the stale load.
     - high
     - Loads name a chain and read its state when they start. Loads come on a state write, a write of the current entry's valid word and the end of a converter reset. A state-valid bit, cleared by core reset, stops filing and loading.
     - bench test=reset_conv, test=arbitration
   * - R11
     - The SRAMs need up to 0.85 ns of input hold, so balanced clocks would need delay cells on about 1,800 inputs.
     - medium
     - Every SRAM clock pin is clocked about 0.7 ns ahead of its neighbouring registers (useful skew).
     - clock tree stage, run R06 (``sram clock`` lines of the stage log)

3 Second review
===============

The second reading gave the cases below. Each was settled in the
specification before the RTL was written.

.. list-table:: Second review
   :header-rows: 1
   :widths: 5 30 8 30 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - A core reset asserted near an SRAM clock edge clears the enable and address registers inside the macro's hold window and can damage another state's entry. A reset flag asserted while a set is taken loads part of it.
     - high
     - Both resets and both reset flags assert and release on a clock edge of their own domain, through two flip-flops.
     - bench test=reset_core. Zero-delay simulation cannot show the fault itself, and recovery timing of the reset nets after routing is not run yet.
   * - S2
     - After power-up the tables hold random data that can pass as valid sets and swamp the bins.
     - high
     - BIST is required after power-up before the first state write (an integration rule), and an entry counts only with the signature 16'hC0EF in its valid word.
     - bench test=bist (pass-through before BIST from random macro contents)
   * - S3
     - A reset of one domain loses bank ownership, so capture stops or overwrites a bank in use.
     - high
     - A core reset returns both banks to the writer. After a converter reset the writer uses a bank only once the engine has released it.
     - bench test=reset_core, test=reset_conv
   * - S4
     - Blocks with different loopback phases are summed raw, which gives 55% error in the image taps.
     - high
     - Each block is qualified and its image and DC sums are normalized by its own G/R_0 before merging.
     - model closed loop with a 90 degree phase turn (under 0.4 dB change); bench test=phase
   * - S5
     - The early-late gain scales with the product of TX and loopback amplitudes, so one setting is unstable at high level or too slow at low level.
     - medium
     - The loop gain is scaled by the inverse of the measured amplitudes with power-of-two shifts.
     - model loop run at two levels 12 dB apart (python3 model/iqc_align.py 0.6)
   * - S6
     - A chain without a valid state waits forever for a load after a converter reset.
     - medium
     - A chain with no valid state, or whose core is in reset, resumes at once in pass-through; one with a valid state waits at most 128 converter cycles.
     - bench test=reset_conv (chain 1 without a valid state resumes in pass-through)

4 Closure review
================

The layout of run R08 was read path by path, and the cases below changed
the design or the flow. They were worked through against the same
requirements and plan as the first review.

.. list-table:: Closure review
   :header-rows: 1
   :widths: 5 30 8 30 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - C1
     - SRAM read data (5.48 ns access at the slow corner) ran through a collar NOR4 and 1.3 mm of wire in the same cycle, -1.71 ns.
     - high
     - Each SRAM wrapper holds one whole-word read register fed only by DOUT, shared by the functional reader and the collar, which compares the registered word.
     - bench test=bist and test=bist_fault with all 14 macros faulted; timing in run R09
   * - C2
     - One BIST controller drove address, data and strobes of 14 macros over nets that detour round the SRAM stacks, setup -1.41 ns and hold -0.51 ns.
     - high
     - A register stage at each facing macro pair (seven), with BIST_EN staged beside the strobes so the quiet cycles round its edges hold at the macro.
     - wrapper assertions on the BIST_EN rule in every bench run; unit bench tests/unit/ctrl (tb_mbist); timing in run R09
   * - C3
     - Repair at global routing cloned the BIST clock gate, and the clone drove the loopback SRAMs' BIST clocks over an unbuffered 263 fF net that the flow's SPEF left unannotated, so the flow did not see it.
     - high
     - Clock gates and clock nets are dont_touch in every repair after the tree, and every stage that reads parasitics stops on a loaded net without them.
     - the annotation check stops on R08's ECO parasitics (4 nets); run R09
   * - C4
     - The tree builder balanced gated and channel trees with chains of up to 20 delay buffers, so the mean insertion delay reached 3.85 ns and the 5% derates cost about 0.4 ns of the period.
     - medium
     - A clock budget is stated (floorplan specification, section 6.9). A tree without the builder's balancing was tried and left the gated datapath trees 0.4 ns late, so it is not in the flow.
     - open: scripts/clock_report.tcl fails on R08, R09 and R14 (clk_core 2.89 ns); three tree trials on R10's placement (runs/r10_clock_trials.rst) and five trunk trials on R14's (runs/r14_clock_trunk.rst, best 2.26 ns)
   * - C5
     - The 800 um Activ window at the north-east corner holds the keep-out and reached 23.49% against 25%.
     - medium
     - Decap is kept in the empty rows of every window estimated under 26% before fillers, and Activ fill reaches the SRAM outlines.
     - check-density; kit density deck on R08's layout with the new decap step (27.27%); run R14 passes AFil.g2 (27.3%) but misses M2Fil.h and M3Fil.h in the same window (24.9% and 24.3%); run R17 has no DRC marker (C14)
   * - C6
     - Registers of the coefficient manager in the north channel launch 0.85 ns late through the channel clock, and their read-data mux drives 410 fF to the solver, -1.06 ns on 437 endpoints.
     - high
     - Nets that the router takes round macros are buffered along their route, and logic that serves one channel is fenced into it. The channel clock's lateness stays with C4.
     - run R09
   * - C7
     - The global placer put part of the solver into the north channels, whose only exits were two 40 um gaps and the east end, and global routing overflowed in 7,065 gcells (R10) and 9,241 (R09).
     - high
     - Every SRAM channel is closed to the global placer by a soft blockage, and its members are placed along their bands from their macro pins. The north rows have 120 um gaps and start 120 um in from the west core edge. Global routing stops above 100 overflowing gcells.
     - run R11 overflowed in the south channels (8,831 gcells), where the aligner had moved, and R12 over STAT2 (1,264), where the solver's register file had moved west of the north rows, now closed too; trial placements of runs/r10_congestion.rst to runs/r12_channels_closed.rst; run R14 routed without overflow and without a detailed-routing violation
   * - C8
     - The scan chains were ordered on a quick placement before global placement, so 3,218 shift hops joined registers on different branches of the clock tree, and the tree stage of R11 put 881 of its 1,143 hold buffers on scan inputs.
     - medium
     - The chains are stitched again after legalization, keeping each chain's flops and last flop, branch by branch.
     - scripts/scan_shift.sh and the floorplan check on the restitched netlist; R13's tree stage (115 hops, 211 hold buffers)
   * - C9
     - Setup repair in the tree, global-route and ECO stages strung up to 27 single-fanout rebuffer cells in series on paths that needed no delay for hold, 23 of them in front of the correlator's even_held registers in R14's routed layout.
     - high
     - The ECO stage removes chains of four or more before its rounds, and its setup repair only sizes and swaps.
     - R14's ECO variants (runs/r14_routed.rst, section 3.2), -0.609 ns to -0.315 ns; the global-route stage still builds them
   * - C10
     - The restitch after legalization joined four scan chains to their ports past the input buffers, which it then removed as unloaded, and sign-off found the scan inputs without a buffer.
     - medium
     - Each chain starts behind its port's input buffer.
     - trial on R14's global placement (every scan_in drives its buffer); on databases placed before the fix the ECO stage buffers bare ports (C13): run R17 has no port-buffer miss
   * - C11
     - The correlator's even-sum path keeps 44 cells of logic in one cycle, most of them a carry chain, and misses setup by 0.315 ns on 64 endpoints after every repair.
     - high
     - Carry-save accumulators with a two-cycle resolve take the adder out of the loop, 4.24 to 3.01 ns at synthesis (runs/r20_carry_save.rst). Synthesis without the generic ABC pass (trial R15, runs/r15_noabc.rst) was tried before and is not taken.
     - bench, coverage and mutants (30 of 30, after a low-level block was added to test=vectors for a survivor); run R20: no correlator endpoint among the 10 that fail (R19: 19 of 19)
   * - C12
     - Placement repair buffered nets that leave an SRAM channel with trees whose branch back into the channel starts outside it, so fenced loads hang behind unfenced buffers round the SRAM (R15: SRAM read data to its collar past 8 buffers, -1.20 ns at global routing; 108 such loads, R14 13).
     - high
     - The ECO stage joins each fenced load behind two or more unfenced buffers to the driver in its own fence, and routes the joined nets, before any parasitics are read (flow/fence_loads.tcl).
     - trial R15 (collar path gone after the join); run R17 (13 loads)
   * - C13
     - Design repair judges each net by its own straight estimate, not by the extracted wires: in R14 it reported the same seven load and three slew pins repaired in every ECO round and changed none.
     - medium
     - After repair in each ECO round, the driver of every net still over its limit on extracted parasitics gets the next drive strength of its cell family, or a buffer beside it where there is none (flow/size_drivers.tcl); rounds after the first repair with 15% margins. Input ports that reach logic other than one buffer get a buffer (C10 on databases placed before its fix).
     - R14's ECO database (7 of 7 load pins cleared before rerouting); run R17 sign-off electrical 28 of 28
   * - C14
     - The north-east density window holds the keep-out (34.7%), and Metal2 and Metal3 reached 24.86% and 24.27% against 25%: routes a few tracks apart leave gaps narrower than a fill tile and its spacing.
     - medium
     - Metal3 obstructions in bands across the window and Metal2 obstructions in the SRAM halos and the trimmed row below the keep-out keep routes out of areas that fill then covers; metal fill comes closer to the keep-out, the SRAMs and the die edge (floorplan specification, sections 6.11.1 and 6.11.4). A global routing region adjustment raised the router's resource instead of lowering it and is not used. Since run R22 missed again, a metal window still below 27% after tiling gets fill shaped to its free area in pieces of up to 5 um (floorplan specification, section 6.11.1).
     - run R17: check-density passes (Metal2 25.00%, Metal3 26.07%) and the kit's deck finds no marker; run R22 misses M2Fil.h at 24.69%; the shaped fill on R22's unfilled GDS: Metal2 26.30%, Metal3 26.22% in that window, with no fill width, space, spacing-to-metal or 5 um marker by a KLayout probe of those rules; run R26: no DRC marker, north-east window Metal2 25.84%
   * - C15
     - Setup repair in the ECO stage judged what it touched by straight estimates, so single-strength gates in the congested solver area, which drive nets that global routing takes hundreds of microns round (u_solver/_13167_, sg13g2_nand3_1, 137 fF and 1.78 ns), were reported repaired in every round and missed by 0.635 ns in run R17.
     - high
     - Before setup repair in each ECO round, every stage on a failing path that is slower than 0.35 ns at over 0.3 ns of slew on the extracted parasitics is sized up, or gets a buffer between its driver and its net (flow/size_drivers.tcl).
     - trial R18 (runs/r18_slow_stages.rst): -0.635 to -0.314 ns after one round, no solver endpoint left; run R19
   * - C16
     - The solver's bit length for NRM was written as a priority loop over 51 bits, which synthesizes to a chain of 48 NAND stages (6.3 ns at the slow corner) and missed setup by 0.081 ns after every repair in run R20. The aligner's ``msb_index`` of the two magnitude sums is the same kind of loop over 31 bits, and with an adder and the gain comparison after it, it missed setup by 1.03 ns after the tree stage of run R21.
     - medium
     - Both are found by halving the field at each step. Neither change alters the function: a SAT proof in Yosys (``sat -prove``) of each new function against its loop passed, and failed on a copy with one wrong select.
     - bench, coverage and mutants, and the aligner's unit sweep (64 loops), on the new RTL; runs R21 (bit length only) and R22
   * - C17
     - The scan restitch ordered the branches of a chain by their mean x, so chains could begin far from their ports: in run R20 chains 3 and 4 began 1.7 mm from ``scan_in``, and their port paths missed setup by 0.088 ns in the func mode.
     - medium
     - Each chain starts at its port and goes on to the branch with the flop nearest its present end, and each branch is walked from the band and end nearest that point (floorplan specification, section 6.6).
     - R20's legal placement: the first hops of six chains (1,117 to 2,318 um) fell to 159 to 724 um, chain 7's to 1,139 um, and the shift hops between branches from 122 to 114; runs R21 and R22
   * - C18
     - A branch net of the tree builder ran 830 um to three leaf buffers and a register, and sign-off found 236 ps of clock slew at the typical corner against 150 ps in run R20.
     - medium
     - In the tree stage, the far loads of each clock net with more than 0.2 ns of slew at the slow corner move behind a buffer halfway to their centre, in one pass (floorplan specification, section 6.9). R22 moved near and far loads for three rounds and stacked buffers.
     - tree stage on R20's placement: 33 buffers in three rounds, setup -0.092 ns and 258 hold buffers (R20 -0.112 ns, 235); run R22: clock slew 102.6 ps, but three split buffers cascaded on one net delayed the STAT1 channel tree, and clk_core port skew failed at 0.585 ns; the one-pass split on R22's placement, tree stage only: registers within 0.300 ns of the clk_core mean (three rounds: 0.490 ns), 14 tree pins over 0.15 ns at the slow corner (15); run R23's tree stage split 24 nets, after the split was made to move all pins of a cell together (its first version put an SRAM's two BIST clock pins on two nets and stopped the detour stage); run R26: clk_core port skew 0.247 ns and clock slew 129.0 ps at sign-off, both within their limits
   * - C19
     - The host-interface inputs enter at the west edge between the TX SRAM stack and the STAT row, and their registers in ``u_command`` lie about 930 um east, past the solver's crowded cells. In run R22 global routing took ``rsp_ready`` about 4 mm round the STAT row, and its 99 endpoints missed setup by up to 1.155 ns (R20: 0.025 ns on the same port).
     - high
     - The return link gets an output register and a skid register (interface specification, section 4.2): the decoder and the event queue push a word while the skid register is empty, so ``rsp_ready`` reaches only the two registers, their valid bits and clock gates, and none of the decoder's state. A held-off link keeps two words besides the queue of 8, and ``cmd_ready`` rises one cycle after the response's last word is accepted. (Timing-driven global routing, ``-critical_nets_percentage 10``, had given the same route on R22's tree database.)
     - unit and top bench, coverage and mutants pass with the event counts of the new specification (one drop of 11 events in the unit bench, two before); run R23's global-route database (placement parasitics): 5 endpoints behind ``rsp_ready`` (R22 99), worst -0.384 ns at the skid register's clock gate, the net still through ten buffers (1.93 ns) because the return registers sit with ``u_command``; port fences (floorplan specification) hold the cones of ``rsp_ready``, ``bb0_valid`` and ``bb1_valid`` beside their pins: on run R25's detour database (placement parasitics) the three ports have +1.728, +2.303 and +2.380 ns, against -1.714, -1.298 and -1.238 ns without fences (R26); but R24 and R25 then overflowed 10 gcells in the solver area at global route and stopped in antenna repair (GRT-0232), so the release run R26 is built without them (runs/r24_eco_port_fences.rst); still open
   * - C20
     - The ECO stage's first repair round removed setup-repair buffer chains (run R23: six chains, 79 buffers) after the fence step had already run the detailed router in the same OpenROAD session, and the router then crashed in pin access (signal 11) on the round's routing, on every try.
     - high
     - The chains are removed in the fence step, before ``global_route -start_incremental`` and before any detailed route in the session; each chain's driver is joined to its loads inside the window and routed with the fence nets; the repair rounds remove no chain.
     - the ECO stage of the fix on R23's routed database: round 0 routed without a crash (setup -1.943 to -0.642 ns, hold -0.051 to -0.005 ns); run R26's ECO stage ran three rounds without a crash, to -0.213 ns and +0.023 ns
   * - C21
     - The detour stage buffers each net along its global route, and where that route went round the congested solver area the buffers hold the detour through detailed routing. In run R27 every failing setup path ran through such runs: the solver's ``read_index_b[3]`` reached loads 613 um away through ``detour_792`` to ``detour_799`` by a 3,725 um course, and the same path's ``detour_1765`` to ``detour_1773`` took 4,030 um for 483 um. Three further ECO rounds, which only size and swap, left setup at -0.210 ns.
     - high
     - A third ECO stage (floorplan specification, section 6.10) takes the runs of detour buffers on paths below 0 ns whose stages add up to at least twice the straight distance out of the routed database, buffers their nets every 400 um on the straight line from driver to load, leaves a run alone where that line crosses a macro, and then runs the ECO round while a miss remains.
     - trial on R26's ECO database with the paths below +0.15 ns (46 runs): detailed routing stalled near 351 violations, not taken; trial on R27's database with the failing paths only: the three solver nets routed clean, a STAT read net across STAT3 left 12 Metal5 shorts, hence the macro rule; run R28: -0.210 to -0.005 ns after the straightening and +0.004 ns after the second round, sign-off setup +0.0043 ns and SIGNOFF PASS (runs/r27_eco_stages.rst); the solver area's routing demand, which is the cause, is not changed, and the margin is 4 ps
   * - C22
     - The flow estimated wires with the platform's RC figures, a correlation on small designs that gives Metal5 0.086 fF/um. Run R26's routed block extracted 0.218 fF/um on Metal5 at the slow corner, where global routing puts the long nets: its global-route stage ended at -0.16 ns, the extracted routed block read -1.94 ns (an ``sg13g2_nand4_1`` in the solver took 2.0 ns into 476 um of Metal5 and 136 fF), and the three ECO stages spent 4.5 hours on what the earlier repairs had not seen, so that one clean run took about 8.5 hours, longer than a working session.
     - high
     - The flow's estimates take RC figures fitted to the routed block (floorplan specification, section 6.10): ``scripts/wire_rc_fit.py`` writes ``flow/wire_rc.tcl`` from R26's routed database and extraction, and every stage sources it after the platform's file.
     - on R26's global-route database (run record R30, section 2): clk_core -1.07 ns with the platform's figures and -1.61 ns with the fitted ones on placement parasitics, -0.78 and -2.29 ns on global-route parasitics, against -1.94 ns extracted after detailed routing; run R30 (run record R30, section 3); run R36, the clean run of the flow with it: ECO stage -1.748 to +0.011 ns in three rounds with no further ECO stage needed, sign-off setup +0.0115 ns and SIGNOFF PASS in 4 hours 49 minutes (run record R36)
   * - C23
     - The global-route stage and the ECO stages hold the nets into the clock gates during repair, and odb refuses to move a pin off a held net. Run R30's global-route stage stopped with ODB-0372 in its first setup repair iteration: ``u_capture_reader/_1108_/A`` was taken off ``net30711``, driven by the buffer ``place30713`` from the solver's ``blk_taken``, whose other load is the GATE pin of ``u_command/u_taken_gate``. ``_1108_/A`` was on the failing path, and swapping the inputs of a load moves its pins between nets. R26 had not met such a path.
     - high
     - Setup repair in the global-route stage sizes and buffers only, and in the ECO stages sizes only: no pin swap where nets are held (floorplan specification, section 6.10). Buffering checks the net it starts from. A first fix, taken on the guess that rebuffering had reached the held net from a free driver, holds the nets up the buffer and inverter chain that drives each held net too (commit c036558); run R32 stopped at the same pin with it, so it did not address the cause, and it stays as a guard.
     - R30's detour database: 179 nets held with the chains, ``blk_taken`` among them; R32 stopped as R30 did (run record R30, section 3); runs R33 and R34 on the fix repaired past that point, and R36 ran through the ECO stages to sign-off without ODB-0372
   * - C24
     - With the fitted wire RC, R34's routed block still read -1.33 ns before ECO repair, on the path of R26's second worst: the solver's ``_18676_`` (``sg13g2_nand4_1``, which has no stronger twin) drives 343 um of wire to one buffer (1.46 ns). Sizing cannot mend that stage, and setup repair's buffer move leaves a net with one load alone, so only the ECO stage's slow-stage step, after routing, had mended such stages.
     - medium
     - The global-route stage runs the slow-stage step after its setup repair, on global-route parasitics (floorplan specification, section 6.10).
     - probe on R34's global-route database (run record R30, section 4): clk_core -1.241 to -0.417 ns on global-route parasitics (150 to 19 endpoints; 117 stages, 79 drivers sized, 50 buffered); the global-route stage of the change on a copy of R34's detour database (run R35); run R36 (run record R36, sections 2 and 3): 136 stages, 94 sized, 47 buffered, but the routed block read -1.748 ns against R34's -1.328 ns without the step, with other worst paths (the solver's ``shifted_held`` from the STAT reads; R34's ``blk_taken`` path is not among the ten worst), so the step moved the worst paths and did not improve the routed figure; it stays in the flow that signed off
