# ----------------------------------------------------------------------------
# ports_scan_core.tcl    Scan ports of the core chains, test controls
# ----------------------------------------------------------------------------

set core        [at_mean_arrival clk_core]
set core_period [get_property [get_clocks clk_core] period]

set core_scan_in  [get_ports {scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set test_control  [get_ports {scan_en test_mode}]

set_input_delay  {*}$core -max [expr {0.50 * $core_period}] $core_scan_in
set_input_delay  {*}$core -min 0.0                          $core_scan_in

set_output_delay {*}$core -max [expr {0.50 * $core_period}] $core_scan_out
set_output_delay {*}$core -min 0.0                          $core_scan_out

# scan_en and test_mode reach the flops and clock gates of both domains. They
# are timed against clk_core, and the converter flops that they reach fall
# under the bound between the clocks.
set_input_delay  {*}$core -max [expr {0.50 * $core_period}] $test_control
set_input_delay  {*}$core -min 0.0                          $test_control
