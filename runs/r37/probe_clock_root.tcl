# Probe: arrival and slew at the clock roots of a tree-stage database, clock skew
source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
load_stage 9_cts
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach name {delaybuf_66_clk_core/A clkbuf_0_clk_core/A clock_split_1/A clock_split_1/X clock_split_0/A wire42395/A} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { puts "ROOT $name: no pin"; continue }
  set arr [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max_rise]
  puts [format "ROOT %-28s arrival %s slew %s" $name $arr $slew]
}
report_clock_skew -setup
report_clock_skew -hold
