# ============================================================================
# detail_place.tcl    Legal placement and placed timing
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
load_stage 7_gpl

detailed_placement
optimize_mirroring
check_placement -verbose
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

global_connect

report_stage_timing 8_dpl
write_stage 8_dpl
write_def $build/8_dpl.def
