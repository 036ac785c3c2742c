# ============================================================================
# report_func.tcl    Placed timing in the functional mode
# ============================================================================

# The flow's own SDC leaves test_mode and scan_en free, so its report mixes
# test-only paths into clk_core. Placement is judged in the func mode instead.
source $::env(FLOW_DIR)/load.tcl

read_db $::build/8_dpl.odb
read_libraries
read_sdc $::env(FLOW_DIR)/sdc/hakeon_iqc_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/wire_rc.tcl
estimate_parasitics -placement

set reports $::build/reports
set summary [open $reports/8_dpl_func_timing.rpt w]
foreach clock {clk_core clk_conv} {
  set worst [get_property [find_timing_paths -path_delay max -path_group $clock -scenes slow] slack]
  set total 0.0
  set count 0
  foreach end [find_timing_paths -path_delay max -path_group $clock -scenes slow \
                 -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
    set total [expr {$total + [get_property $end slack]}]
    incr count
  }
  puts $summary [format "%-10s WNS %8.3f ns  TNS %10.3f ns  %6d failing endpoints" $clock $worst $total $count]
}
close $summary
puts [exec cat $reports/8_dpl_func_timing.rpt]

report_checks -path_delay max -scenes slow -group_path_count 40 -endpoint_path_count 1 \
  -format end > $reports/8_dpl_func_endpoints.rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/8_dpl_func_worst_paths.rpt
