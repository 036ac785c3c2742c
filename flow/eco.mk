# ============================================================================
# eco.mk    ECO stage settings
# ============================================================================

# Repair on the routed block. Legalization may move the neighbours of new
# and resized cells, and their nets are routed again.
export ECO_REPAIR = 1

# Rounds of repair, routing and extraction while slack or the design rules
# still miss. R20's second round still gained 0.87 ns (-0.952 to -0.081 ns),
# so a third is allowed.
export ECO_ROUNDS = 3

# Single-fanout rebuffer chains of this length or more are removed before
# the first round
export BUFFER_CHAIN_MIN = 4

# Slew and load margins (percent of the limits) for design repair in the
# rounds after the first
export ECO_SLEW_MARGIN = 15
export ECO_CAP_MARGIN = 15

# Loads inside a channel fence that hang behind this many unfenced buffers
# or more are connected straight to the driver in their fence
export FENCE_LOAD_MIN_BUFFERS = 2

# Buffer put behind a held driver whose extracted net is over its limit
export ECO_DRIVE_BUFFER = sg13g2_buf_4

# Buffer put behind an input port that reaches logic directly
export ECO_PORT_BUFFER = sg13g2_buf_2

# Stages on setup paths below the setup margin plus this slack (ns) that
# take longer than the delay (ns) with an output slew over the slew (ns)
# are sized up, or buffered when no stronger twin exists, on the extracted
# parasitics; at most this many failing endpoints are walked
export ECO_SLOW_STAGE_SLACK = 0.1
export ECO_SLOW_STAGE_DELAY = 0.35
export ECO_SLOW_STAGE_SLEW  = 0.3
export ECO_SLOW_STAGE_PATHS = 2000
