# Trial: a delay cell (TRIAL_CELL) ahead of the clock pins of the aligner's 20 shift registers, one for
# each of their five leaf nets, on the ECO stage database with its own extraction; the new nets carry
# no parasitics. Not routed, not written back (run R38). Flow environment of the clone, NUM_CORES=1.
source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
load_stage 12_eco
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::build/12_eco_$corner.spef
}
set regs [get_cells {u_capture_reader/u_aligner/shift_k*}]
set groups {}
foreach pin [get_pins -of_objects $regs -filter "name == CLK"] {
  dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
}
set i 0
foreach {net pins} $groups {
  set x 0; set y 0
  foreach pin $pins {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$inst getLocation] ix iy
    set x [expr {$x + $ix}]; set y [expr {$y + $iy}]
  }
  set n [llength $pins]
  [sta::sta_to_db_net [get_nets $net]] setDoNotTouch 0
  insert_buffer -buffer_cell $::env(TRIAL_CELL) -net [get_nets $net] -load_pins $pins \
    -location [list [expr {$x / $n / 1000.0}] [expr {$y / $n / 1000.0}]] -buffer_name skew_trial_$i -net_name skew_trial_net_$i
  incr i
}
puts "trial: $::env(TRIAL_CELL) on $i leaf groups"
set d_pins [get_pins -of_objects $regs -filter "name == D"]
set clk_pins [get_pins -of_objects $regs -filter "name == CLK"]
foreach {label args} [list into "-path_delay max -scenes slow -to \$d_pins" from "-path_delay max -scenes slow -from \$clk_pins" \
                           hold_into "-path_delay min -scenes fast -to \$regs" hold_from "-path_delay min -scenes fast -from \$clk_pins"] {
  set path [eval find_timing_paths $args]
  puts [format "trial %-10s %7.3f ns %s" $label [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
report_checks -path_delay max -scenes slow -from $clk_pins -format full_clock_expanded -digits 3
report_checks -path_delay max -scenes slow -to [get_pins skew_trial_0/A] -format full_clock_expanded -digits 3 -unconstrained
