# ============================================================================
# detail_place.tcl    Legal placement, setup repair and placed timing
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
load_stage 7_gpl

detailed_placement

# Setup repair in the func mode
# The flow's SDC leaves test_mode and scan_en free, and repairing against it
# buffers test-only nets that have 40 ns in the shift mode. The func SDC is
# read on top of it, so the repair and this stage's report see the func mode.
read_sdc $::env(FLOW_DIR)/sdc/hakeon_iqc_func.sdc
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence "unbuffer,sizeup,swap,buffer"
detailed_placement

source $::env(FLOW_DIR)/restitch.tcl

optimize_mirroring
check_placement -verbose
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

global_connect

report_stage_timing 8_dpl
write_stage 8_dpl
write_def $build/8_dpl.def
