# ============================================================================
# global_route.tcl    Global routing, repair and antenna diodes
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
load_stage 9_cts
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer Metal4

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Setup repair strings rebuffer chains on side paths that a single stage
# serves. Every rebuffer driven by another rebuffer goes before routing, and
# repair runs again after it. remove_buffers with no names strips every
# buffer, so the list is checked first. Inside an incremental routing
# window it crashes.
set chained {}
foreach inst [$block getInsts] {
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

# ============================================================================
# SRAM BIST clock buffers
# ============================================================================

# The BIST clock trees reach several SRAMs far apart on one net, which
# leaves up to 0.8 ns of slew at pins that allow 0.38 ns. Each SRAM's BIST
# clock pins get a buffer of their own beside the macro.
set bist_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {A_BIST_CLK B_BIST_CLK} && [$iterm getNet] ne "NULL"} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] == 0} {
    continue
  }
  set net [[lindex $pins 0] getNet]
  set box [[lindex $pins 0] getBBox]
  set buffer [odb::dbInst_create $block $bist_master sram_bist_clock_$count]
  $buffer setLocation [expr {[$box xMin] - round(2 * $dbu)}] [expr {[$box yMin] - round(6 * $dbu)}]
  $buffer setPlacementStatus PLACED
  set out_net [odb::dbNet_create $block sram_bist_clock_${count}_net]
  $out_net setSigType CLOCK
  [$buffer findITerm X] connect $out_net
  [$buffer findITerm A] connect $net
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $out_net
  }
  incr count
}
puts "sram bist clock: $count buffers"
global_connect
detailed_placement
estimate_parasitics -placement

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

global_route -start_incremental -allow_congestion
repair_design
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/10_grt_congestion_design.rpt

# Hold repair against routed parasitics stalled for over 15 minutes on its
# first pass, so hold is repaired against placement parasitics, which give
# less wire delay and so more hold to repair.
# Netlist changes made outside an incremental window crash its end.
estimate_parasitics -global_routing
global_route -start_incremental -allow_congestion
repair_timing -setup \
  -setup_margin $::env(GRT_SETUP_MARGIN) \
  -sequence "unbuffer,sizeup,swap,buffer"
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/10_grt_congestion_timing.rpt

# ============================================================================
# Antennas
# ============================================================================

repair_antennas -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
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
write_stage 10_grt
