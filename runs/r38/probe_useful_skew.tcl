# Probe: flow/useful_skew.tcl run on the ECO stage database with its own extraction, not routed (run
# R38). Flow environment of a clone at 89dab93 (make dumpenv), NUM_CORES=1, and the USEFUL_SKEW_*
# settings of flow/eco_more.mk.
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/useful_skew.tcl
set ::clock_tree_built 1
load_stage 12_eco
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::build/12_eco_$corner.spef
}
set n [insert_useful_skew $::env(USEFUL_SKEW_REGISTERS) $::env(USEFUL_SKEW_CELL) $::env(USEFUL_SKEW_BUFFER)]
puts "inserted $n"
set regs [get_cells {u_capture_reader/u_aligner/shift_k*}]
set d_pins [get_pins -of_objects $regs -filter "name == D"]
set clk_pins [get_pins -of_objects $regs -filter "name == CLK"]
report_checks -path_delay max -scenes slow -to $d_pins -format end
report_checks -path_delay max -scenes slow -from $clk_pins -format end
report_checks -path_delay min -scenes fast -to $d_pins -format end
report_checks -path_delay min -scenes fast -to [get_pins -of_objects $regs -filter "name == SCD"] -format end
report_checks -path_delay max -scenes slow -to [lindex $d_pins 0] -format full_clock_expanded
report_slews -scenes slow [lindex $clk_pins 0]
report_slews -scenes fast [lindex $clk_pins 0]
