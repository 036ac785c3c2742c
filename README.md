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

![Routed layout of run R06](runs/routed.png)

## Status

The figures below come from run R06 (`runs/r06_full_pass.rst`): the RTL and
bench of commit 7c1f08e built by the flow of commit c7f7e48 to a filled GDS,
then one full `make signoff`. The design is **not signed off**. The sign-off
command's verdict was SIGNOFF FAIL, with 22 checks passed and seven failed
(slack, clocks, electrical, parasitics, routing, drc, rtl); each failure now
stands in `signoff/pending`, so the same run now ends SIGNOFF OPEN. Flat
timing is the sign-off run itself, because the block is flat.

**RTL freeze** is declared at commit f7c8906, the last RTL change. After
freeze an RTL change needs a reason from a report, a review or a failing
test, recorded in `runs/`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Standard cells | about 32,000; ceiling 64,000 | 79,835 at synthesis (73,586 logic cells in the layout) | R06, size passes at 96,000 |
| Starting utilization | 53% | 52.99% | R06, `make check-targets` |
| Outline | 1.6:1, wide side horizontal | 2,667.17 x 1,666.98 um (1.6000:1) | R06 |
| Keep-out | NE corner, 1/5 width x 1/4 height, no cells or metal | no cells; **metal fill inside** | R06, `check-targets`, `check-keepout` |
| Core clock | 137.5 MHz at the slow corner | **setup -2.29 ns** (func, 1,161 endpoints) | R06 sign-off |
| Converter clock | 122.88 MHz at the slow corner | **setup -0.46 ns** (func) | R06 sign-off, `timing/func/slow_1p08V_125C/setup.rpt` |
| Hold | every corner | **-0.54 ns** (func, slow); -0.42 ns (fast) | R06 sign-off |
| Clock port skew | 0.5 ns with macros | **1.07 ns** | R06 sign-off |
| SRAM clock skew | about 0.7 ns ahead of neighbouring registers | 0.0 to 1.0 ns ahead at the tree stage | R06, `sram clock` lines of the tree log |
| Static IR drop | 1.6% at the workload's power | 1.29% (13.96 mV) | R06 sign-off |
| Power | reported | 68.35 mW (workload, slow corner) | R06 sign-off |
| DRC | clean | **95,108 markers** (minimum area, density) | R06 sign-off |
| LVS, antennas | clean | clean | R06 sign-off |
| Decap | at least 4% of the cell area | 5.09% | R06, `check-targets` |
| Spares | within 150 um of every cell, about 2% | 1.77%; **16 cells farther** | R06, `check-targets` |
| Taps | five TopMetal2 taps a rail (3 south, 2 north) | as specified | R06, `check-targets` |
| Scan | 8 chains, every flop but the spares | 8,962 flops shift through all 8 chains | R06, `scan_shift.sh` |
| Reset | no unknown control output after reset | 8 of 8 known | R06, `reset_xsim.sh` |
| Pre-corrector latency | at most 10 converter cycles | 8 (bench assertion) | `test=vectors` |
| Alignment loop | at most 14 core cycles | 12 (RTL assertion) | bench, all runs |
| Correlation and solve | at most 3,150 core cycles a block | 1,094 | R06 sign-off goals |
| Bench, coverage, mutants | pass | coverage 98.4% lines, 96.7% branches; mutants 96.7% and 100% | R06 sign-off |
| Memory BIST | passes on the final netlist | passes (gate-level bench on both netlists) | R06 sign-off gatesim |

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
| `make cts` ... `make gds` | spares and clock trees, global routing, decap and detailed routing, the ECO stage, fillers and metal fill, and the GDS |
| `make timing-func` | placed timing in the func mode |
| `make check-floorplan` | holds the placed design to the floorplan targets; `make check-floorplan-bad` shows it failing on a broken database |
| `make ci` | the flow through placement and the checks, as CI runs it |
| `bash .ci/run` | CI: the test command, `make ci`, `signoff --early` on the placed database, the floorplan check, and the scan shift and reset simulations on the placed netlist |
| `bash tests/bench/run.sh` | the twelve bench runs with Verilator, for quick use |
| `bash tests/unit/<unit>/run.sh` | unit benches against the reference model |
| `python3 model/iqc_model.py` | closed-loop convergence of the reference model |
| `make signoff` | builds the GDS, runs the sign-off command in full with `--record`, then the own checks: `check-targets`, `check-keepout`, `gate-checks` and each one's `-bad` twin on a broken copy (about 3 hours from a clean checkout) |

`build/` may be a link to a folder elsewhere; every result is rebuilt from
committed files.

## Documents

The specification is `doc/spec.rst` with its datapath and floorplan sections,
the gate-level checks are described in `doc/gate_checks.rst`,
the ports, packets and registers are in `doc/interface.rst`, and the design
review's findings and their covers are in `doc/design_review.rst`. Run records
are in `runs/`.

## Changed since run R06

The flow of this commit differs from that of R06 in the points below. None
of them has been through a sign-off run yet, so the figures above and the
rows of `signoff/pending` still describe R06.

- The ECO stage extracts in an OpenROAD session of its own, so that the
  router's patches stay in the database (the cause of R06's minimum-area
  markers). Its repair is switched off in `flow/eco.mk`, because with every
  placed cell locked it left 38 overlapping cells (run R07).
- Metal fill is taken out of the keep-out again after it is added.
- Each spare tie cell drives at most 8 inputs, and a cell left farther than
  140 um from every spare group gets a group beside it.
- The clock trees are balanced with Metal4's wire figures, and clocks route
  on Metal3 to Metal5. In run R07 this brought the SRAM clock pins to 0.6 to
  0.8 ns ahead of their registers but left the gap between gated and free
  trees.
- The shift SDC holds both reset pins high, as the tester does, and the
  sign-off configuration no longer lists a shift-mode reset crossing. A
  timing and crossings run on the R06 layout with this SDC removed the
  shift-mode miss on `cmd_ready` and passed crossings.
- The GDS keep-out check looks at cell, metal, via and fill layers only, and
  the script that breaks the finished layout clears dont_touch before it
  removes spares.

## Open items

Every sign-off miss of run R06 stands in `signoff/pending` with its figure.
The causes are found in `runs/r06_full_pass.rst`, and these fixes are the
next step:

- **Clock trees.** After routing, the registers behind clock gates arrive
  0.4 ns before the free ones, which gives the setup (-2.29 ns), hold
  (-0.54 ns) and port-skew (1.07 ns) misses. At the tree stage, with
  placement parasitics, the two were balanced within 0.03 ns. Balancing the
  trees with Metal4's wire figures and routing clocks on Metal3 to Metal5 did
  not close it in the trial build of run R07 (routed setup -1.95 ns). The
  SRAM clock pins landed 0.0 to 1.0 ns ahead of their registers in R06.
- **Repair after routing.** The ECO stage extracts and reports only, so the
  171 slew and 41 load violations that routing left stay. In run R07 its
  repair took the routed setup from -1.95 to -1.00 ns and hold from -0.48 to
  -0.08 ns, but left overlapping cells, because every placed cell was locked.
- **Router patches and density.** The ECO stage extracted parasitics in the
  session that wrote the database, which drops the router's patches
  (95,000 minimum-area markers). The platform's metal fill leaves Metal1 to
  Metal5 under the kit's density of 35% (25% in 800 um windows), and Activ
  has no fill. A fill of its own, in tiles, is still to be written. The
  patches and the fill in the keep-out are handled in the flow since R06.
- **Spares.** Each group's single tie cell drives 25 inputs, and two of
  those nets are only partly extracted. Sixteen cells lie more than 150 um
  from a group. The script that breaks the finished layout for
  `check-targets-bad` stopped (ODB-0362), so the decap and spare items are
  not yet shown failing. All three are handled in the flow since R06 and
  wait for the next run.
- **Shift-mode constraint.** The 7 ns bound on the asynchronous reset pins
  meets the 20 ns output budget on the test bypass to `cmd_ready`. The shift
  SDC now holds the resets high, as the tester does.
- **RTL check.** 801 registers' next states differ from the RTL, mostly sum
  and carry words of carry-save adders, though the final netlist is proved
  equal to the synthesized one and every gate-level bench run passes. The
  cause is not found.
- **Keep-out GDS check.** In R06 it searched every layer and so reported the
  N-wells of the cells along the keep-out edge as well as the fill. It now
  looks at cell, metal, via and fill layers, and has not yet been seen
  failing on a broken GDS in that form.
- **Size.** The design synthesizes to 79,835 cells, 2.5 times the planned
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
- **Surviving mutant.** One of 30 survives: the top bit of a 33-bit carry-save
  word in the TX statistics, which cannot change any output because the 444
  flipped terms of a pass add a multiple of 2^33. It is listed, not removed.
- **Table writes by command.** A command write of an entry's set while the
  engine processes a block of that chain and state is replaced by the
  engine's write (interface specification, section 5.4). This is a rule for
  the sequencer, not a fault, but a user may not expect it.
- **Not built:** the hand-off views (abstract LEF and timing model).
- **Power sources** in `signoff/hakeon_iqc.toml` are the TopMetal2 taps of
  the current die and must move with it.
