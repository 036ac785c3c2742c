# ----------------------------------------------------------------------------
# hakeon_iqc_shift_scan_en.sdc    scan_en on both clocks in shift
# ----------------------------------------------------------------------------

# Read after hakeon_iqc_shift.sdc. The tester launches scan_en on its one
# clock, which both clock ports carry, so each domain's flops and clock gates
# time it against their own clock at the same share of the period. The launch
# on the other domain's clock would otherwise fall under the 7.0 ns bound
# between the clocks, with no hold check.
set conv        [at_mean_arrival clk_conv]
set conv_period [get_property [get_clocks clk_conv] period]

set_input_delay {*}$conv -max [expr {0.50 * $conv_period}] -add_delay [get_ports scan_en]
set_input_delay {*}$conv -min 0.0                          -add_delay [get_ports scan_en]

set_false_path -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks clk_conv]
set_false_path -from [get_clocks clk_conv] -through [get_ports scan_en] -to [get_clocks clk_core]
