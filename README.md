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

The figures below come from run R08 (`runs/r08_channels.rst`): the RTL and
bench of commit 7c1f08e, built from a clean folder by the flow of commit
615cd51 to the routed layout and by commit 034acbb to the filled GDS, then
one full `make signoff`. The design is **not signed off**. The sign-off
command's verdict was SIGNOFF FAIL, with 22 checks passed. Slack,
electrical, drc and rtl are open, each with a row in `signoff/pending`.
Clocks, routing and parasitics failed only because their R06 rows had
nothing left to cover, and those rows are gone, so the same run now ends
SIGNOFF OPEN. Flat timing is the sign-off run itself, because the block is
flat.

**RTL freeze** was declared at commit f7c8906. One RTL change has been made
since, with its reason from the sign-off RTL check (`runs/r06_rtl_check.rst`,
commit e4b0c23). It and its synthesis hook have been through the bench,
coverage, mutants, a gate-level bench run and the RTL check on the
synthesized netlist, but not yet through a full flow run.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Standard cells | about 32,000; ceiling 64,000 | **79,835** at synthesis (73,586 logic cells in the layout) | R08, size passes at 96,000 |
| Starting utilization | 53% | 52.99% | R08, `make check-targets` |
| Outline | 1.6:1, wide side horizontal | 2,667.17 x 1,666.98 um (1.6000:1) | R08 |
| Keep-out | NE corner, 1/5 width x 1/4 height, no cells or metal | no cells, no metal or fill | R08, `check-targets`, `check-keepout` |
| Core clock | 137.5 MHz at the slow corner | **setup -1.71 ns** (func and mbist, 636 endpoints) | R08 sign-off |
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
| Correlation and solve | at most 3,150 core cycles a block | 1,094 | R08 sign-off goals |
| Bench, coverage, mutants | pass | coverage 98.4% lines, 96.7% branches; mutants 96.7% and 100% | R08 sign-off |
| Memory BIST | passes on the final netlist | passes (gate-level bench on both netlists) | R08 sign-off gatesim |
| RTL check | pass | **800 of 8,999 registers differ** (R06 RTL); passes on the synthesized netlist of commit e4b0c23 | R08 sign-off, `runs/r06_rtl_check.rst` |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built by `make views` from R08 | `doc/integration.rst` |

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
| `make cts` ... `make gds` | spares, clock trees with SRAM channel entries, global routing, decap and detailed routing, the ECO stage with repair, fillers, the GDS and its tiled Activ and metal fill |
| `make timing-func` | placed timing in the func mode |
| `make check-floorplan` | holds the placed design to the floorplan targets; `make check-floorplan-bad` shows it failing on a broken database |
| `make ci` | the flow through placement and the checks, as CI runs it |
| `bash .ci/run` | CI: the test command, `make ci`, `signoff --early` on the placed database, the floorplan check, and the scan shift and reset simulations on the placed netlist |
| `bash tests/bench/run.sh` | the twelve bench runs with Verilator, for quick use |
| `bash tests/unit/<unit>/run.sh` | unit benches against the reference model |
| `python3 model/iqc_model.py` | closed-loop convergence of the reference model |
| `make views` | the hand-off views from the finished layout: GDS, abstract LEF, netlist, SPEF and Liberty for each corner, SDC for each mode (`doc/integration.rst`) |
| `make signoff` | builds the GDS, runs the sign-off command in full with `--record`, builds the views, then the own checks: `check-targets`, `check-keepout`, `gate-checks` and each one's `-bad` twin on a broken copy (about 3 hours 20 minutes from a clean checkout) |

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

The RTL and synthesis of commit e4b0c23 differ from those of R08: a synthesis
hook keeps the register arrays' names and the solver's binary shift code,
and the constant-one register bits of four product sum words leave the RTL
(`runs/r06_rtl_check.rst`). The next full run will be the first with them.

## Open items

Every sign-off miss of run R08 stands in `signoff/pending` with its figure.
The causes are in `runs/r08_channels.rst`, and these are the next steps:

- **Setup, -1.71 ns.** The worst paths run on nets that detour round the
  SRAM stacks: a collar NOR4 above `u_sram_lb1l` drives a register two
  channels away, 330 um apart but routed over 1,312 um, and the BIST
  broadcast to the far SRAMs misses by 1.4 ns the same way. Placement and
  every repair estimate such nets as straight, so the ECO stage did not
  buffer them. Keeping each collar's logic in its own channel, or buffering
  by the routed length, is the next step.
- **Hold, -0.51 ns.** Timing repair at global routing cloned the BIST clock
  gate, and the clone drives the loopback SRAMs' BIST clock buffers over an
  unbuffered 263 fF net, so those clocks arrive 1 ns late. The clone's net
  carries an instance's name, which OpenSTA does not find in the flow's
  SPEF, so the flow did not see it. Clock gates must be kept from cloning.
- **Electrical.** 147 slew and 17 load violations at the slow corner, on the
  same detoured nets and on SRAM data and BIST inputs.
- **Clock latency.** The tree builder balances the macro net, which now
  carries the channel entries and clock gates, against the register net
  with chains of 20 delay buffers, so the mean latency rose from 2.9 to
  3.85 ns. Port skew passes at 0.46 ns against 0.5 ns, with little margin.
- **Density.** The 800 um window at the north-east corner holds the whole
  keep-out, and its Activ reaches 23.49% against 25%. Filling every free
  area outside the cell outlines would reach only 24.1%, so this is a
  property of the floorplan and stays listed.
- **RTL check.** R08 ran the R06 RTL, so the check gives 800 differing
  registers. Commit e4b0c23 makes it pass on the synthesized netlist, and
  the next full run must show it on the final netlist.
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
- **Views.** The hand-off views were read back by OpenROAD and OpenSTA only.
  The netlist leaves out the antenna diodes, whose pins the SPEF still
  names.
- **Power sources** in `signoff/hakeon_iqc.toml` are the TopMetal2 taps of
  the current die and must move with it.
