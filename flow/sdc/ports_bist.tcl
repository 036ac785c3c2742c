# ----------------------------------------------------------------------------
# ports_bist.tcl    Memory BIST status outputs on clk_core
# ----------------------------------------------------------------------------

set core        [at_mean_arrival clk_core]
set core_period [get_property [get_clocks clk_core] period]

set bist_out [get_ports {mbist_done mbist_fail}]

set_output_delay {*}$core -max [expr {0.50 * $core_period}] $bist_out
set_output_delay {*}$core -min 0.0                          $bist_out
