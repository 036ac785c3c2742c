# ----------------------------------------------------------------------------
# clocks_shift.tcl    Both clock ports at the 25 MHz shift rate
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_conv -period 40.0 [get_ports clk_conv]

set_clock_uncertainty -setup 1.2000 [get_clocks {clk_core clk_conv}]
set_clock_uncertainty -hold  0.0500 [get_clocks {clk_core clk_conv}]
