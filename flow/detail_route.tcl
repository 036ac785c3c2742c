# ============================================================================
# detail_route.tcl    Decap, detailed routing and antenna repair
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
load_stage 10_grt
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]

# ============================================================================
# Decap
# ============================================================================

# The gaps are filled with decap and every cell beyond the target share is
# taken out again, evenly over the rows. Decap placed ahead of detailed
# routing stays clean of the Metal1 rules.
proc cell_area {pattern} {
  set area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [string match $pattern [$master getName]]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  return $area
}

# The filler placer must close every gap, so the one- and two-site fillers
# go in with the decap and come out again at once.
set logic_area [cell_area *]
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
set decaps {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill* $master]} {
    odb::dbInst_destroy $inst
  } elseif {[string match sg13g2_decap* $master]} {
    lassign [$inst getLocation] x y
    lappend decaps [list $y $x $inst]
  }
}
set decaps     [lsort -integer -index 1 [lsort -integer -index 0 $decaps]]
set all_decap  [cell_area sg13g2_decap*]
set keep_share [expr {$::env(DECAP_SHARE) * $logic_area / $all_decap}]
set kept 0.0
set index 0
foreach entry $decaps {
  if {floor(($index + 1) * $keep_share) > floor($index * $keep_share)} {
    set kept [expr {$kept + 1}]
  } else {
    odb::dbInst_destroy [lindex $entry 2]
  }
  incr index
}
global_connect
puts [format "decap: %d of %d cells kept, %.2f %% of the logic cell area" \
        [expr {int($kept)}] [llength $decaps] [expr {100.0 * [cell_area sg13g2_decap*] / $logic_area}]]

# ============================================================================
# Detailed routing
# ============================================================================

set route_options [list \
  -output_drc $build/reports/11_drt_drc.rpt \
  -droute_end_iter 64 \
  -drc_report_iter_step 5 \
  -verbose 1]
detailed_route {*}$route_options

for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_route {*}$route_options
}
check_antennas -report_file $build/reports/11_drt_antennas.rpt
global_connect

write_stage 11_drt
