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

The figures below come from commit f7c8906 (run R05 in `runs/`, with the
bench, coverage and mutant figures of the same commit). The design is **not
signed off**: it is placed and meets the placement timing bar, but has no
clock tree, routing or GDS yet.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Standard cells | about 32,000; ceiling 64,000 | 79,849 (73,648 after ABC's buffers are removed) at synthesis | R05 |
| Starting utilization | 53% | 52.99% | R05, `make check-floorplan` |
| Outline | 1.6:1, wide side horizontal | 2,667.17 x 1,666.98 um (1.6000:1) | R05 |
| Keep-out | NE corner, 1/5 width x 1/4 height, no cells or metal | 533.57 x 419.58 um, checked | `make check-floorplan` |
| Core clock | 137.5 MHz at slow corner | WNS +0.136 ns (placement, func) | R05 |
| Converter clock | 122.88 MHz at slow corner | WNS +0.224 ns (placement, func) | R05 |
| Placement bar (this stage) | WNS no worse than -0.36 / -0.41 ns | met on both clocks | R05 |
| Pre-corrector latency | at most 10 converter cycles | 8 (bench assertion) | `test=vectors` |
| Alignment loop | at most 14 core cycles | 12 (RTL assertion) | bench, all runs |
| Correlation and solve | at most 3,150 core cycles a block | 1,094 (block_cycles 9,286 - 512 x 16) | `test=workload` |
| Bench, coverage, mutants | pass | pass: coverage 98.4% lines, 96.7% branches; mutants 28 of 30 and 19 of 20 caught (bars 85% and 70%) | `signoff --only` |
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
| `bash .ci/run` | CI: the test command, `make ci`, `signoff --early` on the placed database, the floorplan check (about 15 minutes from a clean clone) |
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

- **Size.** The design synthesizes to 79,849 cells, 2.5 times the planned
  32,000 and over the specification's ceiling of 64,000, though under the
  sign-off size bar of 96,000 (runs R01 and R02). `LAGS` is 4, the smallest
  allowed.
- **Timing loop accuracy.** D + mu settles up to about half a sample early
  where the quadrant rotation of the early-late detector leaves up to 45
  degrees of phase (design specification, section 5.2.9). The loop locks and
  the image still falls from about -27 dB to about -50 dB, but the error
  limits the image rejection and rises after a loopback phase change. The
  bench logs the error and does not bound it, because the specification
  states no bound.
- **Surviving mutants.** Three survive (28 of 30 and 19 of 20 caught, above
  the bars): a carry bit of a wrapping 33-bit TX statistics sum, which no
  input can reveal because 444 flipped products add a multiple of 2^33; the
  BIST controller releasing the capture hold two cycles early, which no port
  rule of the interface specification bounds; and a constant bit of the
  BIST event's queue entry, which a second fault macro (stat3) in the fault
  run did not catch. No test reaches these three yet.
- **Table writes by command.** A command write of an entry's set while the
  engine processes a block of that chain and state is replaced by the
  engine's write (interface specification, section 5.4). This is a rule for
  the sequencer, not a fault, but a user may not expect it.
- **Not built:** clock tree (with the SRAMs' useful skew), spare groups,
  decap, routing, antenna repair, fill, GDS, hand-off views, IR drop, DRC,
  LVS, gate-level simulation, equivalence, crossings on the final netlist,
  and `make signoff`. RTL freeze is not declared.
- **Own checks not written yet:** scan shift simulation through every chain,
  the four-state Icarus reset simulation, and the checks of decap, spares and
  taps. The floorplan check exists and is shown failing on a broken
  database.
- **Power sources** in `signoff/hakeon_iqc.toml` are the TopMetal2 taps of
  the current die and must move with it.
- Two SRAM pins sit on their Liberty limits after placement (slew of
  `A_DIN[0]` of TX1L and TX1H, load of `B_DOUT[9]` of LB1L).
