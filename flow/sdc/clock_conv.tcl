# ----------------------------------------------------------------------------
# clock_conv.tcl    Converter clock at 122.88 MHz
# ----------------------------------------------------------------------------

create_clock -name clk_conv -period 8.1380 [get_ports clk_conv]

set_clock_uncertainty -setup 0.2441 [get_clocks clk_conv]
set_clock_uncertainty -hold  0.0500 [get_clocks clk_conv]
