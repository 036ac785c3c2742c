# ============================================================================
# eco_signoff.mk    Fourth ECO stage settings
# ============================================================================

# The fourth ECO stage (eco_signoff.tcl) reads the third's database and
# writes its own, which the finishing stage then reads.
export ECO_SIGNOFF_FROM  = $(ECO_STRAIGHT_STAGE)
export ECO_SIGNOFF_STAGE = 15_eco

# Supply pins tied on every cell, held or not: pin name, then net name
export ECO_SUPPLY_PINS = VDD VDD VSS VSS

# Register clock pins over this slew at the slow corner (ns) have their
# leaf net split (clock_split.tcl). It is the tree's budget (CLOCK_SLEW_MAX);
# sign-off's limit is 150 ps at the typical corner, and on R39's database
# the worst pin's typical slew was 0.83 of its slow slew (279 and 337 ps).
export ECO_CLOCK_SLEW = $(CLOCK_SLEW_MAX)

# Half-perimeter of a split group's bounding box at most (um)
export CLOCK_SPLIT_GROUP = 250

# Repair rounds after the split, while a miss remains; setup is
# repaired to the second ECO stage's margin (ECO_MORE_SETUP_MARGIN).
export ECO_SIGNOFF_ROUNDS = 2

# The finishing stage reads this stage's database (over the third ECO
# stage's setting, which its file keeps so that its stage stands).
export FINISH_FROM := $(ECO_SIGNOFF_STAGE)
