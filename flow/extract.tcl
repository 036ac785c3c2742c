# ============================================================================
# extract.tcl    Parasitics of a routed stage
# ============================================================================

# Run in a session of its own, because extract_parasitics drops the
# router's patches from the database in memory.
source $::env(FLOW_DIR)/load.tcl
load_stage $::env(EXTRACT_STAGE)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $build/$::env(EXTRACT_STAGE).spef
