# ----------------------------------------------------------------------------
# ports_stopped.tcl    Converter outputs while clk_conv is stopped
# ----------------------------------------------------------------------------

# With clk_conv held at 0 these outputs keep the value of registers that are
# never clocked, and no path reaches them. They are given the core budget
# only so that every output carries a delay, and it times nothing.
set core        [at_mean_arrival clk_core]
set core_period [get_property [get_clocks clk_core] period]

set conv_out [get_ports {dac0_* dac1_* orx_sel scan_out[0] scan_out[1]}]

set_output_delay {*}$core -max [expr {0.50 * $core_period}] $conv_out
set_output_delay {*}$core -min 0.0                          $conv_out
