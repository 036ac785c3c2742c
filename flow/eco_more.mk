# ============================================================================
# eco_more.mk    Second ECO stage settings
# ============================================================================

# The second ECO stage (eco_more.tcl) reads the ECO stage's database and
# writes its own, which the finishing stage then reads. Its settings stay
# in this file so that a change here reruns only this stage and the ones
# after it.
export ECO_MORE_FROM  = 12_eco
export ECO_MORE_STAGE = 13_eco

# Rounds while setup (below zero), hold (below ECO_HOLD_MARGIN) or a slew
# or load limit still misses on the extracted parasitics
export ECO_MORE_ROUNDS = 3

# Setup repair aims at this slack (ns). With the ECO stage's margin of
# zero, the routing of R26's rounds gave back 0.05 to 0.15 ns of what
# each round's repair reported.
export ECO_MORE_SETUP_MARGIN = 0.05

# The finishing stage reads this stage's database.
export FINISH_FROM := $(ECO_MORE_STAGE)
