# ============================================================================
# straighten.tcl    Detoured nets on failing setup paths, buffered again on
#                   the straight line between driver and load
# ============================================================================

# The detour stage buffers each net along its global route, and where that
# route went round a congested area the buffers hold the detour through
# detailed routing. In R26 the two worst setup paths each carry such runs:
# u_stat_store/u_solver/read_index_b[3] reaches its loads, 620 um away,
# through detour_792 to detour_799 by way of x = 1,548 um and back to
# x = 101 um (about 3.3 mm, 1.3 ns), and the same path's detour_1765 to
# detour_1773 take a 490 um span round by (1,454, 1,561) um (1.55 ns). The
# ECO rounds only size, and cannot shorten a route.
#
# On every path below the slack limit, each run of detour buffers whose
# stages add up to at least STRAIGHTEN_RATIO times the straight distance
# from its driver to the path's load after it is taken out. The joined net
# gets new buffers every STRAIGHTEN_STEP um on the straight line from the
# driver to that load (moved along the line off the macros), and each of
# the net's loads goes on the stage nearest to it. The buffers are then
# legalized and the nets routed in the caller's round. The removal is done
# by database edits before the incremental routing window opens, since
# remove_buffers crashes inside it, and every load is connected again
# inside the window, so that the router sees its net as changed.

proc straighten_point {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

proc straighten_inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc straighten_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Runs of detour buffers on the failing paths, as
# {driver_inst driver_mterm load_inst load_mterm {buffer names}}
proc straighten_find {slack_limit ratio_min} {
  set block [ord::get_db_block]
  set paths {}
  foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                 -slack_max $slack_limit -sort_by_slack] {
    lappend paths [lmap pin [lreverse [[$end path] pins]] {get_full_name $pin}]
  }
  set runs [dict create]
  foreach names $paths {
    set previous ""
    set run {}
    set driver ""
    foreach name $names {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set previous ""
        set run {}
        continue
      }
      set inst_name [get_full_name [get_cells -of_objects $pin]]
      set is_detour [regexp {^detour_\d+$} $inst_name]
      set direction [get_property $pin direction]
      if {$direction eq "input" && $is_detour} {
        if {[llength $run] == 0} {
          set driver $previous
        }
        if {[lindex $run end] ne $inst_name} {
          lappend run $inst_name
        }
      } elseif {$direction eq "input" && [llength $run] > 0} {
        # The first load after the run
        if {$driver ne "" && ![dict exists $runs $driver]} {
          dict set runs $driver [list $name $run]
        }
        set run {}
      }
      if {$direction eq "output"} {
        set previous $name
      }
    }
  }

  set found {}
  dict for {driver_name value} $runs {
    lassign $value load_name run
    set driver_pin [get_pins $driver_name]
    set load_pin [get_pins $load_name]
    set driver [sta::sta_to_db_inst [get_cells -of_objects $driver_pin]]
    set load [sta::sta_to_db_inst [get_cells -of_objects $load_pin]]
    set driver_mterm [get_property $driver_pin lib_pin_name]
    set load_mterm [get_property $load_pin lib_pin_name]
    set start [straighten_point [$driver findITerm $driver_mterm]]
    set end [straighten_point [$load findITerm $load_mterm]]
    set routed 0
    set at $start
    foreach name $run {
      set point [straighten_inst_point [$block findInst $name]]
      set routed [expr {$routed + [straighten_distance $at $point]}]
      set at $point
    }
    set routed [expr {$routed + [straighten_distance $at $end]}]
    set straight [expr {max(1, [straighten_distance $start $end])}]
    set ratio [expr {double($routed) / $straight}]
    set dbu [$block getDbUnitsPerMicron]
    puts [format "straighten: %s to %s through %d detour buffers (%s to %s): %.0f um by the buffers, %.0f um straight, ratio %.1f" \
            $driver_name $load_name [llength $run] [lindex $run 0] [lindex $run end] \
            [expr {$routed / double($dbu)}] [expr {$straight / double($dbu)}] $ratio]
    if {$ratio < $ratio_min} {
      continue
    }
    # A straight line over a macro is left alone: the route must go round
    # it, and over it Metal5 is taken by the macro grid's straps (the first
    # trial of this step: 12 shorts to VDD and VSS on Metal5 over STAT3).
    set over ""
    for {set k 0} {$k <= 50} {incr k} {
      set x [expr {round([lindex $start 0] + ([lindex $end 0] - [lindex $start 0]) * $k / 50.0)}]
      set y [expr {round([lindex $start 1] + ([lindex $end 1] - [lindex $start 1]) * $k / 50.0)}]
      set over [straighten_macro_at $x $y 0]
      if {$over ne ""} {
        break
      }
    }
    if {$over ne ""} {
      puts "straighten: $driver_name left alone, its straight line crosses $over"
      continue
    }
    lappend found [list [$driver getName] $driver_mterm [$load getName] $load_mterm $run]
  }
  return $found
}

# Takes a buffer out by database edits: its output net's pins join its
# input net.
proc straighten_remove {inst} {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm X] getNet]
  [$inst findITerm A] disconnect
  [$inst findITerm X] disconnect
  foreach iterm [$out_net getITerms] {
    $iterm disconnect
    $iterm connect $in_net
  }
  foreach bterm [$out_net getBTerms] {
    error "straighten: [$inst getName] drives a port"
  }
  if {[$out_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$out_net getWire]
  }
  odb::dbNet_destroy $out_net
  odb::dbInst_destroy $inst
  return $in_net
}

# The macro at a point, within the halo, or an empty string
proc straighten_macro_at {x y halo} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo &&
        $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
      return [$inst getName]
    }
  }
  return ""
}

proc straighten_blocked {x y halo} {
  return [expr {[straighten_macro_at $x $y $halo] ne ""}]
}

# Removal, before the routing window opens. Returns the runs with the
# names of their joined nets.
proc straighten_remove_runs {runs} {
  set block [ord::get_db_block]
  set removed 0
  set joined {}
  foreach run $runs {
    lassign $run driver_name driver_mterm load_name load_mterm buffers
    foreach name $buffers {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "straighten: $name not found"
      }
      straighten_remove $inst
      incr removed
    }
    set net [[[$block findInst $driver_name] findITerm $driver_mterm] getNet]
    lappend joined [list $driver_name $driver_mterm $load_name $load_mterm [$net getName]]
  }
  puts "straighten: [llength $runs] runs, $removed detour buffers removed"
  return $joined
}

# New buffers, inside the routing window
proc straighten_buffer {joined step_um master_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {$step_um * $dbu}]
  set halo [expr {10 * $dbu}]
  set master [[ord::get_db] findMaster $master_name]
  set count 0
  set nets {}
  foreach run $joined {
    lassign $run driver_name driver_mterm load_name load_mterm net_name
    set net [$block findNet $net_name]
    set start [straighten_point [[$block findInst $driver_name] findITerm $driver_mterm]]
    set end [straighten_point [[$block findInst $load_name] findITerm $load_mterm]]
    set distance [straighten_distance $start $end]
    set buffers [expr {int($distance / $step)}]
    lassign $start x0 y0
    lassign $end x1 y1
    set points [list $start]
    for {set k 1} {$k <= $buffers} {incr k} {
      set t [expr {double($k) / ($buffers + 1)}]
      set placed 0
      foreach shift {0.0 0.05 -0.05 0.1 -0.1 0.15 -0.15 0.2 -0.2} {
        set u [expr {min(0.95, max(0.05, $t + $shift))}]
        set x [expr {round($x0 + ($x1 - $x0) * $u)}]
        set y [expr {round($y0 + ($y1 - $y0) * $u)}]
        if {![straighten_blocked $x $y $halo]} {
          lappend points [list $x $y]
          set placed 1
          break
        }
      }
    }
    # Stage nets: the driver's net first, then one for each buffer
    set stage_nets [list $net]
    set feed $net
    foreach point [lrange $points 1 end] {
      set name straighten_[incr ::straighten_count]
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] [expr {[lindex $point 1] - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      set out_net [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm A] connect $feed
      [$buffer findITerm X] connect $out_net
      lappend stage_nets $out_net
      set feed $out_net
      incr count
    }
    # Each load on the stage nearest to it; every load is connected again
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match straighten_* [[$iterm getInst] getName]]} {
        lappend loads $iterm
      }
    }
    foreach iterm $loads {
      set at [straighten_point $iterm]
      set best 0
      set best_distance ""
      for {set k 0} {$k < [llength $points]} {incr k} {
        set d [straighten_distance $at [lindex $points $k]]
        if {$best_distance eq "" || $d < $best_distance} {
          set best $k
          set best_distance $d
        }
      }
      $iterm disconnect
      $iterm connect [lindex $stage_nets $best]
    }
    foreach stage_net $stage_nets {
      lappend nets [$stage_net getName]
    }
    puts [format "straighten: %s/%s to %s/%s, %.0f um straight, %d buffers" $driver_name $driver_mterm \
            $load_name $load_mterm [expr {$distance / double($dbu)}] [expr {[llength $points] - 1}]]
  }
  puts "straighten: $count buffers of $master_name placed"
  return $nets
}
set ::straighten_count 0

# ============================================================================
# Commit
# ============================================================================

# The cells as they stand, to find what changed or moved
proc straighten_snapshot {} {
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $before
}

# The second half of an ECO round (eco_round.tcl, eco_repair_round), inside
# the routing window that the caller opened: decap cleared beside every new,
# resized or moved cell, legalizing, the wires of their nets routed again,
# antenna repair, the database written and extracted. It is a copy, so that
# the stages that source eco_round.tcl keep their inputs; both go into one
# procedure when the ECO stages are next rebuilt from the routed database.
proc straighten_commit {label stage before} {
  set block [ord::get_db_block]
  set build $::build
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
