# ============================================================================
# eco_straight.mk    Third ECO stage settings
# ============================================================================

# The third ECO stage (eco_straight.tcl) reads the second's database and
# writes its own, which the finishing stage then reads.
export ECO_STRAIGHT_FROM  = $(ECO_MORE_STAGE)
export ECO_STRAIGHT_STAGE = 14_eco

# Runs of detour buffers on paths below this slack (ns) whose stages add up
# to this many times the straight distance from driver to load are taken
# out. On paths up to +0.15 ns, R26's ECO database held 46 such runs (397
# buffers); rebuilt at once, detailed routing stalled at 351 violations,
# so only failing paths are taken.
export STRAIGHTEN_SLACK = 0.0
export STRAIGHTEN_RATIO = 2.0

# A new buffer every this many um on the straight line
export STRAIGHTEN_STEP   = 400
export STRAIGHTEN_BUFFER = sg13g2_buf_8

# Repair rounds after the straightening, while a miss remains
export ECO_STRAIGHT_ROUNDS = 2

# The finishing stage reads this stage's database (over the second ECO
# stage's setting, which its file keeps so that its stage stands).
export FINISH_FROM := $(ECO_STRAIGHT_STAGE)
