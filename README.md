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

![Placed layout](runs/placed.png)

## Status

The figures below come from commit @FIGCOMMIT@ (run R03 in `runs/`). The design
is **not signed off**: it is placed, but has no clock tree, routing or GDS yet,
and the placed timing misses the core-clock bar.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Standard cells | about 32,000; ceiling 64,000 | @CELLS@ at synthesis | R03 |
| Starting utilization | 53% | @UTIL@ | R03, `make check-floorplan` |
| Outline | 1.6:1, wide side horizontal | @DIE@ | R03 |
| Keep-out | NE corner, 1/5 width x 1/4 height, no cells or metal | @KEEPOUT@, checked | `make check-floorplan` |
| Core clock | 137.5 MHz at slow corner | WNS @WNSCORE@ ns (placement, func) | R03 |
| Converter clock | 122.88 MHz at slow corner | WNS @WNSCONV@ ns (placement, func) | R03 |
| Placement bar (this stage) | WNS no worse than -0.36 / -0.41 ns | @BAR@ | R03 |
| Pre-corrector latency | at most 10 converter cycles | 8 (bench assertion) | `test=vectors` |
| Alignment loop | at most 14 core cycles | 12 (RTL assertion) | bench, all runs |
| Correlation and solve | at most 3,150 core cycles a block | @CORR@ (block_cycles @BLOCK@ - 512 x 16) | `test=workload` |
| Bench, coverage, mutants | pass | pass: coverage @COV@, mutants @MUT@ | `signoff --only` |
| Memory BIST | passes on the final netlist | passes in RTL simulation only | `test=bist` |
| Setup and hold after routing, IR drop, antennas, DRC, LVS, fill, decap, spares | specification's | not built | open |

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
| `make timing-func` | placed timing in the func mode |
| `make check-floorplan` | holds the placed design to the floorplan targets; `make check-floorplan-bad` shows it failing on a broken database |
| `make ci` | the flow through placement and the checks, as CI runs it |
| `bash .ci/run` | CI: the test command, `make ci`, `signoff --early` on the placed database, the floorplan check |
| `bash tests/bench/run.sh` | the twelve bench runs with Verilator, for quick use |
| `bash tests/unit/<unit>/run.sh` | unit benches against the reference model |
| `python3 model/iqc_model.py` | closed-loop convergence of the reference model |
| `make signoff` | not built yet: it fails and says so |

`build/` may be a link to a folder elsewhere; every result is rebuilt from
committed files.

## Documents

The specification is `doc/spec.rst` with its datapath and floorplan sections,
the ports, packets and registers are in `doc/interface.rst`, and the design
review's findings and their covers are in `doc/design_review.rst`. Run records
are in `runs/`.

## Open items

@OPEN@
