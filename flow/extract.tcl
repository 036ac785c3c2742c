# ============================================================================
# extract.tcl    Parasitics of a routed stage
# ============================================================================

# Run in a session of its own, because extract_parasitics drops the
# router's patches from the database in memory.
source $::env(FLOW_DIR)/load.tcl
load_stage $::env(EXTRACT_STAGE)
restore_cut_resistance

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules

# Corner capacitance
# The rules are nominal. The slow corner takes 12% more capacitance and the
# fast corner 12% less, and adjust_rc scales what the previous call left.
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $build/$::env(EXTRACT_STAGE)_slow.spef
adjust_rc -res_factor 1.0 -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $build/$::env(EXTRACT_STAGE)_fast.spef
