# ----------------------------------------------------------------------------
# ports_loopback.tcl    Loopback inputs and orx_sel on clk_conv
# ----------------------------------------------------------------------------

set conv        [at_mean_arrival clk_conv]
set conv_period [get_property [get_clocks clk_conv] period]

set loopback [get_ports {orx_i* orx_q* orx_valid}]

set_input_delay  {*}$conv -max [expr {0.40 * $conv_period}] $loopback
set_input_delay  {*}$conv -min 0.0                          $loopback

set_output_delay {*}$conv -max [expr {0.50 * $conv_period}] [get_ports orx_sel]
set_output_delay {*}$conv -min 0.0                          [get_ports orx_sel]
