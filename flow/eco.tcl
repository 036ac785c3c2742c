# ============================================================================
# eco.tcl    Timing repair on the routed block
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/antennas.tcl
source $::env(FLOW_DIR)/buffer_chains.tcl
source $::env(FLOW_DIR)/fence_loads.tcl
source $::env(FLOW_DIR)/size_drivers.tcl
set ::clock_tree_built 1
load_stage 11_drt
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]

# ============================================================================
# Extraction
# ============================================================================

# Extraction runs in a session of its own, since it drops the router's
# patches. Nets that repair changes are estimated from placement, and every
# other net keeps its extracted parasitics.
proc extract {stage} {
  set ::env(EXTRACT_STAGE) $stage
  exec openroad -no_init -no_splash -exit $::env(FLOW_DIR)/extract.tcl >@ stdout 2>@ stderr
  estimate_parasitics -placement
  read_parasitics $::build/$stage
}

source $::env(FLOW_DIR)/hold_nets.tcl

proc electrical_summary {name} {
  set slews [sta::max_slew_violation_count]
  set loads [sta::max_capacitance_violation_count]
  puts "$name: $slews slew and $loads load violations"
  return [expr {$slews + $loads}]
}

proc slack_summary {name} {
  set setup [sta::worst_slack_cmd max]
  set hold  [sta::worst_slack_cmd min]
  puts [format "%s: worst setup %.3f ns, worst hold %.3f ns" $name [expr {$setup * 1e9}] [expr {$hold * 1e9}]]
  return [list $setup $hold]
}

# ============================================================================
# Fenced loads and bare ports
# ============================================================================

# Loads in a channel fence that hang behind unfenced buffers are joined to
# their fenced driver (fence_loads.tcl), and input ports that reach logic
# get a buffer (size_drivers.tcl), before any parasitics are read: with
# extracted parasitics loaded, the estimator stops on such an edit
# (EST-0104 in R15's first ECO attempt). The joined nets are routed again
# here, and the result is extracted as the ECO's starting point.
set route_options [list -output_drc $build/reports/12_eco_drc.rpt -droute_end_iter 64 -verbose 1]
set first_stage 11_drt
if {$::env(ECO_REPAIR)} {
  set before_fence [dict create]
  foreach inst [$block getInsts] {
    dict set before_fence [$inst getName] 1
  }
  # Setup repair chains (buffer_chains.tcl) go here, before the session
  # routes anything. Removed in the first repair round after the fence
  # step had been routed, they crashed the router in its pin access on the
  # round's routing (R23: signal 11 in drt::FlexGCWorker initDesign from
  # FlexPA, three starts at 6 and 8 threads, after 79 buffers in 6 chains
  # were removed; R22, with no chain to remove, routed four times in one
  # session). remove_buffers crashes inside an incremental routing window,
  # so the chains go before it opens, and each joined net's loads are
  # connected again inside it, so that the router sees the net as changed.
  estimate_parasitics -placement
  set chain_drivers [remove_buffer_chains $::env(BUFFER_CHAIN_MIN)]
  global_route -start_incremental -allow_congestion
  set chain_nets {}
  foreach driver $chain_drivers {
    lassign $driver inst_name mterm_name
    set net [[[$block findInst $inst_name] findITerm $mterm_name] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    lappend chain_nets [$net getName]
  }
  set fence_nets [concat $chain_nets [reconnect_fenced_loads $::env(FENCE_LOAD_MIN_BUFFERS)]]
  buffer_bare_ports
  foreach inst [$block getInsts] {
    if {![dict exists $before_fence [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend fence_nets [$net getName]
        }
      }
    }
  }
  set fence_nets [lsort -unique $fence_nets]
  if {[llength $fence_nets] > 0} {
    # New cells need room among the decap (see the rounds below): decap
    # within 8 um of each is removed, and the rest is held while the
    # legalizer runs.
    set core [$block getCoreArea]
    set reach [expr {8 * [$block getDbUnitsPerMicron]}]
    set new_boxes {}
    foreach inst [$block getInsts] {
      if {![dict exists $before_fence [$inst getName]]} {
        lassign [$inst getLocation] x y
        set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
        set y [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
        $inst setLocation $x $y
        lappend new_boxes [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
      }
    }
    set held_decap {}
    set cleared 0
    foreach inst [$block getInsts] {
      if {![string match sg13g2_decap* [[$inst getMaster] getName]]} {
        continue
      }
      set box [$inst getBBox]
      set near 0
      foreach area $new_boxes {
        lassign $area ax0 ay0 ax1 ay1
        if {[$box xMax] > $ax0 && [$box xMin] < $ax1 && [$box yMax] > $ay0 && [$box yMin] < $ay1} {
          set near 1
          break
        }
      }
      if {$near} {
        odb::dbInst_destroy $inst
        incr cleared
      } else {
        $inst setPlacementStatus FIRM
        lappend held_decap $inst
      }
    }
    puts "eco fence: $cleared decap cells cleared beside [llength $new_boxes] new cells"
    detailed_placement
    foreach decap $held_decap {
      $decap setPlacementStatus PLACED
    }
    check_placement -verbose
    foreach name $fence_nets {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco fence: [llength $fence_nets] nets routed again"
    global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/12_eco_fence_congestion.rpt
    detailed_route {*}$route_options
    for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
      repair_antennas_held -ratio_margin $::env(ANTENNA_MARGIN)
      detailed_route {*}$route_options
    }
    global_connect
    write_stage 12_eco_fenced
    set first_stage 12_eco_fenced
  } else {
    global_route -end_incremental -allow_congestion
  }
}
extract $first_stage
lassign [slack_summary "routed"] setup hold
set violations [electrical_summary "routed"]
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded \
  > $build/reports/12_eco_before_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded \
  > $build/reports/12_eco_before_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $build/reports/12_eco_before_drv.rpt

# ============================================================================
# Repair
# ============================================================================

# Legalization may move neighbours of new and resized cells. The wires of
# every net on a cell that changed or moved are routed again. Locking the
# unchanged cells left resized cells overlapping (DPL-0033 at the filler
# stage), because decap fills most of the free sites.
# Repair sees a buffered net as a straight tree until it is routed, so the
# slews that one round fixes can come back on the extracted wires (R08: 81
# fixed, 147 at sign-off). Each round therefore starts from the latest
# extraction, and rounds go on while a miss or violation remains.
protect_clock_network
puts "eco: [hold_nets_into *lgcp*] nets into clock gates held for design repair"
set extracted $first_stage
set rounds 0
while {$::env(ECO_REPAIR) && $rounds < $::env(ECO_ROUNDS) &&
       ($violations > 0 ||
        $setup < $::env(ECO_SETUP_MARGIN) * 1e-9 || $hold < $::env(ECO_HOLD_MARGIN) * 1e-9)} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  estimate_parasitics -placement
  read_parasitics $build/$extracted
  global_route -start_incremental -allow_congestion
  # Slow stages on the failing paths are sized or buffered on the
  # extracted parasitics first (size_drivers.tcl), since setup repair
  # judges what it touches by a straight estimate.
  # Setup repair only sizes here. Pin swaps take a load's pin off its net,
  # which odb refuses on the held nets into the clock gates (ODB-0372 in
  # run R30's global-route stage). Its buffer move rebuilt the
  # correlator's chains within one round (R14: 27 rebuffer cells again from
  # the driver whose chain of 23 had just been removed, WNS -0.504 to
  # -0.665 ns), and those paths have over 1.8 ns of hold slack at every
  # corner, so the chains serve neither check.
  # Repair judges the nets that it buffers by placement estimates, and the
  # routed wires come out longer: in R14, 7 load and 3 slew pins stayed over
  # after two rounds although each round reported them fixed. Repair in
  # rounds after the first keeps a margin below the limits.
  if {$rounds == 0} {
    repair_design_holding
  } else {
    repair_design_holding -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
  }
  fix_slow_stages [expr {$::env(ECO_SETUP_MARGIN) + $::env(ECO_SLOW_STAGE_SLACK)}] \
    $::env(ECO_SLOW_STAGE_DELAY) $::env(ECO_SLOW_STAGE_SLEW) $::env(ECO_SLOW_STAGE_PATHS)
  # No pin swap or gate cloning: either takes a load pin off a held net
  # (ODB-0372, see global_route.tcl).
  repair_timing -setup -hold \
    -setup_margin $::env(ECO_SETUP_MARGIN) \
    -hold_margin  $::env(ECO_HOLD_MARGIN) \
    -sequence "sizeup" \
    -skip_pin_swap \
    -skip_gate_cloning
  size_up_electrical

  # Decap fills every row of the windows that are short of Activ, so a new
  # or resized cell there has no room to legalize (R14: DPL-0036 on five
  # decap cells beside the keep-out). Decap in the rows of each changed
  # cell, within its own width and 5 um on either side, is removed first.
  set decap_rows [dict create]
  foreach inst [$block getInsts] {
    if {[string match sg13g2_decap* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      dict lappend decap_rows [$box yMin] [list [$box xMin] [$box xMax] $inst [$inst getName]]
    }
  }
  set margin [expr {5 * [$block getDbUnitsPerMicron]}]
  set cleared [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match sg13g2_decap* [[$inst getMaster] getName]] ||
        ([dict exists $before $name] &&
         [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]])} {
      continue
    }
    set box [$inst getBBox]
    set reach [expr {[$box xMax] - [$box xMin] + $margin}]
    set x0 [expr {[$box xMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    dict for {row_y cells} $decap_rows {
      if {$row_y >= [$box yMax] || $row_y + [[$inst getMaster] getHeight] <= [$box yMin]} {
        continue
      }
      foreach cell $cells {
        lassign $cell cell_x0 cell_x1 decap decap_name
        if {$cell_x1 > $x0 && $cell_x0 < $x1} {
          dict set cleared $decap_name $decap
        }
      }
    }
  }
  dict for {name decap} $cleared {
    odb::dbInst_destroy $decap
  }
  puts "eco round $rounds: [dict size $cleared] decap cells cleared beside changed cells"

  # The legalizer rejects some decap cells that the filler placer put at
  # the row ends beside the keep-out, even on the unchanged routed database
  # (R14: DPL-0036 on seven decap cells, none with the decap held), so every
  # remaining decap cell is held in place while it runs.
  set held_decap {}
  dict for {row_y cells} $decap_rows {
    foreach cell $cells {
      lassign $cell cell_x0 cell_x1 decap decap_name
      if {![dict exists $cleared $decap_name]} {
        $decap setPlacementStatus FIRM
        lappend held_decap $decap
      }
    }
  }
  detailed_placement
  foreach decap $held_decap {
    $decap setPlacementStatus PLACED
  }
  check_placement -verbose

  set touched [dict create]
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco round $rounds: $moved cells new, resized or moved, [dict size $touched] nets routed again"
  global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/12_eco_congestion.rpt

  detailed_route {*}$route_options
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas_held -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_route {*}$route_options
  }
  check_antennas -report_file $build/reports/12_eco_antennas.rpt
  global_connect
  write_stage 12_eco

  extract 12_eco
  set extracted 12_eco
  lassign [slack_summary "after round $rounds"] setup hold
  set violations [electrical_summary "after round $rounds"]
  incr rounds
}
foreach net $::held_repair_nets {
  $net setDoNotTouch 0
}
if {$rounds == 0} {
  write_stage 12_eco
}

report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded \
  > $build/reports/12_eco_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded \
  > $build/reports/12_eco_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $build/reports/12_eco_drv.rpt
