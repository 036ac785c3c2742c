# ============================================================================
# backend.mk    Flow settings from clock trees to the GDS
# ============================================================================

# ============================================================================
# Spares and clock trees
# ============================================================================

# A grid of spare groups 190 um apart leaves every cell within 150 um of one.
# A cell that legalization leaves farther than SPARE_REACH gets its own.
export SPARE_PITCH          = 190
export SPARE_REACH          = 140

# Liberty's fanout limit of 8 holds on the clock nets too.
export CTS_CLUSTER_SIZE     = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE     = 200
export CTS_BUF_LIST         = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_ROOT_BUF         = sg13g2_buf_16

# The SRAMs take their clock this far ahead of the registers around them.
export SRAM_CLOCK_AHEAD     = 0.7
export SRAM_CLOCK_BUFFER    = sg13g2_buf_8

# Clock budget at the slow corner, in ns. The fast corner keeps the same
# insertion and skew limits, and its SRAM window is scaled by the tree's
# fast-to-slow delay ratio.
export CLOCK_LATENCY_MAX    = 2.0
export CLOCK_SPREAD_MAX     = 0.4
export CLOCK_SLEW_MAX       = 0.15
export CLOCK_SPLIT_SLEW     = 0.2
export CLOCK_SPLIT_REACH    = 300
export SRAM_CLOCK_WINDOW    = 0.2
export SRAM_CLOCK_REACH     = 250
export CLOCK_FAST_RATIO     = 0.45

export HOLD_SLACK_MARGIN    = 0.05

# Registers whose clock pins get a delay cell and a buffer after the tree
# (flow/useful_skew.tcl), and the two cells. Each of the aligner's gain
# shifts takes gain_shift of the sum of two msb_index searches, about 7 ns
# of logic in 35 stages that sizing does not shorten; in run R38 they alone
# missed setup after the ECO stage (-0.20 to -0.69 ns), with +0.34 ns on
# the paths out of them and +0.45 ns of hold into them. With the two cells
# put in by R38's second ECO stage, the paths into and out of them read
# -0.024 and -0.01 ns after its first routed round.
export USEFUL_SKEW_REGISTERS = u_capture_reader/u_aligner/shift_k*
export USEFUL_SKEW_CELL      = sg13g2_dlygate4sd3_1
export USEFUL_SKEW_BUFFER    = sg13g2_buf_8

# ============================================================================
# Routing
# ============================================================================

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL     = $(PROJECT_ROOT)/flow/fastroute.tcl

# The router's final check sees setup about 0.6 ns worse at global route
# than after extraction, so repair there aims at zero only.
export GRT_SETUP_MARGIN  = 0.0
export ANTENNA_MARGIN    = 15

# A net whose routed path to a load is this long and this many times the
# straight distance is buffered along its route, a buffer each step.
export DETOUR_MIN_LENGTH  = 300
export DETOUR_RATIO       = 1.5
export DETOUR_BUFFER_STEP = 400
export DETOUR_BUFFER      = sg13g2_buf_4

# ============================================================================
# Decap and finishing
# ============================================================================

# Share of decap in the logic cell area
export DECAP_SHARE = 0.05
export FINISH_FROM = 12_eco

# ============================================================================
# ECO
# ============================================================================

# The routed block is extracted, and repaired only where a path misses these.
export ECO_SETUP_MARGIN = 0.0
export ECO_HOLD_MARGIN  = 0.02

# The kit's SRAM views leave these bit-cell frames empty in the GDS.
export GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
