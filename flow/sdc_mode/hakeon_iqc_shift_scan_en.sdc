# ----------------------------------------------------------------------------
# hakeon_iqc_shift_scan_en.sdc    scan_en on both clocks in shift
# ----------------------------------------------------------------------------

# Read after hakeon_iqc_shift.sdc. The tester launches scan_en on its one
# clock, which both clock ports carry, so the converter flops and clock gates
# time it against clk_conv as well, at the same share of the period. Their
# hold is then checked on that clock.
set conv        [at_mean_arrival clk_conv]
set conv_period [get_property [get_clocks clk_conv] period]
set core_period [get_property [get_clocks clk_core] period]

set_input_delay {*}$conv -max [expr {0.50 * $conv_period}] -add_delay [get_ports scan_en]
set_input_delay {*}$conv -min 0.0                          -add_delay [get_ports scan_en]

# One tester clock launches scan_en into both domains, so its paths are
# bounded by the shift period less the setup uncertainty, not by the 7.0 ns
# between the asynchronous clocks, which the 20 ns input delay alone exceeds.
set_max_delay [expr {$conv_period - 1.2}] -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks clk_conv]

# The same bound holds for the core flops and clock gates.
set_max_delay [expr {$core_period - 1.2}] -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks clk_core]
