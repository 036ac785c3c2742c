# ----------------------------------------------------------------------------
# hakeon_iqc.toml    Sign-off configuration for hakeon_iqc
# ----------------------------------------------------------------------------

include = "signoff/hakeon_iqc.limits.toml"
design  = "design.json"

# About 80,000 cells and 14 SRAMs. Drop, DRC and the gate-level runs take
# several times the default time-outs at this size.
patience = 4

# ----------------------------------------------------------------------------
# Build products
# ----------------------------------------------------------------------------

[files]
synth = "build/hakeon_iqc/synth.v"
odb   = "build/hakeon_iqc/final.odb"
gds   = "build/hakeon_iqc/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/sdc/hakeon_iqc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/hakeon_iqc_shift.sdc", "flow/sdc_mode/hakeon_iqc_shift_scan_en.sdc"]

[[mode]]
name = "mbist"
sdc  = ["flow/sdc/hakeon_iqc_mbist.sdc"]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 20

# The tester launches and strobes the scan pins on the shift clock. Half of
# the 40 ns period goes to the tester and board, as on the at-speed links,
# and the other half is far more than one port-to-flop hop needs. The same
# share holds in the other modes, where the pins are timed at speed.
[[timing.port]]
name       = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
input_pct  = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name       = ["mbist_done", "mbist_fail"]
output_pct = [0, 50]

# In shift every functional pin keeps its at-speed share of the period.
[[timing.port]]
name      = ["bb0_*", "bb1_*"]
modes     = ["shift"]
input_pct = [0, 45]

[[timing.port]]
name      = ["orx_i*", "orx_q*", "orx_valid"]
modes     = ["shift"]
input_pct = [0, 40]

[[timing.port]]
name       = ["cmd_*", "rsp_*"]
modes      = ["shift"]
input_pct  = [0, 50]
output_pct = [0, 50]

# In mbist the converter outputs hang on registers of the stopped clock. The
# SDC gives them the core budget so that each output has a delay.
[[timing.port]]
name       = ["dac0_*", "dac1_*", "orx_sel"]
modes      = ["shift", "mbist"]
output_pct = [0, 50]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v"]

[[macro]]
name  = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.v"]

[[macro]]
name  = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops at the floorplan and the eight chains are stitched after placement, so the RTL has the scan ports but no chains"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_conv_n", "u_core_reset.held", "u_conv_reset.held"]
modes  = ["func"]
reason = "each reset pin is sampled by the two flops of its own iqc_reset_sync, and its running flag reaches the other domain through a two-stage iqc_sync"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
modes  = ["mbist"]
reason = "the core reset pin is sampled by iqc_reset_sync as in operation, and rst_conv_n is held low with the converter clock stopped"

[[crossing]]
scheme = "synchroniser"
from   = ["mbist_start"]
reason = "the BIST start pin is asynchronous and enters a two-stage iqc_sync, behind which its rising edge is detected"

[[crossing]]
scheme = "synchroniser"
from   = ["u_capture_writer.bank_full", "u_capture_writer.writer_held", "u_capture_reader.bank_busy"]
reason = "a level request for each full bank and the writer's held acknowledge go to the core, and a level release of each bank comes back, each through a two-stage iqc_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_coef_manager.request", "u_coef_manager.acknowledge"]
reason = "a level load request for each chain goes to the converter and its acknowledge comes back, each through a two-stage iqc_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_command.cfg_capture", "u_command.cfg_alternate", "u_command.cfg_chain", "u_coef_manager.state_valid"]
reason = "quasi-static control bits of CTRL and the state-valid bit of each chain, registered in the core and taken through a two-stage iqc_sync; the writer takes capture, alternate and chain as one word, only when two successive synchronized copies agree"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist.capture_hold"]
reason = "BIST stops the capture writer with a level request through a two-stage iqc_sync, and the writer answers with writer_held"

[[crossing]]
scheme = "synchroniser"
from   = ["u_precorrector0.early_toggle", "u_precorrector1.early_toggle"]
reason = "an early valid flips the chain's toggle, which reaches the command unit through a two-stage iqc_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_capture_writer.bank_tag"]
reason = "the tag of a bank is written while the bank fills and held until the bank is released, and the reader takes it only behind its synchronized bank_full"

[[crossing]]
scheme = "qualified"
from   = ["u_coef_manager.load_set", "u_coef_manager.load_version", "u_coef_manager.load_state"]
reason = "the 160-bit set with its version and state is held while a load request is open, and a chain takes it only behind its synchronized request"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"

# The chip's TopMetal2 ring feeds each rail at five taps, three on the south
# edge and two on the north edge west of the keep-out. Each tap sits on the
# end of the rail's TopMetal1 strap nearest 1/6, 1/2 and 5/6 of the die width
# (south) or 1/4 and 3/4 of the width west of the keep-out (north), 3 um in
# from the die edge. The points follow the die of 2667.17 x 1666.98 um and
# must be moved with it.
[power.sources]
VDD = [
    ["TopMetal2",   445.88,     3.00],
    ["TopMetal2",  1353.08,     3.00],
    ["TopMetal2",  2184.68,     3.00],
    ["TopMetal2",   521.48,  1663.98],
    ["TopMetal2",  1579.88,  1663.98],
]
VSS = [
    ["TopMetal2",   408.08,     3.00],
    ["TopMetal2",  1315.28,     3.00],
    ["TopMetal2",  2222.48,     3.00],
    ["TopMetal2",   559.28,  1663.98],
    ["TopMetal2",  1617.68,  1663.98],
]
