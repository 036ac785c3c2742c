# ============================================================================
# eco.mk    ECO stage settings
# ============================================================================

# Repair on the routed block stays off until its incremental routing works.
# The first try stopped in repair_timing (RSZ-0074) on a net whose antenna
# diode the global routes did not hold.
export ECO_REPAIR = 0
