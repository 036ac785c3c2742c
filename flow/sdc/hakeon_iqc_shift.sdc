# ----------------------------------------------------------------------------
# hakeon_iqc_shift.sdc    Scan shift mode at 25 MHz
# ----------------------------------------------------------------------------

set sdc_dir [file dirname [file normalize [info script]]]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

source $sdc_dir/clocks_shift.tcl

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# The reset pins drive the domain resets directly, past their synchronizers.
# scan_en is left free and timed from its port, because it switches between
# shift and capture and reaches every scan flop and clock gate. The capture
# paths are then timed on the shift clock as well.
set_case_analysis 1 [get_ports test_mode]

# The tester holds both resets inactive while it shifts. Past the bypass
# they would otherwise reach cmd_ready and the flops' reset pins as data.
set_case_analysis 1 [get_ports {rst_core_n rst_conv_n}]

# ----------------------------------------------------------------------------
# Environment
# ----------------------------------------------------------------------------

source $sdc_dir/environment.tcl
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------

# The tester drives and strobes every pin on its one shift clock, with the
# same share of the period as at speed.
source $sdc_dir/ports_baseband.tcl
source $sdc_dir/ports_loopback.tcl
source $sdc_dir/ports_command.tcl
source $sdc_dir/ports_bist.tcl
source $sdc_dir/ports_scan_conv.tcl
source $sdc_dir/ports_scan_core.tcl

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Both ports come from one tester clock here, but the functional paths
# between the domains still reach the flops' D pins, whose setup arcs do not
# depend on scan_en. The two clock trees are not balanced against each other,
# so those paths keep their functional bounds.
source $sdc_dir/crossings.tcl
source $sdc_dir/ports_async.tcl
