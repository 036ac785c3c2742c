# ============================================================================
# eco_more.tcl    Second ECO stage: further rounds of repair on the routed,
#                 repaired database of the ECO stage
# ============================================================================

# The ECO stage stops after ECO_ROUNDS rounds. In R26 its rounds still
# gained (-0.642, -0.366, -0.213 ns at the slow corner), and the stage on
# the worst path after its last round, u_stat_store/u_solver/_16001_
# (sg13g2_o21ai_1, 69 fF, 1.07 ns of slew), came up only in the extraction
# that closed it, so no round had seen it. This stage runs the same round
# (eco_round.tcl) from that database, aiming setup repair at a margin above
# zero, since each round's routing gives back part of what it repaired.

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/antennas.tcl
source $::env(FLOW_DIR)/size_drivers.tcl
source $::env(FLOW_DIR)/hold_nets.tcl
source $::env(FLOW_DIR)/eco_round.tcl
set ::clock_tree_built 1
load_stage $::env(ECO_MORE_FROM)
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set stage $::env(ECO_MORE_STAGE)

# Buffers of the ECO stage are named eco_drive_N and eco_stage_N from one
# count (size_drivers.tcl); the count goes on from the highest in use.
foreach inst [$block getInsts] {
  if {[regexp {^eco_(?:drive|stage)_(\d+)$} [$inst getName] -> number] &&
      $number > $::size_drivers_count} {
    set ::size_drivers_count $number
  }
}
puts "eco more: buffer names go on from $::size_drivers_count"

# The first stage's database is extracted again here, so that this stage
# starts from what it reads and not from a file that the first stage may
# not have written (it extracts only after a round).
eco_extract $::env(ECO_MORE_FROM)
lassign [eco_slack_summary "start"] setup hold
set violations [eco_electrical_summary "start"]
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded \
  > $build/reports/${stage}_before_setup.rpt

protect_clock_network
puts "eco more: [hold_nets_into *lgcp*] nets into clock gates held for design repair"
set extracted $::env(ECO_MORE_FROM)
set rounds 0
while {$rounds < $::env(ECO_MORE_ROUNDS) &&
       ($violations > 0 || $setup < 0.0 || $hold < $::env(ECO_HOLD_MARGIN) * 1e-9)} {
  eco_repair_round "eco more round $rounds" $stage $extracted \
    $::env(ECO_MORE_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)
  set extracted $stage
  lassign [eco_slack_summary "eco more after round $rounds"] setup hold
  set violations [eco_electrical_summary "eco more after round $rounds"]
  incr rounds
}
foreach net $::held_repair_nets {
  $net setDoNotTouch 0
}
if {$rounds == 0} {
  write_stage $stage
  eco_extract $stage
}

report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded \
  > $build/reports/${stage}_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded \
  > $build/reports/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $build/reports/${stage}_drv.rpt
