# Probe: clk_core setup WNS of a global-routed stage under the platform's RC
# and the flow's fitted RC, by placement and by global-route estimate
source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
read_db $::build/10_grt.odb
read_libraries
set_dont_use $::env(DONT_USE_CELLS)
foreach sdc $::env(FLOW_SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]
proc wns {label} {
  foreach clock {clk_core clk_conv} {
    set worst [get_property [find_timing_paths -path_delay max -path_group $clock -scenes slow] slack]
    set n [llength [find_timing_paths -path_delay max -path_group $clock -scenes slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]]
    puts [format "estimate: %-28s %s WNS %7.3f ns %5d failing endpoints" $label $clock $worst $n]
  }
}
proc platform_rc {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer Metal4
}
proc fitted_rc {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  source $::env(FLOW_DIR)/wire_rc.tcl
  set_wire_rc -clock -layer Metal4
}
platform_rc
estimate_parasitics -placement
wns "placement, platform RC"
fitted_rc
estimate_parasitics -placement
wns "placement, fitted RC"
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 50 -allow_congestion
platform_rc
estimate_parasitics -global_routing
wns "global route, platform RC"
report_checks -path_delay max -scenes slow -group_path_count 1 -format end
fitted_rc
estimate_parasitics -global_routing
wns "global route, fitted RC"
report_checks -path_delay max -scenes slow -group_path_count 1 -format end
