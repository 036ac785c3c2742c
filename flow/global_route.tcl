# ============================================================================
# global_route.tcl    Global routing, repair and antenna diodes
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
load_stage 9_cts
set_propagated_clock [all_clocks]

# ============================================================================
# Global routing
# ============================================================================

source $::env(FASTROUTE_TCL)
pin_access
# A few overflows left at the mouths of the SRAM pin channels are handed to
# the detailed router, which has the tracks the reductions hold back. The
# congestion report lists them.
global_route \
  -congestion_iterations 50 \
  -congestion_report_file $build/reports/10_grt_congestion.rpt \
  -allow_congestion \
  -verbose

# ============================================================================
# Repair against routed wires
# ============================================================================

estimate_parasitics -global_routing
report_worst_slack -max -scene slow
report_worst_slack -min -scene fast

# Setup repair strings rebuffer chains on side paths that a single stage
# serves. Every rebuffer driven by another rebuffer goes, and repair runs
# again. remove_buffers with no names strips every buffer, so the list is
# checked first.
global_route -start_incremental -allow_congestion
set chained {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match *rebuffer* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match *rebuffer* [[$iterm getInst] getName]]} {
      lappend chained [$inst getName]
    }
  }
}
puts "rebuffer chains: [llength $chained] buffers removed"
if {[llength $chained] > 0} {
  remove_buffers {*}$chained
}
repair_design
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/10_grt_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -hold \
  -setup_margin $::env(GRT_SETUP_MARGIN) \
  -hold_margin  $::env(HOLD_SLACK_MARGIN) \
  -sequence "unbuffer,sizeup,swap,buffer"
global_route -start_incremental -allow_congestion
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/10_grt_congestion_timing.rpt

# ============================================================================
# Antennas
# ============================================================================

repair_antennas -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose
check_antennas -report_file $build/reports/10_grt_antennas.rpt
global_connect

estimate_parasitics -global_routing
report_stage_timing 10_grt
write_stage 10_grt
