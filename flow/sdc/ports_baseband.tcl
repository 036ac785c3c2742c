# ----------------------------------------------------------------------------
# ports_baseband.tcl    Baseband inputs and DAC outputs on clk_conv
# ----------------------------------------------------------------------------

set conv        [at_mean_arrival clk_conv]
set conv_period [get_property [get_clocks clk_conv] period]

set baseband [get_ports {bb0_* bb1_*}]
set dac      [get_ports {dac0_* dac1_*}]

set_input_delay  {*}$conv -max [expr {0.45 * $conv_period}] $baseband
set_input_delay  {*}$conv -min 0.0                          $baseband

set_output_delay {*}$conv -max [expr {0.50 * $conv_period}] $dac
set_output_delay {*}$conv -min 0.0                          $dac
