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

![Routed layout of run R08](runs/routed.png)

## Status

The design is **not signed off**. The last sign-off run is R08
(`runs/r08_channels.rst`): the RTL and bench of commit 7c1f08e, the flow of
commit 615cd51 to the routed layout and commit 034acbb for the filled GDS,
then one full `make signoff`, whose verdict was SIGNOFF FAIL with 22 checks
passed. Slack, electrical, drc and rtl stand in `signoff/pending` with
R08's figures. The table below gives R08's figures unless a row names
another run.

Since R08 the RTL has changed in one batch with its reasons in the design
review (section 4): read registers beside every SRAM shared with the BIST
collars, a BIST register stage at each facing macro pair, and a timing loop
whose error no longer depends on the loopback phase. The flow has changed
at the floorplan (frozen outline, north rows with 120 um gaps), placement
(channel fences, every SRAM channel and the north row band closed to the
global placer, SRAM input buffers, scan chains stitched again after
legalization), routing (a detour stage, a stop above 100 overflowing
gcells), repair (clock network held, parasitics checked) and decap (kept
where Activ density is short). Runs R09 to R12 (`runs/r09_closure.rst`,
`runs/r10_congestion.rst`, `runs/r11_south_channels.rst`,
`runs/r12_channels_closed.rst`) each stopped at global routing on
congestion that the placement caused, and each cause was fixed in the
placement: the overflow fell from 9,241 gcells (R09) to 1,264 (R12). None
of these changes has sign-off figures yet. Run R14, on commit db2b18c with
the north row band closed as well, passed its tree stage (clk_core
-0.379 ns on 10 correlator endpoints, 154 hold buffers, flow's own figures)
and its detour stage's global route ended without overflow in 2.5 minutes,
the first since R08 (514 nets buffered along their detours). Its later
stages were still running when these figures were recorded
(`runs/r12_channels_closed.rst`, section 3). The bench, coverage and mutants pass on the RTL of commit
3a14cef, which has not changed since.

**RTL freeze** was declared at commit f7c8906. The changes since, each with
its reason, are those of commit e4b0c23 (`runs/r06_rtl_check.rst`) and of
commits 97a2dd4 and 3a14cef (design review, section 4, and the alignment
specification, section 5.2).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Standard cells | about 80,000; ceiling 160,000 | 79,835 at synthesis (73,586 logic cells in the layout); 76,982 after ABC buffers are removed in R09 | R08 sign-off size check; R09 floorplan report |
| Starting utilization | 53% (outline frozen) | 52.99% (R08); 53.88% with the RTL of commit 3a14cef | R08 `check-targets`; R09 floorplan report |
| Outline | 1.6:1, wide side horizontal; 4,440,000 to 4,452,000 um2 | 2,667.17 x 1,666.98 um (1.6000:1), 4,446,108 um2, built by the floorplan script | R08, R09 |
| Keep-out | NE corner, 1/5 width x 1/4 height, no cells or metal | no cells, no metal or fill | R08, `check-targets`, `check-keepout` |
| Core clock | 137.5 MHz at the slow corner | **setup -1.71 ns** (func and mbist, 636 endpoints); -0.056 ns after the tree stage of R13 (flow's own, placement parasitics) | R08 sign-off; `runs/r12_channels_closed.rst` |
| Converter clock | 122.88 MHz at the slow corner | setup +0.001 ns (func) | R08 sign-off, `timing/func/slow_1p08V_125C/setup.rpt` |
| Hold | every corner | **-0.51 ns** (slow), **-0.21 ns** (typical), **-0.14 ns** (fast) | R08 sign-off |
| Clock port skew | 0.5 ns with macros | 0.46 ns | R08 sign-off |
| SRAM clock skew | about 0.7 ns ahead of neighbouring registers | SRAM pins at 2.89 to 3.61 ns against a register mean of 3.91 ns (clk_core, slow) | R08, flow measurement on the extracted layout |
| Static IR drop | 1.6% at the workload's power | 1.31% (14.1 mV) | R08 sign-off |
| Power | reported | 70.87 mW (workload, slow corner) | R08 sign-off |
| DRC | clean | **1 marker** (Activ density of the window that holds the keep-out, 23.49% against 25%) | R08 sign-off |
| Density | 35% global, 25% a window | Activ 36.8%, Metal1 to Metal5 38.4% to 51.2% global; worst window 23.5% (Activ) | R08, `runs/r08/fill_density.txt` |
| LVS, antennas | clean | clean | R08 sign-off |
| Decap | at least 4% of the cell area | 5% (`check-targets` pass) | R08, `check-targets` |
| Spares | within 150 um of every cell, about 2% | every cell within reach (`check-targets` pass) | R08, `check-targets` |
| Taps | five TopMetal2 taps a rail (3 south, 2 north) | as specified | R08, `check-targets` |
| Scan | 8 chains, every flop but the spares | 8,962 flops shift through all 8 chains | R08, `scan_shift.sh` |
| Reset | no unknown control output after reset | 8 of 8 known | R08, `reset_xsim.sh` |
| Pre-corrector latency | at most 10 converter cycles | 8 (bench assertion) | `test=vectors` |
| Alignment loop | at most 14 core cycles | 12 (RTL assertion) | bench, all runs |
| Timing loop accuracy | settled error at most 0.15 sample, image at most -38 dB (alignment specification, section 5.2.10) | 0.116 sample, -41.0 dB over phases 0 to 315 and delays 0 to 63.4 (model); RTL sweep within the error bound at every case | `python3 model/iqc_align.py bound`, `tests/unit/align/run.sh` |
| Correlation and solve | at most 3,150 core cycles a block | 1,094 | R08 sign-off goals |
| Bench, coverage, mutants | pass | 16 of 16 bench items; coverage 98.4% lines, 96.8% branches; mutants 30 of 30 and 20 of 20 | `signoff --only lock,design,bench,coverage,mutants` on commit 3a14cef |
| Memory BIST | passes on the final netlist | passes (gate-level bench on both netlists, R08 RTL); 2,833 cycles from a power-up command, all 14 macros reported with injected faults (RTL of commit 3a14cef) | R08 sign-off gatesim; bench |
| RTL check | pass | **800 of 8,999 registers differ** (R06 RTL); passes on the synthesized netlist of commit e4b0c23 | R08 sign-off, `runs/r06_rtl_check.rst` |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built by `make views` from R08; each corner's model now compared with the netlist at `rsp_valid` within 0.10 ns (R06's views: 0.012 to 0.085 ns) | `doc/integration.rst` |
| Results tables | timing, IR, power, physical, BIST | `make results RUN=...` writes them from a sign-off run; run on R08's sign-off folder only | `scripts/results_tables.py` |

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
| `make cts` ... `make gds` | spares, clock trees with SRAM channel entries, the detour stage (BIST clock buffers and buffers along nets that the router takes round macros), global routing and repair, decap and detailed routing, the ECO stage with repair rounds, fillers, the GDS and its tiled Activ and metal fill |
| `make timing-func` | placed timing in the func mode |
| `make check-floorplan` | holds the placed design to the floorplan targets; `make check-floorplan-bad` shows it failing on a broken database |
| `make ci` | the flow through placement and the checks, as CI runs it |
| `bash .ci/run` | CI: the test command, `make ci`, `signoff --early` on the placed database, the floorplan check, and the scan shift and reset simulations on the placed netlist |
| `bash tests/bench/run.sh` | the twelve bench runs with Verilator, for quick use |
| `bash tests/unit/<unit>/run.sh` | unit benches against the reference model |
| `python3 model/iqc_model.py` | closed-loop convergence of the reference model |
| `make views` | the hand-off views from the finished layout: GDS, abstract LEF, netlist, SPEF and Liberty for each corner, SDC for each mode (`doc/integration.rst`) |
| `make signoff` | builds the GDS, runs the sign-off command in full with `--record`, builds the views (with the spare cell list), then the own checks: `check-targets`, `check-keepout`, `check-density`, `check-clocks`, `gate-checks` and the `-bad` twins on broken copies (about 3 hours 20 minutes from a clean checkout in R08; R09's placement and routing took longer) |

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

## Open items

R08's sign-off misses stand in `signoff/pending` until a full run shows the
changes above. These are the open items and next steps:

- **Routing (R09 to R12).** Until R14 no run since R08 got past global
  routing, and R14's detailed routing has not been recorded.
  R09 and R10 overflowed in the north channels (solver placed there, two
  40 um exits), R11 in the south columns (aligner and coarse search placed
  in the loopback and transmit channels), R12 over STAT2 (the solver's
  register file placed west of the north rows). The north row band is now
  closed to the global placer too, and R14's detour-stage route with it
  left no gcell over. A 10-iteration
  route at legal placement only ranks placements: R12's left 270 gcells and
  its detour route 1,264.
- **Hold buffers.** The tree stage's hold repair inserted 1,143 buffers in
  R11 (17 in R08), 881 of them on scan inputs (`SCD`). The scan chains were
  ordered on a quick placement before global placement, so shift hops joined
  registers on different branches of a 3.4 ns tree, whose 5% derates cost
  about 0.3 ns of hold. They are now stitched again after legalization,
  branch by branch: on R12's placement the hops between branches fell from
  3,218 to 115 and the hold buffers from 619 (R12) to 211 (R13).
- **Clock budget.** `clock_report.tcl` fails on R09's tree: clk_core mean
  insertion 3.41 ns and clk_conv 2.07 ns against 2.0 ns. Three tree trials
  on R10's placement (`runs/r10_clock_trials.rst`) did not meet it: gate
  copies with the builder's balancing gave 3.12 ns, and without the
  builder's delay chains the free registers came out at 2.11 ns with the
  gated and channel branches 0.4 to 0.7 ns behind. The next trial is a trunk
  of its own for the gates and channel entries.
- **BIST clock gate clone.** The tree builder itself cloned the BIST clock
  gate in R08 to R10 (not in R11). The tree stage gives a clone a flat name
  (commit d03286e), so that its nets are annotated.
- **Setup and hold (R08).** -1.71 ns and -0.51 ns in R08; the RTL and flow
  changes that answer each class (`runs/r08_setup_classes.rst`) have not
  reached a sign-off run.
- **Electrical (R08).** 147 slew and 17 load violations; the ECO stage's
  repair rounds on extracted parasitics have not run since.
- **Density (R08).** Activ 23.49% in the north-east window; the decap step
  predicts 27.27% on R08's layout, not yet in a full run.
- **RTL check (R08).** The synthesis hook of commit e4b0c23 has not yet been
  through a full run to a final netlist.
- **Views.** `make views` stops on R08's unannotated nets, as it should, so
  R08's views were built before that check. Under `sta`, the annotation
  check listed 18 nets on R06's views, among them partly annotated drivers,
  which it does not yet tell apart.
- **Release 1.0** is not declared: the block is not signed off.
- **Table writes by command.** A command write of an entry's set while the
  engine processes a block of that chain and state is replaced by the
  engine's write (interface specification, section 5.4). This is a rule for
  the sequencer, not a fault, but a user may not expect it.
