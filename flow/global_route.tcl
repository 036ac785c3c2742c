# ============================================================================
# global_route.tcl    Global routing, repair and antenna diodes
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
load_stage 9_cts
set_propagated_clock [all_clocks]

# ============================================================================
# Global routing
# ============================================================================

source $::env(FASTROUTE_TCL)
pin_access
global_route \
  -congestion_iterations 100 \
  -congestion_report_file $build/reports/10_grt_congestion.rpt \
  -verbose

# ============================================================================
# Repair against routed wires
# ============================================================================

estimate_parasitics -global_routing
report_worst_slack -max -scene slow
report_worst_slack -min -scene fast

repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/10_grt_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -hold \
  -setup_margin $::env(GRT_SETUP_MARGIN) \
  -hold_margin  $::env(HOLD_SLACK_MARGIN) \
  -sequence "unbuffer,sizeup,swap,buffer"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/10_grt_congestion_timing.rpt

# ============================================================================
# Antennas
# ============================================================================

repair_antennas -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose
check_antennas -report_file $build/reports/10_grt_antennas.rpt
global_connect

estimate_parasitics -global_routing
report_stage_timing 10_grt
write_stage 10_grt
