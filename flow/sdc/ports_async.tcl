# ----------------------------------------------------------------------------
# ports_async.tcl    Reset pins and mbist_start, asynchronous inputs
# ----------------------------------------------------------------------------

set async_in [get_ports {rst_core_n rst_conv_n mbist_start}]

# These pins change at any time and are taken only through two-stage
# synchronizers (iqc_reset_sync, iqc_sync), or drive the resets directly
# under test_mode. The bound keeps the pin-to-flop skew within one core
# period, and there is no hold check because no clock launches them.
set_max_delay  7.0 -ignore_clock_latency -from $async_in
set_false_path -hold                     -from $async_in
