# ----------------------------------------------------------------------------
# ports_scan_conv.tcl    Scan ports of the converter chains
# ----------------------------------------------------------------------------

# Chains 0 and 1 hold the converter flops, so their ports are timed against
# clk_conv like any other port of that domain.
set conv        [at_mean_arrival clk_conv]
set conv_period [get_property [get_clocks clk_conv] period]

set conv_scan_in  [get_ports {scan_in[0] scan_in[1]}]
set conv_scan_out [get_ports {scan_out[0] scan_out[1]}]

set_input_delay  {*}$conv -max [expr {0.50 * $conv_period}] $conv_scan_in
set_input_delay  {*}$conv -min 0.0                          $conv_scan_in

set_output_delay {*}$conv -max [expr {0.50 * $conv_period}] $conv_scan_out
set_output_delay {*}$conv -min 0.0                          $conv_scan_out
