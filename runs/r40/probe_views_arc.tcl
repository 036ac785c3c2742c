set design hakeon_iqc
set views $::env(VIEWS_DIR)
if {$::env(WHICH) eq "netlist"} {
  foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
  read_verilog $views/$design.v
  link_design $design
  read_spef $views/${design}_slow.spef
  read_sdc $views/${design}_func.sdc
  set_load 0.020 [get_ports rsp_valid]
} else {
  foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
  read_liberty $views/${design}_slow.lib
  read_verilog $::env(VIEWS_WORK_DIR)/arc_top.v
  link_design arc_top
  set_load 0.020 [get_ports rsp_valid]
  set sdc [open $views/${design}_func.sdc]
  foreach line [split [read $sdc] "\n"] {
    set command [lindex [split $line] 0]
    if {$command eq "set_timing_derate" || ($command in {create_clock set_clock_latency set_propagated_clock set_driving_cell} && [string match "*\{clk_core\}*" $line])} { eval $line }
  }
  close $sdc
}
report_checks -from [get_clocks clk_core] -to [get_ports rsp_valid] -path_delay max -unconstrained -format full_clock_expanded -fields {slew cap} -digits 4
