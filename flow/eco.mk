# ============================================================================
# eco.mk    ECO stage settings
# ============================================================================

# Repair on the routed block stays off. With every placed cell locked, the
# legalizer left 38 resized cells overlapping their neighbours, which the
# filler stage then refused (DPL-0033).
export ECO_REPAIR = 0
