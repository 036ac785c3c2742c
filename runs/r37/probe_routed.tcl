# Probe: worst hold and setup endpoints of a routed stage database with its
# own extraction (the ECO stage's spef files), flow SDC
source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
load_stage $::env(PROBE_STAGE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::build/$::env(PROBE_STAGE)_$corner.spef
}
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 3
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 3
