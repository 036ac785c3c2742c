# Probe: setup and hold into and out of the aligner's shift registers on the ECO stage database with
# its own extraction (run R38). Flow environment of the clone (make dumpenv), NUM_CORES=1.
source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
load_stage 12_eco
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::build/12_eco_$corner.spef
}
set regs [get_cells -quiet {u_capture_reader/u_aligner/shift_k*}]
puts "registers: [llength $regs]"
set clk_pins [get_pins -of_objects $regs -filter "name == CLK"]
set d_pins [get_pins -of_objects $regs -filter "name == D"]
report_checks -path_delay max -scenes slow -to $d_pins -group_path_count 3 -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes slow -from $clk_pins -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -scenes fast -to $d_pins -group_path_count 3 -endpoint_path_count 1 -format end
report_checks -path_delay min -scenes fast -from $clk_pins -group_path_count 3 -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes slow -from $clk_pins -format full_clock_expanded -digits 3
foreach pin $clk_pins {
  set net [get_nets -of_objects $pin]
  puts "[get_full_name $pin] net [get_full_name $net] drivers [get_full_name [get_pins -of_objects $net -filter {direction == output}]] loads [llength [get_pins -of_objects $net -filter {direction == input}]]"
}
report_checks -path_delay max -scenes slow -group_path_count 25 -endpoint_path_count 1 -format end
