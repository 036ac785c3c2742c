# ----------------------------------------------------------------------------
# hakeon_iqc_func.sdc    Functional mode, both clocks at speed
# ----------------------------------------------------------------------------

set sdc_dir [file dirname [file normalize [info script]]]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

source $sdc_dir/clock_core.tcl
source $sdc_dir/clock_conv.tcl

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# In operation the reset synchronizers are in use, and the scan muxes and the
# test enables of the clock gates are closed.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Environment
# ----------------------------------------------------------------------------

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

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

source $sdc_dir/crossings.tcl
source $sdc_dir/ports_async.tcl
