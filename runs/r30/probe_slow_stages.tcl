# Probe: the ECO stage's slow-stage step (size_drivers.tcl) run on a
# global-route database with global-route parasitics, clk_core and clk_conv
# setup before and after, slow corner, flow SDC
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/size_drivers.tcl
set ::clock_tree_built 1
load_stage 10_grt
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer Metal4
proc wns {label} {
  foreach clock {clk_core clk_conv} {
    set worst [get_property [find_timing_paths -path_delay max -path_group $clock -scenes slow] slack]
    set n [llength [find_timing_paths -path_delay max -path_group $clock -scenes slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]]
    puts [format "slow stages probe: %-22s %s WNS %7.3f ns %5d failing endpoints" $label $clock $worst $n]
  }
}
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 50 -allow_congestion
estimate_parasitics -global_routing
wns "global route"
fix_slow_stages 0.1 0.35 0.3 2000
estimate_parasitics -global_routing
wns "after slow stages"
