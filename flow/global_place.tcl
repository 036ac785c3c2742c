# ============================================================================
# global_place.tcl    Global placement and electrical repair
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
load_stage 6_scan

# The capacity reductions of global routing are left out here. The placer
# reads them too, and with them it inflates cells until the core is packed.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set options [list -density $::env(PLACE_DENSITY)]
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend options -timing_driven
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend options -routability_driven
}
global_placement {*}$options

estimate_parasitics -placement
buffer_ports
repair_design

global_connect

report_stage_timing 7_gpl
write_stage 7_gpl
