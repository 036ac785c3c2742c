# ============================================================================
# eco_round.tcl    One round of repair, routing and extraction on a routed
#                  database, for the second ECO stage (eco_more.tcl)
# ============================================================================

# The round is the ECO stage's round (eco.tcl, "Repair"), written as a
# procedure so that the second ECO stage can run it on the first stage's
# database: sizing for setup and hold, design repair with the
# margins of the later rounds, slow stages sized or buffered on the
# extracted parasitics, decap cleared beside each changed cell, legalizing,
# and the nets of every new, resized or moved cell routed again. eco.tcl
# keeps its own copy of the same steps, so that its database stands as it
# was built (a change to eco.tcl reruns that stage).

proc eco_extract {stage} {
  set ::env(EXTRACT_STAGE) $stage
  exec openroad -no_init -no_splash -exit $::env(FLOW_DIR)/extract.tcl >@ stdout 2>@ stderr
  estimate_parasitics -placement
  read_parasitics $::build/$stage
}

proc eco_slack_summary {name} {
  set setup [sta::worst_slack_cmd max]
  set hold  [sta::worst_slack_cmd min]
  set failing 0
  set total 0.0
  foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                 -slack_max 0.0 -sort_by_slack] {
    incr failing
    set total [expr {$total + [$end slack]}]
  }
  puts [format "%s: worst setup %.3f ns, worst hold %.3f ns, %d failing setup endpoints, TNS %.3f ns" \
          $name [expr {$setup * 1e9}] [expr {$hold * 1e9}] $failing [expr {$total * 1e9}]]
  return [list $setup $hold]
}

proc eco_electrical_summary {name} {
  set slews [sta::max_slew_violation_count]
  set loads [sta::max_capacitance_violation_count]
  puts "$name: $slews slew and $loads load violations"
  return [expr {$slews + $loads}]
}

# stage: the name under which the round writes its database and parasitics
# extracted: the stage whose parasitics the round starts from
# setup_margin, hold_margin: the repair targets (ns)
# edits: a script run after the snapshot and before repair (empty: none)
proc eco_repair_round {label stage extracted setup_margin hold_margin {edits {}}} {
  set block [ord::get_db_block]
  set build $::build
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  estimate_parasitics -placement
  read_parasitics $build/$extracted
  global_route -start_incremental -allow_congestion
  if {$edits ne ""} {
    uplevel #0 $edits
  }
  repair_design_holding -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
  fix_slow_stages [expr {$setup_margin + $::env(ECO_SLOW_STAGE_SLACK)}] \
    $::env(ECO_SLOW_STAGE_DELAY) $::env(ECO_SLOW_STAGE_SLEW) $::env(ECO_SLOW_STAGE_PATHS)
  # No pin swap or gate cloning: either takes a load pin off a held net
  # (ODB-0372, see global_route.tcl).
  repair_timing -setup -hold \
    -setup_margin $setup_margin \
    -hold_margin  $hold_margin \
    -sequence "sizeup" \
    -skip_pin_swap \
    -skip_gate_cloning
  size_up_electrical

  # Decap in the rows of each changed cell, within its own width and 5 um
  # on either side, is removed, and the rest is held while the legalizer
  # runs (eco.tcl, "Repair", on R14's DPL-0036).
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
  puts "$label: [dict size $cleared] decap cells cleared beside changed cells"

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
  puts "$label: $moved cells new, resized or moved, [dict size $touched] nets routed again"
  global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/${stage}_congestion.rpt

  set route_options [list -output_drc $build/reports/${stage}_drc.rpt -droute_end_iter 64 -verbose 1]
  detailed_route {*}$route_options
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas_held -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_route {*}$route_options
  }
  check_antennas -report_file $build/reports/${stage}_antennas.rpt
  global_connect
  write_stage $stage
  eco_extract $stage
}
