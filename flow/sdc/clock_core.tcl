# ----------------------------------------------------------------------------
# clock_core.tcl    Core clock at 137.5 MHz
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 7.2727 [get_ports clk_core]

set_clock_uncertainty -setup 0.2182 [get_clocks clk_core]
set_clock_uncertainty -hold  0.0500 [get_clocks clk_core]
