# Probe: scan_en setup and hold in the shift mode on a stage database
source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
read_db $::build/$::env(PROBE_STAGE).odb
read_libraries
read_sdc $::env(PROJECT_ROOT)/flow/sdc/hakeon_iqc_shift.sdc
if {![info exists ::env(PROBE_CASE_ONLY)]} {
  read_sdc $::env(PROJECT_ROOT)/flow/sdc_mode/hakeon_iqc_shift_scan_en.sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/wire_rc.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(PROBE_SPEF)]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(PROBE_SPEF)_$corner.spef
  }
} else {
  estimate_parasitics -placement
}

foreach corner $::env(CORNERS) {
  foreach delay {max min} {
    set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay -scenes $corner \
                 -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      puts "SCAN_EN $corner $delay no path"
      continue
    }
    set path [lindex $paths 0]
    puts [format "SCAN_EN %s %s slack %.3f ns at %s" $corner $delay \
            [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}
report_checks -from [get_ports scan_en] -path_delay min -scenes fast -format full_clock_expanded
