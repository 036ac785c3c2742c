# ============================================================================
# eco_straight.tcl    Third ECO stage: detoured nets on failing setup paths
#                     buffered again on the straight line, then repair rounds
# ============================================================================

# After the second ECO stage of R27, setup still missed by 0.210 ns on
# seven endpoints, every one behind runs of detour buffers that hold routes
# of 1.3 to 4.0 mm for spans of 0.5 to 0.6 mm (straighten.tcl). Sizing and
# swapping cannot shorten a route, so those runs are taken out and the nets
# buffered on the straight line, and the ECO round then runs on the result.

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/antennas.tcl
source $::env(FLOW_DIR)/size_drivers.tcl
source $::env(FLOW_DIR)/hold_nets.tcl
source $::env(FLOW_DIR)/eco_round.tcl
source $::env(FLOW_DIR)/straighten.tcl
set ::clock_tree_built 1
set from $::env(ECO_STRAIGHT_FROM)
set stage $::env(ECO_STRAIGHT_STAGE)
load_stage $from
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {^eco_(?:drive|stage)_(\d+)$} [$inst getName] -> number] &&
      $number > $::size_drivers_count} {
    set ::size_drivers_count $number
  }
  if {[regexp {^straighten_(\d+)$} [$inst getName] -> number] &&
      $number > $::straighten_count} {
    set ::straighten_count $number
  }
}

# The previous ECO stage extracts its database in every case.
estimate_parasitics -placement
read_parasitics $build/$from
lassign [eco_slack_summary "start"] setup hold
set violations [eco_electrical_summary "start"]
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded \
  > $build/reports/${stage}_before_setup.rpt

protect_clock_network
set extracted $from
set runs [straighten_find $::env(STRAIGHTEN_SLACK) $::env(STRAIGHTEN_RATIO)]
if {[llength $runs] > 0} {
  set before [straighten_snapshot]
  set joined [straighten_remove_runs $runs]
  global_route -start_incremental -allow_congestion
  straighten_buffer $joined $::env(STRAIGHTEN_STEP) $::env(STRAIGHTEN_BUFFER)
  straighten_commit "eco straight" $stage $before
  set extracted $stage
  lassign [eco_slack_summary "eco straight after straightening"] setup hold
  set violations [eco_electrical_summary "eco straight after straightening"]
  report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded \
    > $build/reports/${stage}_straight_setup.rpt
}

# Nets into clock gates, and the buffer chains that drive them, are held
# for the rounds' design repair only: the straightening takes buffers out
# by odb edits, which a held net refuses (ODB-0372).
puts "eco straight: [hold_nets_into *lgcp*] nets into clock gates held for design repair"
set rounds 0
while {$rounds < $::env(ECO_STRAIGHT_ROUNDS) &&
       ($violations > 0 || $setup < 0.0 || $hold < $::env(ECO_HOLD_MARGIN) * 1e-9)} {
  eco_repair_round "eco straight round $rounds" $stage $extracted \
    $::env(ECO_MORE_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)
  set extracted $stage
  lassign [eco_slack_summary "eco straight after round $rounds"] setup hold
  set violations [eco_electrical_summary "eco straight after round $rounds"]
  incr rounds
}
foreach net $::held_repair_nets {
  $net setDoNotTouch 0
}
if {$extracted ne $stage} {
  write_stage $stage
  eco_extract $stage
}

report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded \
  > $build/reports/${stage}_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded \
  > $build/reports/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $build/reports/${stage}_drv.rpt
