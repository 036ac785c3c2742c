# ============================================================================
# global_route.tcl    Global routing, repair and antenna diodes
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/antennas.tcl
source $::env(FLOW_DIR)/hold_nets.tcl
source $::env(FLOW_DIR)/size_drivers.tcl
set ::clock_tree_built 1
load_stage 10_detour
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer Metal4
protect_clock_network

# ============================================================================
# Global routing
# ============================================================================

# The detour stage changed the netlist in odb after the estimator had
# started, which left its state inconsistent (EST-0104 in repair_design), so
# the design is routed again in a session of its own.
source $::env(FASTROUTE_TCL)
source $::env(FLOW_DIR)/fill_corridors.tcl
fill_corridors Metal3 3.0 30.0
fill_halos Metal2 $::env(MACRO_HALO)
fill_under_keepout Metal2
pin_access
foreach report [glob -nocomplain $build/reports/10_grt_congestion*.rpt] {
  file delete -force $report
}
global_route \
  -congestion_iterations 50 \
  -congestion_report_file $build/reports/10_grt_congestion.rpt \
  -allow_congestion \
  -verbose

estimate_parasitics -global_routing
global_route -start_incremental -allow_congestion

# ============================================================================
# Repair against routed wires
# ============================================================================

# Design repair stopped with RSZ-3006 in run R23 on a net into the scan
# enable of a held clock gate (u_solver's register gates), so the nets into
# the clock gates are held for this stage's repairs, as in the ECO stage,
# and released before the stage is written.
puts "global route: [hold_nets_into *lgcp*] nets into clock gates held for repair"
repair_design_holding
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/10_grt_congestion_design.rpt

# Hold repair against routed parasitics stalled for over 15 minutes on its
# first pass, so hold is repaired against placement parasitics, which give
# less wire delay and so more hold to repair.
# Netlist changes made outside an incremental window crash its end.
# Setup repair may not unbuffer here, because it judges a removal on a
# straight estimate and would undo the detour buffers. Nor may it swap
# pins: the nets into the clock gates stay held, and swapping the inputs of
# a load on a held net takes its pin off that net, which odb refuses
# (ODB-0372, run R30, u_capture_reader/_1108_/A on net30711; R32 again with
# the chains above the held nets held too). Buffering checks the net it
# starts from and so leaves the held nets alone. The repair's last gasp
# swaps pins and clones gates whatever the sequence, so both are switched
# off (R37: ODB-0372 on u_command/_4286_/C of the held net
# u_command/write_load after the last pass).
estimate_parasitics -global_routing
global_route -start_incremental -allow_congestion
repair_timing -setup \
  -setup_margin $::env(GRT_SETUP_MARGIN) \
  -sequence "sizeup,buffer" \
  -skip_pin_swap \
  -skip_gate_cloning
# A driver with no stronger twin before a long net with one load is left
# alone by both moves (the buffer move skips a net with one load): R34's
# worst routed path (-1.33 ns) ran through the solver's sg13g2_nand4_1
# _18676_ into 343 um (1.46 ns). The ECO stage's slow-stage step sizes such
# drivers or buffers them here too, on global-route parasitics; on R34's
# global-route database it took clk_core from -1.24 to -0.42 ns there
# (117 stages, 79 sized, 50 buffered).
set ::size_drivers_prefix grt
fix_slow_stages [expr {$::env(GRT_SETUP_MARGIN) + $::env(ECO_SLOW_STAGE_SLACK)}] \
  $::env(ECO_SLOW_STAGE_DELAY) $::env(ECO_SLOW_STAGE_SLEW) $::env(ECO_SLOW_STAGE_PATHS)
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/10_grt_congestion_timing.rpt

# ============================================================================
# Antennas
# ============================================================================

repair_antennas_held -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose
check_antennas -report_file $build/reports/10_grt_antennas.rpt
global_connect

# Antenna repair on a design that still has overflow can end without global
# routes (EST-0005 on the next estimate), so the design is routed again then.
if {[catch {estimate_parasitics -global_routing} message]} {
  puts "global routes lost after antenna repair ($message), routing again"
  global_route \
    -congestion_iterations 50 \
    -congestion_report_file $build/reports/10_grt_congestion_final.rpt \
    -allow_congestion
  check_antennas -report_file $build/reports/10_grt_antennas.rpt
  estimate_parasitics -global_routing
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_stage_timing 10_grt
set last_report $build/reports/10_grt_congestion_timing.rpt
if {[file exists $build/reports/10_grt_congestion_final.rpt]} {
  set last_report $build/reports/10_grt_congestion_final.rpt
}
check_route_overflow $last_report 10_grt
foreach net $::held_repair_nets {
  $net setDoNotTouch 0
}
set ::held_repair_nets {}
write_stage 10_grt
