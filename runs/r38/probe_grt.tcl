# Probe of a stage database: the link ports' worst setup paths and the clock root (run R38).
# Run with the flow environment of the clone (make dumpenv) and NUM_CORES=1.
source $::env(FLOW_DIR)/load.tcl
load_stage 10_grt
read_sdc $::env(FLOW_DIR)/sdc/hakeon_iqc_func.sdc
estimate_parasitics -placement
foreach {label args} {
  "cmd_valid" {-through [get_ports cmd_valid]}
  "cmd_data" {-from [get_ports cmd_data*]}
  "rsp_data" {-to [get_ports rsp_data*]}
  "rsp_valid/last/cmd_ready" {-to [get_ports {rsp_valid rsp_last cmd_ready}]}
  "rsp_ready" {-from [get_ports rsp_ready]}
} {
  set path [eval find_timing_paths -path_delay max -scenes slow $args]
  puts [format "setup slow %-26s %7.3f ns  %s" $label [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
foreach pin {clkbuf_0_clk_core/A delaybuf_66_clk_core/A clock_split_1/A} {
  if {[get_pins -quiet $pin] ne ""} {
    report_checks -path_delay max -scenes slow -to [get_pins $pin] -format end -unconstrained
  }
}
report_clock_min_period
