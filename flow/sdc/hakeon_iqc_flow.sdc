# ----------------------------------------------------------------------------
# hakeon_iqc_flow.sdc    Implementation constraints, test inputs left free
# ----------------------------------------------------------------------------

set sdc_dir [file dirname [file normalize [info script]]]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

source $sdc_dir/clock_core.tcl
source $sdc_dir/clock_conv.tcl

# ----------------------------------------------------------------------------
# Environment
# ----------------------------------------------------------------------------

# test_mode and scan_en get no case analysis here, so that the shift paths
# are timed at speed and get their hold repair along with the functional
# ones. Sign-off holds them per mode.
source $sdc_dir/environment.tcl
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------

source $sdc_dir/ports_baseband.tcl
source $sdc_dir/ports_loopback.tcl
source $sdc_dir/ports_command.tcl
source $sdc_dir/ports_bist.tcl
source $sdc_dir/ports_scan_conv.tcl
source $sdc_dir/ports_scan_core.tcl

# scan_en and test_mode are static in operation and switch at the 40 ns
# shift period in test, so here they are timed from the clock edge alone.
# At the at-speed share they would make false paths out of the reset bypass
# and the clock gates' test enables.
set_input_delay {*}$core -max 0.0 $test_control

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

source $sdc_dir/crossings.tcl
source $sdc_dir/ports_async.tcl
