# Hakeon-IQC

`hakeon_iqc` corrects transmit IQ imbalance and LO leakage for both chains of
a two-chain cellular transceiver. Each chain's 16-bit baseband passes a widely
linear pre-corrector (four complex image taps on the conjugate signal and a DC
offset) on the 122.88 MHz converter clock and leaves as 14-bit DAC data. Blocks
of 512 transmit and loopback samples are captured in double-buffered SRAMs and
processed on the 137.5 MHz core clock: a coarse 4-bit delay search, a cubic
Farrow timing loop, correlation, a merge into per-state statistics and a
sequenced solver that writes smoothed coefficients back to the chain. The block
is flat, in IHP SG13G2, with 14 SRAMs.

![Routed layout of run R40](runs/r40_routed.png)

## Sign-off

**The repaired RTL is signed off: run R40 gave `SIGNOFF PASS hakeon_iqc:
29 passed`** (not applicable: frozen, rebuilt, levels, faults, record) on
the layout of commit 559fd42, with the flow of commit c3ccd06
(`runs/r40_signoff_eco.rst`; verdicts `runs/r40/signoff_summary.txt`;
results tables `runs/r40/results.rst`). Setup meets by +0.048 ns at the
slow corner (clk_core, `u_capture_reader/strm_x[23]` to the aligner's
`ref_i[21]`; clk_conv +0.067 ns), hold by +0.026 ns at the fast corner,
and grid, IR drop, clock-pin slew (106.63 ps at the typical corner), DRC,
LVS, antennas, electrical, gate-level BIST, the RTL check, equivalence,
bench, coverage and mutants pass.

The RTL of 559fd42 holds the eight repairs of commit f7e5b7b at the ports
(the coarse search counts its lags from the DAC output, interface
specification, section 3.2; a state or set change at any TX sample of a
capture discards the block; `STATUS` bit 0 stays high until the block's
result is filed; `mbist_start` held high over a core reset starts no
BIST; an `ERRORS` clear in the cycle of an early valid is taken first;
`BLOCKS[31:16]` counts every result 1 and 2; `CTRL`'s capture bits cross
as one word; the capture wrappers' `BIST_EN` assertions hold in the mbist
mode), the shift mode's `scan_en` timing, and the set loader's mend (a
load that a converter reset overlaps is dropped, and an open request is
withdrawn while the converter domain is in reset; interface
specification, section 5.3). Each has a test that fails before its mend
and passes after it (`reset_conv_load`, commit 5d55d56, for the last).
The test command passes on commit 5d55d56 in a clean clone (lock, design,
bench 16 of 16, coverage 3 of 3, mutants 2 of 2).

How R40 was made: its stages up to the third ECO stage are those of run
R39, one `make signoff` from a clean clone of 559fd42 with an empty build
folder (`runs/r39_new_layout.rst`); R40 is `make signoff` in a clone of
main on a copy of R39's build folder, where every earlier stage's content
stamp matched and only the new fourth ECO stage (`flow/eco_signoff.tcl`),
the finishing stage, the GDS and fill, the sign-off command, the views and
the own checks ran (started 16:04 UTC on 2026-12-28, sign-off verdict at
19:05, own checks ended at 19:28). That stage
mends R39's three sign-off misses on the routed database: it ties the
supply pins of held cells (the useful-skew cells were on no net), splits
three solver register banks' clock leaf nets by cloning their driver
(279 ps of clock-pin slew at the typical corner in R39), and reads the
SPEF before the SDC, so that its repair times the ports from the register
that sign-off chooses (R39: -0.060 ns on `cmd_data[1]`; R40 +0.085 ns).
No run has built commit c3ccd06 or later from an empty build folder.

**The views and the own checks pass.** R40's `make signoff` built the 13
views, but their read-back failed at the slow corner: the Liberty model
reached `rsp_valid` from `clk_core` 0.110 ns ahead of the netlist, against
the project's tolerance of 0.10 ns, because the models were characterized
with an ideal edge at the clock ports while the `clk_core` port drives
0.2 pF (0.336 ns of slew at the slow corner with its driving cell).
Commit 4d48374 writes the models with each clock port's transition from
its driving cell at the corner; `make views` at that commit rebuilt the 13
views from R40's final database and read them back: model minus netlist
at `rsp_valid` +0.038 and +0.034 ns (slow), +0.034 and +0.030 ns
(typical), +0.030 and +0.027 ns (fast) (`runs/r40/views_check.txt`). The
own checks of R40's `make signoff` pass, apart from the two listed items:
`check-targets` (starting utilization OPEN), `check-keepout`,
`check-density`, the scan shift of all 8 chains, the reset simulation and
every `-bad` twin, and `check-clocks` OPEN on 62 items.

### Release 1.0's sign-off (R36)

The sign-off that follows, R36, is of the RTL of release 1.0, which has
the eight faults that f7e5b7b repairs.

Run R36 gave **`SIGNOFF PASS hakeon_iqc: 29 passed`** (not applicable:
frozen, rebuilt, levels, faults, record) from **one `make signoff` in a
clean clone of commit 1c32fb5**, with an empty build folder and an empty
HOME, at 14 threads (`runs/r36_clean_run.rst`; summary
`runs/r36/signoff_summary.txt`). It started at 07:23 UTC on 2026-12-27 and
ended at 12:13 UTC: 3 hours 27 minutes of stages to the filled GDS, the
sign-off command (61 minutes, DRC the last) and 22 minutes of views and own
checks. The commits after 1c32fb5 up to dae6852 change documents, run
records and the wording of the two reasons in `signoff/pending`, and add
the IR drop map (`scripts/ir_map.py`, `make ir-map`). From f7e5b7b on, the
RTL, the testbench, the shift mode's constraints, the views and the setup
repair options of the global-route and ECO stages (defabc3) change, so
R36's figures are of 1c32fb5 only.

Setup meets by 11.5 ps at the slow corner (+0.0115 ns, clk_core, STAT1
read data into the solver's `shifted_held[4]`; clk_conv +0.0141 ns), hold
by +0.023 ns at the fast corner, and DRC, LVS, antennas, electrical, IR
drop, gate-level BIST, the RTL check, equivalence, bench, coverage and
mutants pass. The same `make signoff` built the 13 views and read them
back, and ran the own checks: `check-targets`, `check-keepout`,
`check-density`, the scan shift of all 8 chains and the reset simulation
passed, and every `-bad` twin was rejected. Two own items stay open, each
listed in `signoff/pending` as the project's own row, which the sign-off
command does not judge: the **clock budget** (`check-clocks` OPEN on 66
items: clk_core mean insertion 3.39 ns against 2.0 ns) and the
**starting utilization** (54.82% against 53%).

The flow of R36 is that of runs R30 to R35: the flow's estimates use wire
RC fitted to a routed block (commit fcb06d3, design review C22), setup
repair swaps no pins where nets into the clock gates are held (c036558,
5d7f2b7, C23), the global-route stage runs the ECO stage's slow-stage step
(7f58cbc, C24), and commit 1c32fb5 runs it at 14 threads instead of 8. Its
ECO stage took the routed block from -1.748 ns to +0.011 ns in three
rounds, and the second and third ECO stages found nothing to repair. R28
(commit 2b941de, +0.0043 ns) was the first SIGNOFF PASS, on a copy of
R26's build folder rather than from a clean checkout; R29 to R35 did not
reach sign-off (`runs/r30_wire_rc.rst`).

## Release 1.0

Release 1.0 is commit **1c32fb5**, built by run R36: one `make signoff` in
a clean clone of 1c32fb5 from an empty build folder with an empty HOME,
verdict **SIGNOFF PASS** (29 passed), 4 hours 49 minutes
(`runs/r36_clean_run.rst`). Its views were built and read back: the filled
GDS, the abstract LEF, the netlist, Liberty and SPEF for each corner, the
SDC of each mode and the spare cell list (`doc/integration.rst`, section
6); they are build products and are not copied into the repository. Its
results tables are `runs/r36/results.rst`. Release 1.0 was first declared
at commit 1094c15 on run R26, which was not signed off (setup -0.213 ns);
that declaration is replaced by this one. Release 1.0 has the eight faults
that f7e5b7b repairs. No release of the repaired RTL is declared: its
sign-off run R40 reused R39's stages instead of starting from an empty
build folder, and its views were rebuilt after the run with a changed
views step.

`signoff run signoff/hakeon_iqc.toml --release` was not run, since two
items are open: the clock budget and the starting utilization, listed in
`signoff/pending` with their figures and causes (section Open items). The
setup margin is 11.5 ps.

## Status

The figures below are R40's (layout of commit 559fd42, flow of commit
c3ccd06, sign-off on 2026-12-28) unless a row names another run. The clock
budget (after three recorded attempts) and the starting utilization (the
outline is frozen by the die-area goal) stay open, listed in
`signoff/pending` as the project's own rows.

**RTL freeze** was declared at commit f7c8906. The changes since, each with
its reason, are those of commit e4b0c23 (`runs/r06_rtl_check.rst`) and of
commits 97a2dd4 and 3a14cef (design review, section 4, and the alignment
specification, section 5.2), of commit 6cb1968 (the return link's skid
register, design review C19), of commit f7e5b7b (the eight repairs at
the ports, `runs/r37_rtl_repairs.rst`) and of commit 559fd42 (the set
loader's mend).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Standard cells | about 80,000; ceiling 160,000 | 79,815 logic cells at sign-off (86,431 from synthesis before buffer removal) | R40 sign-off size check and figures |
| Starting utilization | 53% (outline frozen) | **54.83%**, open, in `signoff/pending` (carry-save correlator after the freeze; R36 54.82%) | R40 `check-targets` |
| Outline | 1.6:1, wide side horizontal; 4,440,000 to 4,452,000 um2 | 2,667.17 x 1,666.98 um (1.6000:1), 4,446,119 um2, built by the floorplan script | R40 sign-off goals, `check-targets` |
| Keep-out | NE corner, 1/5 width x 1/4 height, no cells or metal | no cells, no metal or fill | R40 `check-targets`, `check-keepout` |
| Core clock | 137.5 MHz at the slow corner | **+0.048 ns** (func and mbist; `u_capture_reader/strm_x[23]` to the aligner's `ref_i[21]`; next `cmd_data[1]` to `u_command/word_addr[1]`, +0.085 ns) | R40 sign-off setup report, func mode |
| Converter clock | 122.88 MHz at the slow corner | +0.067 ns (`u_precorrector0/s2_first` to `result_im[3]`) | R40 sign-off setup report, func mode |
| Hold | every corner | +0.115 ns (slow), +0.058 ns (typical), +0.026 ns (fast), func mode | R40 sign-off, `runs/r40/results.rst` |
| Clock port skew | 0.5 ns with macros | 0.220 ns (clk_conv, slow; clk_core 0.152 ns); clock-pin slew 106.63 ps (typical, limit 150 ps) | R40 sign-off |
| Clock budget | mean insertion at most 2.0 ns, registers within 0.4 ns, SRAM pins 0.5 to 0.9 ns ahead, clock slew at most 0.15 ns | **clk_core mean 3.066 ns (2.796 to 3.366 ns); clk_conv 2.080 ns (1.930 to 2.311 ns); SRAM BIST clock pins 0.18 to 0.32 ns ahead; 10 tree pins over 0.15 ns** (62 items), open and listed in `signoff/pending`; sign-off clock-pin slew 106.63 ps passes | R40 `check-clocks` (`runs/r40/check_clocks.txt`), R40 sign-off |
| Static IR drop | 1.6% at the workload's power | 1.29% (VDD, 14.0 mV; VSS 1.22%); at 1.25 times the power 1.62% against 2% | R40 sign-off, `runs/r40/results.rst` |
| Power | reported | 70.28 mW (workload, slow corner) | R40 sign-off |
| Electrical | no slew, load or port buffer miss | none at any corner (28 of 28) | R40 sign-off |
| DRC | clean | clean (KLayout rules and density) | R40 sign-off |
| Density | 35% global, 25% a window | every layer and window within the limits (lowest window Metal3 26.50%) | R40 `density_report.py` on the final GDS (`runs/r40/check_density.txt`) |
| LVS, antennas | clean | clean | R40 sign-off |
| Decap | at least 4% of the cell area | 14.11% (`check-targets` pass) | R40 `check-targets` |
| Spares | within 150 um of every cell, about 2% | 120 groups, 1.90%, every cell within 140.8 um | R40 `check-targets` |
| Taps | five TopMetal2 taps a rail (3 south, 2 north) | as specified | R40 `check-targets` |
| Scan | 8 chains, every flop but the spares | 9,461 flops shift through all 8 chains | R40 `scan_shift.sh` |
| Reset | no unknown control output after reset | 8 of 8 known | R40 `reset_xsim.sh` |
| Pre-corrector latency | at most 10 converter cycles | 8 (bench assertion) | `test=vectors` |
| Alignment loop | at most 14 core cycles | 12 (RTL assertion) | bench, all runs |
| Timing loop accuracy | settled error at most 0.15 sample, image at most -38 dB (alignment specification, section 5.2.10) | 0.116 sample, -41.0 dB over phases 0 to 315 and delays 0 to 63.4 (model); RTL sweep within the error bound at every case | `python3 model/iqc_align.py bound`, `tests/unit/align/run.sh` |
| Correlation and solve | at most 3,150 core cycles a block | 1,094 | R40 sign-off goals |
| Bench, coverage, mutants | pass | 16 of 16 bench items over 12 runs; coverage 3 of 3; mutants 2 of 2 | R40 sign-off; test command in a clean clone of 8d6234d with an empty HOME (the `reset_conv` run with `reset_conv_settle`) |
| `scan_en` in shift | 0.50 of the 40 ns period, met at the slow and fast corners | from `scan_en`: setup +9.189 ns (slow) and +15.197 ns (fast), hold +1.032 ns (slow) and +0.333 ns (fast); the sign-off command's shift mode passes over all its paths (setup +5.085 ns, hold +0.026 ns) | OpenSTA on R40's views in the shift mode (`runs/r40/probe_scan_en.txt`); R40 sign-off |
| Memory BIST | passes on the final netlist | gate-level bench passes on the synthesized and final netlists (24 of 24 items); 2,833 cycles from a power-up command | R40 sign-off gatesim and figures |
| RTL check | pass | passes on the final netlist (7 of 7) | R40 sign-off |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | 13 views built from R40's final database and read back: models +0.038 ns (slow), +0.034 ns (typical) and +0.030 ns (fast) late at `rsp_valid`, within 0.10 ns (R40's own `signoff` target, before commit 4d48374, had the slow model 0.110 ns early); not copied into the repository | `make views` at 4d48374 on R40's build (`runs/r40/views_check.txt`) |
| Results tables | timing, IR, power, physical, BIST | `runs/r40/results.rst`, written by `scripts/results_tables.py` from R40's sign-off folder and reports; `runs/r36/results.rst` and earlier for the earlier runs | `scripts/results_tables.py` |

## Build and test

The project's test command, which CI runs, is

    signoff run signoff/hakeon_iqc.toml --only lock,design,bench,coverage,mutants

`signoff` is the machine's sign-off command and is a tool that this project
needs; only its `SIGNOFF PASS` counts as signed off. The other tools are
OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang`), Verilator,
KLayout, Python 3 with NumPy and the IHP SG13G2 PDK under `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make synth` ... `make place` | synthesis, then floorplan, macros, pins, power grid, scan, global and detailed placement, each saving a database in `build/hakeon_iqc/` |
| `make cts` ... `make gds` | spares, clock trees with SRAM channel entries, the detour stage (BIST clock buffers and buffers along nets that the router takes round macros), global routing and repair, decap and detailed routing, the ECO stage with repair rounds, a second ECO stage with more rounds (`make eco-more`), a third that buffers detoured nets on failing paths again on the straight line and repairs (`make eco-straight`), a fourth that ties held cells' supply pins, splits register clock leaf nets over the slew budget and repairs with the port budgets placed as sign-off places them (`make eco-signoff`), fillers, the GDS and its tiled Activ and metal fill |
| `make timing-func` | placed timing in the func mode |
| `make wire-rc WIRE_RC_FROM=<build folder> WIRE_RC_RUN=<run>` | fits the wire RC of the flow's estimates to a finished run's routed database and its extraction, and writes `flow/wire_rc.tcl` (committed; the flow never rewrites it) |
| `make check-floorplan` | holds the placed design to the floorplan targets; `make check-floorplan-bad` shows it failing on a broken database |
| `make ci` | the flow through placement and the checks, as CI runs it |
| `bash .ci/run` | CI: the test command, `make ci`, `signoff --early` on the placed database, the floorplan check, and the scan shift and reset simulations on the placed netlist |
| `bash tests/bench/run.sh` | the twelve bench runs with Verilator, for quick use |
| `bash tests/unit/<unit>/run.sh` | unit benches against the reference model |
| `python3 model/iqc_model.py` | closed-loop convergence of the reference model |
| `make ir-map` | after `make signoff`: the static IR drop map of both rails from the sign-off command's voltage lists (`scripts/ir_map.py`; `make ir-map-bad` shows it failing on a broken list); R36's map is `runs/r36_ir_map.png`, written by it |
| `make views` | the hand-off views from the finished layout: GDS, abstract LEF, netlist, SPEF and Liberty for each corner, SDC for each mode (`doc/integration.rst`) |
| `make signoff` | builds the GDS, runs the sign-off command in full with `--record`, builds the views (with the spare cell list), then the own checks: `check-targets`, `check-keepout`, `check-density`, `check-clocks`, `gate-checks` and the `-bad` twins on broken copies (R36, from a clean clone at 14 threads: 3 hours 27 minutes of stages to the filled GDS, 61 minutes for the sign-off command, 22 for the views and own checks; R39's stages to the third ECO stage took 3 hours 51 minutes, and R40's fourth ECO stage 61 minutes, its finishing, GDS and fill 16 minutes, its sign-off command 98 minutes, DRC the last, and its views and own checks 23 minutes) |

`build/` may be a link to a folder elsewhere; every result is rebuilt from
committed files.

## Documents

The specification is `doc/spec.rst` with its datapath and floorplan sections,
the gate-level checks are described in `doc/gate_checks.rst`, the hand-off
views in `doc/integration.rst`,
the ports, packets and registers are in `doc/interface.rst`, and the design
review's findings and their covers are in `doc/design_review.rst`. Run records
are in `runs/`.

## Changed since run R08

Each change has its failing case in the design review (section 4) and is
described in the specification.

| Change | Commit | Checked by |
|---|---|---|
| Read register in every SRAM wrapper, shared with the BIST collar | 97a2dd4 | bench, unit benches, coverage, mutants |
| BIST register stage at each facing macro pair | 97a2dd4 | bench (all 14 macros faulted), unit BIST bench |
| Phase-free early-late detector, then pipelined | 97a2dd4, 3a14cef | model bound, unit sweep, bench phase and delay runs |
| Outline frozen in the floorplan script | 6d81ab9 | `check-floorplan` |
| Channel fences, SRAM input buffers, detour stage, ECO repair rounds | 4635496 | run R09 to global routing |
| Clock network held in every repair, parasitics annotation check | 6d81ab9, 4635496 | the check stops on R08's ECO parasitics (4 nets) |
| Decap by density window, Activ fill to the SRAM outlines, density listing | 4635496 | R08's layout with the new decap step: north-east window 23.52% to 27.27%, kit density deck clean |
| Clock budget and its measurement | 4635496 | `clock_report.tcl` fails on R08 and on R09's tree |
| Spare cell list in the views, integration notes | 9ef7716 | list on R08's layout, failing on an untied copy |
| Global routing stops above 100 overflowing gcells | 9778848 | stopped R10 (7,065) and R11 (8,831); fails on R09's report (9,241) |
| North rows with 120 um gaps, 120 um in from the west core edge | b0fd8ad, 54353aa | trial placements in `runs/r10_congestion.rst`; run R11 routed the north rows |
| Every SRAM channel closed to the global placer, members placed along their bands | 7cacbda | trials in `runs/r11_south_channels.rst`; run R12 (no foreign cells, clk_core -0.116 ns after the tree, 1,264 gcells over) |
| Results tables, Liberty model compared with the netlist | 9637a2e, 39933b8 | R08's sign-off folder, R06's views, each with a failing input |
| Scan chains stitched again after legalization, branch by branch | 1ca2940 | scan shift of all 8 chains and the floorplan check on the restitched netlist; R13's tree stage (211 hold buffers) |
| North row band closed to the global placer | db2b18c | trial placement on R12's scan database (no gcell over in a 10-iteration route) |
| Antenna repair may put diodes on clock nets | f2054f4 | run R14's global routing (ODB-0373 before) |
| ECO rounds clear decap beside changed cells and hold the rest in place | ca5b51e, 4e0d28e | R14's ECO stage (DPL-0036 before, also on the unchanged routed database) |
| ECO removes rebuffer chains and repairs setup by sizing and swapping only | 8ed207f, b5a22be, b348959 | R14's ECO variants (`runs/r14_routed.rst`, section 3.2): -0.609 ns before, -0.315 ns after |
| Scan chains restitched behind the scan_in input buffers | df0d2c6 | trial on R14's global placement only; not yet in a full run |
| Views keep the antenna diodes in the netlist; annotation check takes ports under `sta` | c2e05ee | R14's views (30 nets partly annotated before) |
| Metal2 and Metal3 obstructions in the north-east density window, from global routing on | dbc5bbb, 5f3ec39 | R15's and R17's global routes (no overflow) |
| Metal fill closer to the keep-out, the SRAMs and the die edge | a725e1c | R14's GDS filled again (north-east Metal2 24.86% to 25.09%); kit deck on five clips |
| ECO stage joins fenced loads past unfenced buffers to their fenced driver, buffers bare input ports | b34e269, 1b3401c, c10383b | R15 (108 loads, collar path gone), R17 (13 loads, 6 scan inputs) |
| ECO stage sizes drivers of nets over their limits on extracted parasitics; holds nets into clock gates during design repair; two rounds, margins after the first | b34e269, bd76f15, e1be9ab, 5ab18b7 | R14's ECO database (7 of 7 load pins); R17's first ECO attempt (0 slew and 0 load violations after two rounds) |
| Synthesis without the generic ABC pass: tried, not taken | 8b8a763 (branch) | trial R15 (`runs/r15_noabc.rst`): -1.9 ns after the first ECO round |
| ECO stage sizes or buffers the slow stages of failing setup paths on the extracted parasitics before setup repair | 12140a5 | trial R18 (-0.635 to -0.314 ns); run R19 (-0.311 ns, no solver path left) |
| Carry-save correlator accumulators with a two-cycle resolve; low-level block in `test=vectors`; floorplan check reports pending items as open; stronger routability inflation in global placement | b17ab00, 54f7b29, dd38a12, f4b84d9, 731b701, a1e5eda | bench, coverage, mutants (30 of 30); run R20 (-0.088 ns, no correlator path, no DRC marker) |
| Bit length of NRM and the aligner's `msb_index` as halving searches | 159942a, cf92c27 | SAT proof of each against its loop; bench, coverage, mutants, aligner sweep; run R22 (neither path fails) |
| Scan chains restitched from their `scan_in` ports, nearest branch next | 159942a | R20's legal placement (first hops 1,117 to 2,318 um down to 159 to 724 um); run R22 (no scan-input path fails) |
| Clock loads over 0.2 ns of slow slew split behind a buffer in the tree stage | 159942a | tree stage on R20's placement (33 buffers, -0.092 ns); run R22 (clock slew 102.6 ps, R20 235.69 ps) |
| ECO stage may run a third round | 027ec2f | run R22 (-1.173, -1.168, -1.155 ns after the three rounds) |
| Clock slew split on far loads only, in one pass; all pins of a cell move together | 2a87fcd, 8ecbc72 | tree stage on R22's placement (registers within 0.300 ns of the clk_core mean, three-round split 0.490 ns); run R23's tree and detour stages (the first version stopped the detour stage with ODB-0372) |
| Return link with an output and a skid register | 6cb1968 | unit and top bench with the new event counts, coverage, mutants; run R23's global-route database: 5 endpoints behind `rsp_ready` (R22 99), worst -0.384 ns on placement parasitics |
| Metal windows below 27% after tiling get fill shaped to their free area, pieces of at most 5 um | 138c0a7, 6ede5bb, ff4a591 | R22's unfilled GDS: north-east Metal2 24.69% to 26.30%, Metal3 25.61% to 26.22%; a KLayout probe of the fill rules finds no marker; not yet in a finished run |
| Global-route stage holds the nets into clock gates for its repairs | 0be7fd8 | run R23's global-route stage (RSZ-3006 before) |
| ECO stage removes setup-repair buffer chains in its fence step, before any routing in the session | f00f33b | the ECO stage on R23's routed database (round 0 routed, -1.943 to -0.642 ns; R23 crashed there); run R26 |
| Port fences for `rsp_ready`, `bb0_valid` and `bb1_valid`: tried, not taken | f00f33b; left empty in 1094c15 | runs R24 and R25 (`runs/r24_eco_port_fences.rst`): the three port paths +1.7 to +2.4 ns on the detour database (R26 without fences -1.2 to -1.7 ns), but 10 overflowing gcells in the solver area and GRT-0232 in the global-route stage's antenna repair |
| Second ECO stage: up to three more repair rounds on the ECO stage's database, setup repair aimed at +0.05 ns | 2b49c6e | run R27 (`runs/r27_eco_stages.rst`): -0.213 to -0.210 ns, 15 to 7 failing endpoints, clk_conv met |
| Third ECO stage: runs of detour buffers on failing setup paths taken out and their nets buffered on the straight line (not across a macro), then repair rounds | 77f7abd | two trials on R26's and R27's ECO databases (section 3 of the record); run R28: -0.210 to +0.004 ns on the flow's extraction |
| Clock budget in `signoff/pending` after three recorded attempts; `check-clocks` reports a listed miss as open | 26c94e4 | clock report on R26's ECO database: OPEN when listed, FAIL when not listed, FAIL when listed and passing |
| Wire RC of the flow's estimates fitted to the routed block (design review C22) | fcb06d3 | probes on R26's routed and global-route databases (`runs/r30_wire_rc.rst`, sections 1 and 2); runs R30 to R34 |
| Nets up the buffer chain into a held net held too; setup repair swaps no pins where nets are held (C23) | c036558, 5d7f2b7 | R30 and R32 stopped with ODB-0372 before; R34's global-route stage repaired past that point |
| Global-route stage runs the ECO stage's slow-stage step after setup repair (C24) | 7f58cbc | probe on R34's global-route database (-1.241 to -0.417 ns on global-route parasitics); run R36 (136 stages, 94 sized, 47 buffered; routed -1.748 ns, R34 -1.328 ns, with other worst paths) |
| Flow at 14 threads | 1c32fb5 | run R36: the same databases as at 8 threads up to the detour stage; clean `make signoff` in 4 hours 49 minutes, SIGNOFF PASS |
| Eight repairs at the ports (loopback lags from the DAC output, tag change at any TX sample, `STATUS` bit 0, `mbist_start` over a core reset, `ERRORS` order, `BLOCKS` count, `CTRL` as one word, mbist-mode assertions) | f7e5b7b | a top-level or unit test for each that fails on dae6852 and passes after; test command at b58a157; run R37 to detailed routing, not signed off |
| Testbench tests run in sequence in twelve runs | ec3dddb, b58a157 | bench 16 of 16, coverage, mutants in a clean clone of b58a157 |
| `scan_en` timed in shift, launched on both clocks and bounded by the shift period less the uncertainty | f7e5b7b, b97d310, e12cbd7 | probe on R37's tree stage (setup +8.9 ns, hold +0.227 ns at the fast corner); `signoff --early` on R37's global placement |
| Setup repair in the global-route and ECO stages without pin swaps and gate cloning | defabc3 | R37's global-route stage (ODB-0372 before) |
| Tree stage's slew split takes port-driven clock nets | 571b2bb | tree-stage trial on R37's placement (root input slew 0.893 to 0.214 ns); run R38 on the same placement: routed -0.832 ns setup and -0.222 ns hold against R37's -2.630 and -1.164 ns |
| Useful-skew step moves to the tree stage, after the tree and ahead of its repair; the set loader drops a load that a converter reset overlaps | 559fd42 | R39: global-route stage -0.123 ns (R38 -0.842 ns), ECO stage +0.033 ns after two rounds; `reset_conv_load` fails on ba2b63e, passes on 559fd42 |
| Fourth ECO stage: supply pins of held cells tied by name, register clock leaf nets over the slew budget split by cloning their driver, SPEF read before the SDC so that port budgets sit on sign-off's register, then repair rounds | 0c47230, c3ccd06 | run R40 on R39's third-ECO database: 16 supply pins tied, 6 clones on 3 leaf nets, setup -0.060 to +0.047 ns in one round; sign-off grid, IR, clock-pin slew (106.63 ps) and setup (+0.048 ns) pass; the supply check stops on a database with VSS left out (`runs/r40/probe_tie_bad.txt`) |
| Bench test `reset_conv_settle`: a converter reset cuts the receiver path's settling, and the next block must start at the 65th accepted sample | d8732c6 | fails on a copy of the writer without the settle count's reset, passes on d8732c6 (`runs/reset_conv_settle_mutant.txt`); test command in a clean clone of 8d6234d: bench 16 of 16, coverage 3 of 3, mutants 2 of 2; the RTL is unchanged, and R40's sign-off ran the bench before this test was added |
| Timing models characterized with each clock port's transition from its driving cell | 4d48374 | R40's views: slow model -0.110 ns before, +0.038 ns after, at `rsp_valid` (tolerance 0.10 ns) |
| Content stamps name their inputs from the checkout's root | a6c1dac | R40 on a copy of R39's build folder from another clone: no stage before the new one ran again (R38 and R40's first start had run synthesis again) |
| Second ECO stage's first round delays the clock of the aligner's 20 gain-shift registers (delay cell and buffer on each of their five leaf nets) | 89dab93 | probe on R38's ECO database, unrouted (into them -0.69 to -0.01 ns, out of them +0.34 to -0.41 ns); R38's second ECO stage, round 0 routed: -0.680 to -0.024 ns (2 endpoints), hold +0.005 ns |

## Open items

- **Clock root drive.** The `clk_core` port drives 0.2 pF of wire to its
  two loads (since R38 the tree stage's split puts the root buffer's loads
  behind a buffer far from the pin), 0.336 ns of slew at the slow corner
  with the integration notes' driving cell. Sign-off passes with it, and
  the models now take that transition, but a buffer at the pin would cut
  it. The output register `u_command/rsp_valid` (`sg13g2_sdfrbpq_1`)
  drives 0.216 pF to its port buffer with 1.358 ns of slew
  (`runs/r40/probe_views_arc.txt`; output slack +0.128 ns at slow).
- **No run of the current flow from an empty build folder.** R40 is
  `make signoff` on a copy of R39's build folder: R39 built the stages to
  the third ECO stage from an empty folder at 559fd42, and R40 added the
  fourth ECO stage and everything after it. The content stamps show the
  earlier stages' inputs unchanged, so an empty-folder run of c3ccd06 at 14
  threads is expected to repeat them, but none was made, and no release
  of the repaired RTL is declared. R40's views were rebuilt by `make
  views` at 4d48374 after its `make signoff`, whose own views step had
  failed.
- **Clock pins left over the tree's budget (R40).** The fourth ECO stage
  leaves four clock pins over 0.15 ns at the slow corner: three SRAM clock
  pins (0.153 to 0.164 ns), which it does not touch since the tree stage
  sets the SRAM clocks ahead of their registers, and
  `u_precorrector1/prod_re[17]` (0.158 ns) on the branch net
  `clknet_5_29_0_clk_conv_regs`. Sign-off's limit, 150 ps at the typical
  corner, is met (106.63 ps at that register). The tree stage's own split
  still skips leaf nets whose loads lie within `CLOCK_SPLIT_REACH` on both
  sides of their driver; the ECO stage mends them after routing.
- **Unit benches outside CI.** CI runs the top-level bench, coverage and
  mutants; the unit benches under `tests/unit` are run by hand only, so a
  fault that only a unit bench shows is not caught on landing.
- **Aligner gain-shift paths.** The aligner's gain-shift registers take
  `gain_shift` of the sum of two `msb_index` searches (`rtl/iqc_aligner.sv`),
  about 7 ns of logic at the slow corner, and close only with the
  useful-skew step's delay cells ahead of their clock pins
  (`flow/useful_skew.tcl`, in the tree stage since 559fd42; R38's record
  `runs/r38_clock_root.rst`). R40's worst clk_core path ends in the
  aligner too (`ref_i[21]`, +0.048 ns).

`signoff/pending` holds two rows under the project's own keys, which the
sign-off command does not judge and the own checks report as OPEN: the
starting utilization of the floorplan check and the clock budget of
`check-clocks`. R36's and R40's sign-offs passed with them listed. These are the open
items and weaknesses:

- **Setup margin.** R40: +0.048 ns at the slow corner (clk_core, into the
  aligner's `ref_i[21]`) and +0.067 ns on clk_conv. R36 (release 1.0):
  +0.0115 ns at the slow corner, on the STAT1 read
  path into the solver's `shifted_held[4]`, and +0.0141 ns on `bb1_valid`
  into the converter clock's sample gate. A top-level clock uncertainty
  above the block's 0.218 ns takes them away. The clk_core path is of the
  family of R28's last path (STAT read data through the STAT read
  multiplexer into the shifter), which in R28 held detour buffers of 2 to
  3.7 mm where the straight line crosses a macro; the cause is the solver
  area's routing demand (design review C21), which no change has lowered
  yet. R36's detours on that path were not measured.
- **Estimates before routing.** The global-route stage's last estimate of
  R36 read -1.62 ns and its routed block -1.748 ns; the ECO stage's three
  rounds closed setup. The fitted RC (C22) was taken from R26's routed
  block and is taken again when the floorplan or the routing layers change.
  The slow-stage step in the global-route stage (C24) changed which paths
  are worst after routing but did not improve the routed figure (R34
  without it: -1.328 ns). R36's global route left 35 gcells over (limit
  100), which detailed routing cleared.
- **Starting utilization.** 54.83% in R40 and 54.82% in R36 against 53%
  within a point (R22 54.79%), because the carry-save accumulators add 35,894 um2 of
  cells after the outline was frozen by the die-area goal. Listed as open
  in `signoff/pending`.
- **Clock budget (as in every run since R14).** In R40 `check-clocks`
  reports 62 items as OPEN: clk_core mean insertion 3.066 ns and clk_conv
  2.080 ns against 2.0 ns, the SRAM BIST clock pins 0.18 to 0.32 ns ahead
  of their registers, and 10 tree pins over 0.15 ns (worst 0.223 ns at
  `sram_bist_clock_12/A`, fast corner). R36 reported 66 items as OPEN: clk_core mean insertion 3.39 ns against 2.0 ns,
  clk_conv 2.20 ns, SRAM clock pins 0.11 to 0.99 ns ahead of their
  registers against 0.5 to 0.9 ns (the BIST clock pins 0.11 to 0.40 ns),
  and 52 tree pins over 0.15 ns of slew at the slow corner (worst
  0.638 ns at the root's input buffer `wire41735`). Registers are within
  0.28 ns of the clk_core mean and 0.38 ns of the clk_conv mean. Three
  attempts are recorded: clock wire figures and layers (R07,
  `runs/r07_clock_trial.rst`), tree trials on R10's placement
  (`runs/r10_clock_trials.rst`) and trunk trials on R14's placement
  (`runs/r14_clock_trunk.rst`, best 2.09 ns with placement parasitics,
  with 21 SRAM pins then outside their window). The BIST gate's tree
  across the die sets a floor near 2.1 ns for the registers round the
  SRAMs. Listed in `signoff/pending` as `clock_budget`. The sign-off
  clock slew, 143.98 ps at the typical corner, is 6 ps inside its limit.
- **Stray files of the ECO stage.** R36's ECO rounds left three global
  router congestion reports in the clone's top folder under names of
  unprintable bytes, and R40's fourth ECO stage one; nothing reads them,
  and their cause was not traced.
- **Three copies of the ECO round.** `flow/eco.tcl`, `flow/eco_round.tcl`
  and `flow/straighten.tcl` each hold the second half of an ECO round
  (the fourth ECO stage uses the last for its clock split), so
  that each stage's database stood while the next was added; they should
  become one procedure when the ECO stages are next rebuilt.
- **Port fences.** Fencing the cones of `rsp_ready`, `bb0_valid` and
  `bb1_valid` beside their pins took their paths from -1.2 to -1.7 ns to
  +1.7 to +2.4 ns on the detour database (placement parasitics), but
  runs R24 and R25 then left 10 overflowing gcells in the solver area, and
  the global-route stage stopped in antenna repair (GRT-0232) after 89
  minutes (`runs/r24_eco_port_fences.rst`). The release flow leaves the
  fence list empty; the solver area's routing demand must come down
  before the fences can go back.
- **Decap share.** Decap is 14.1% of the cell area in R40 and 13.9% in R36 (13.5% in R28
  and R26), nearly three times the 5% aim, because every window that the
  estimate puts below 26% Activ keeps all its decap. Leakage and area were
  not judged against that.
- **Buffer chains before the ECO stage.** Setup repair in the tree and
  global-route stages still builds rebuffer chains (R14's tree stage held
  chains of 27, 22, 21, 20 and 14). The detour stage and the ECO stage
  remove them, and the global-route stage does not. A trial of the same
  removal at the end of the global-route stage, followed by setup repair
  by sizing and swapping, ran on R14's detour database: it removed the
  chain of 23, and the stage's worst setup on global-route parasitics came
  out at -0.50 ns against R14's -0.36 ns, so it was not taken into the flow.
- **Release sign-off bars.** `signoff run signoff/hakeon_iqc.toml
  --release` was not run, because the two items above are open.
- **Table writes by command.** A command write of an entry's set while the
  engine processes a block of that chain and state is replaced by the
  engine's write (interface specification, section 5.4). This is a rule for
  the sequencer, not a fault, but a user may not expect it.
