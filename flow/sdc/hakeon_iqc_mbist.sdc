# ----------------------------------------------------------------------------
# hakeon_iqc_mbist.sdc    Memory BIST mode, converter clock stopped
# ----------------------------------------------------------------------------

set sdc_dir [file dirname [file normalize [info script]]]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

source $sdc_dir/clock_core.tcl

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# BIST runs from the test pins with the converter clock stopped and the
# converter domain held in reset. Only the core domain, the BIST ports of the
# macros and mbist_start are timed.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports clk_conv]
set_case_analysis 0 [get_ports rst_conv_n]

# ----------------------------------------------------------------------------
# Environment
# ----------------------------------------------------------------------------

source $sdc_dir/environment.tcl
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------

source $sdc_dir/ports_command.tcl
source $sdc_dir/ports_bist.tcl
source $sdc_dir/ports_scan_core.tcl
source $sdc_dir/ports_stopped.tcl

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

source $sdc_dir/ports_async.tcl
