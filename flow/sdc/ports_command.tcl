# ----------------------------------------------------------------------------
# ports_command.tcl    Command and return links on clk_core
# ----------------------------------------------------------------------------

set core        [at_mean_arrival clk_core]
set core_period [get_property [get_clocks clk_core] period]

set link_in  [get_ports {cmd_valid cmd_data* cmd_last rsp_ready}]
set link_out [get_ports {cmd_ready rsp_valid rsp_data* rsp_last}]

set_input_delay  {*}$core -max [expr {0.50 * $core_period}] $link_in
set_input_delay  {*}$core -min 0.0                          $link_in

set_output_delay {*}$core -max [expr {0.50 * $core_period}] $link_out
set_output_delay {*}$core -min 0.0                          $link_out
