# ----------------------------------------------------------------------------
# crossings.tcl    Bounds on paths between clk_core and clk_conv
# ----------------------------------------------------------------------------

# The two clocks are asynchronous, and every path between them ends in an
# iqc_sync first stage or on data held until a synchronized request has been
# seen. 7.0 ns is just under the core period, so held data (bank tags, the
# 160-bit set) has settled before the receiver can take it. Hold is not
# checked because the phase between the clocks is random.
set_max_delay  7.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_conv]
set_max_delay  7.0 -ignore_clock_latency -from [get_clocks clk_conv] -to [get_clocks clk_core]
set_false_path -hold                     -from [get_clocks clk_core] -to [get_clocks clk_conv]
set_false_path -hold                     -from [get_clocks clk_conv] -to [get_clocks clk_core]
