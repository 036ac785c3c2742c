# ----------------------------------------------------------------------------
# hakeon_iqc.limits.toml    Specification limits for hakeon_iqc
# ----------------------------------------------------------------------------

kind = "block"
kit  = "ihp-sg13g2"

# Planned size, corrected after the first synthesis at LAGS = 4, is about
# 80,000 cells, because the library has no full-adder cell. The setting is a
# ceiling at twice that, since synthesis settings alone move the count by half.
cells = 160000

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

# Static drop is 2% per rail at 1.25 times peak-workload power. The drop
# scales with current, so the bar at the workload's own power is 1.6%.
[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"

[decks]
density = true

# Every target holds at the slow corner, power and drop included.
[power]
corner = "slow_1p08V_125C"

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk_core"]
modes          = ["func", "mbist"]
period_ns      = 7.2727
uncertainty_ns = [0.05, 0.2182]

[[timing.clock]]
name           = ["clk_conv"]
modes          = ["func"]
period_ns      = 8.1380
uncertainty_ns = [0.05, 0.2441]

[[timing.clock]]
name           = ["clk_core", "clk_conv"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

[[timing.port]]
name      = ["bb0_*", "bb1_*"]
modes     = ["func"]
input_pct = [0, 45]

[[timing.port]]
name       = ["dac0_*", "dac1_*", "orx_sel"]
modes      = ["func"]
output_pct = [0, 50]

[[timing.port]]
name      = ["orx_i*", "orx_q*", "orx_valid"]
modes     = ["func"]
input_pct = [0, 40]

[[timing.port]]
name       = ["cmd_*", "rsp_*"]
modes      = ["func", "mbist"]
input_pct  = [0, 50]
output_pct = [0, 50]

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# A block takes ceil(64 / LAGS) coarse passes of 512 cycles, plus about
# 3,000 cycles for correlation and solve.
[[goal]]
figure = "correlate_solve_cycles"
value  = "bench_block_cycles - 512 * bench_coarse_passes"
max    = 3150

[[goal]]
figure = "bench_block_cycles"

# Outline frozen with the RTL: 2,667.17 x 1,666.98 um at 1.6:1, from 53%
# starting utilization of the frozen netlist.
[[goal]]
figure = "die_area_um2"
min    = 4440000
max    = 4452000
