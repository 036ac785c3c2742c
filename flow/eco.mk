# ============================================================================
# eco.mk    ECO stage settings
# ============================================================================

# Repair on the routed block. Legalization may move the neighbours of new
# and resized cells, and their nets are routed again.
export ECO_REPAIR = 1
