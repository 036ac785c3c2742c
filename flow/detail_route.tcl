# ============================================================================
# detail_route.tcl    Decap, detailed routing and antenna repair
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/antennas.tcl
set ::clock_tree_built 1
load_stage 10_grt
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]

# ============================================================================
# Decap
# ============================================================================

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

# Activ of the cell layouts and the window rule
set layouts [list $::env(PLATFORM_DIR)/gds/sg13g2_stdcell.gds]
foreach lef $::env(ADDITIONAL_LEFS) {
  lappend layouts [regsub {/lef/([^/]+)\.lef$} $lef {/gds/\1.gds}]
}
set activ_table $build/reports/10_cell_activ.txt
puts [exec $::env(PYTHON_EXE) [file dirname $::env(FLOW_DIR)]/scripts/cell_activ.py $activ_table {*}$layouts]
set activ [dict create]
set rule  [dict create]
set handle [open $activ_table]
while {[gets $handle line] >= 0} {
  lassign $line kind name value
  if {$kind eq "cell"} {
    dict set activ $name $value
  } else {
    dict set rule $name $value
  }
}
close $handle

# The filler placer must close every gap, so the one- and two-site fillers
# go in with the decap and come out again once the windows are counted.
set logic_area [cell_area *]
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

# Window grid
# Windows step from the lower-left die corner as in the kit's density deck,
# with one more row and column flush with the north and east edges. Sums are
# kept on the grid that all window edges make.
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set window [expr {round([dict get $rule window] * $dbu)}]
set step   [expr {$window / 2}]

proc window_origins {low high} {
  set origins {}
  for {set origin $low} {$origin + $::window <= $high} {incr origin $::step} {
    lappend origins $origin
  }
  if {[lindex $origins end] + $::window < $high} {
    lappend origins [expr {$high - $::window}]
  }
  return $origins
}

proc overlap {low_a high_a low_b high_b} {
  return [expr {max(0, min($high_a, $high_b) - max($low_a, $low_b))}]
}

set windows {}
foreach x [window_origins [$die xMin] [$die xMax]] {
  foreach y [window_origins [$die yMin] [$die yMax]] {
    lappend windows [list $x $y [expr {$x + $window}] [expr {$y + $window}]]
  }
}
set x_edges [lsort -integer -unique [concat {*}[lmap box $windows {list [lindex $box 0] [lindex $box 2]}]]]
set y_edges [lsort -integer -unique [concat {*}[lmap box $windows {list [lindex $box 1] [lindex $box 3]}]]]

proc bin_of {edges value} {
  set index 0
  while {$index < [llength $edges] - 2 && $value >= [lindex $edges $index+1]} {
    incr index
  }
  return $index
}

# Bin sums
# Each bin holds the Activ of the cells that stay (fixed), the decap area and
# its Activ, and the area left free of cells and of the keep-out.
set bins [dict create]
for {set i 0} {$i < [llength $x_edges] - 1} {incr i} {
  for {set j 0} {$j < [llength $y_edges] - 1} {incr j} {
    set free [expr {double([lindex $x_edges $i+1] - [lindex $x_edges $i]) *
                    ([lindex $y_edges $j+1] - [lindex $y_edges $j])}]
    foreach blockage [$block getBlockages] {
      set keep [$blockage getBBox]
      set free [expr {$free - double([overlap [$keep xMin] [$keep xMax] [lindex $x_edges $i] [lindex $x_edges $i+1]]) *
                                     [overlap [$keep yMin] [$keep yMax] [lindex $y_edges $j] [lindex $y_edges $j+1]]}]
    }
    dict set bins $i,$j [dict create fixed 0.0 decap 0.0 decap_activ 0.0 free $free]
  }
}

proc add_to_bin {key field value} {
  dict set ::bins $key $field [expr {[dict get $::bins $key $field] + $value}]
}

set decaps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {![dict exists $activ $name]} {
    error "decap: no layout Activ for $name"
  }
  set box [$inst getBBox]
  set cell_activ [expr {[dict get $activ $name] * $dbu * $dbu}]
  set cell_area  [expr {double([$box getDX]) * [$box getDY]}]

  # Macros are spread over the bins they cover, cells go to the bin of
  # their centre.
  if {[$master isBlock]} {
    for {set i 0} {$i < [llength $x_edges] - 1} {incr i} {
      for {set j 0} {$j < [llength $y_edges] - 1} {incr j} {
        set part [expr {double([overlap [$box xMin] [$box xMax] [lindex $x_edges $i] [lindex $x_edges $i+1]]) *
                               [overlap [$box yMin] [$box yMax] [lindex $y_edges $j] [lindex $y_edges $j+1]]}]
        if {$part > 0} {
          add_to_bin $i,$j fixed [expr {$cell_activ * $part / $cell_area}]
          add_to_bin $i,$j free  [expr {-$part}]
        }
      }
    }
    continue
  }
  set key [bin_of $x_edges [expr {[$box xMin] + [$box getDX] / 2}]],[bin_of $y_edges [expr {[$box yMin] + [$box getDY] / 2}]]
  add_to_bin $key free [expr {-$cell_area}]
  if {[string match sg13g2_decap* $name]} {
    add_to_bin $key decap $cell_area
    add_to_bin $key decap_activ $cell_activ
    lassign [$inst getLocation] x y
    lappend decaps [list $y $x $inst $key]
  } else {
    add_to_bin $key fixed $cell_activ
  }
  if {[string match sg13g2_fill* $name]} {
    odb::dbInst_destroy $inst
  }
}

# Window estimate
# Decap that is taken out is counted as the fillers that later close its
# gap (fill_4, fill_2 and fill_1 for a decap_8). The free area outside the
# rows is counted at half cover by the GDS fill, a little below the 56 %
# that the fill reached in the keep-out window of run R08.
set decap_8      [[ord::get_db] findMaster sg13g2_decap_8]
set filler_ratio [expr {([dict get $activ sg13g2_fill_4] + [dict get $activ sg13g2_fill_2] +
                         [dict get $activ sg13g2_fill_1]) * $dbu * $dbu /
                        ([$decap_8 getWidth] * [$decap_8 getHeight])}]
set fill_cover   0.5
set activ_min    [dict get $rule activ_min]
set activ_margin 0.01

proc window_activ {box kept} {
  lassign $box x_low y_low x_high y_high
  set sum 0.0
  dict for {key bin} $::bins {
    lassign [split $key ,] i j
    if {[lindex $::x_edges $i] >= $x_low && [lindex $::x_edges $i+1] <= $x_high &&
        [lindex $::y_edges $j] >= $y_low && [lindex $::y_edges $j+1] <= $y_high} {
      set share [expr {[dict exists $kept $key] ? [dict get $kept $key] : 0.0}]
      set sum [expr {$sum + [dict get $bin fixed] + $::fill_cover * [dict get $bin free] +
                     [dict get $bin decap] * ((1 - $share) * $::filler_ratio) +
                     [dict get $bin decap_activ] * $share}]
    }
  }
  return [expr {$sum / (double($x_high - $x_low) * ($y_high - $y_low))}]
}

# Windows below the rule with no decap keep every decap cell in their bins.
set full_bins [dict create]
foreach box $windows {
  if {[window_activ $box {}] < $activ_min + $activ_margin} {
    dict for {key bin} $bins {
      lassign [split $key ,] i j
      if {[lindex $x_edges $i] >= [lindex $box 0] && [lindex $x_edges $i+1] <= [lindex $box 2] &&
          [lindex $y_edges $j] >= [lindex $box 1] && [lindex $y_edges $j+1] <= [lindex $box 3]} {
        dict set full_bins $key 1.0
      }
    }
  }
}

# Trim
# Elsewhere decap is removed evenly in row order until what is left there
# alone makes up the target share of the logic cell area.
set rest_decap 0.0
dict for {key bin} $bins {
  if {![dict exists $full_bins $key]} {
    set rest_decap [expr {$rest_decap + [dict get $bin decap]}]
  }
}
set keep_share [expr {min(1.0, $::env(DECAP_SHARE) * $logic_area / $rest_decap)}]
set decaps [lsort -integer -index 1 [lsort -integer -index 0 $decaps]]
set kept  0
set index 0
foreach entry $decaps {
  if {[dict exists $full_bins [lindex $entry 3]]} {
    incr kept
    continue
  }
  if {floor(($index + 1) * $keep_share) > floor($index * $keep_share)} {
    incr kept
  } else {
    odb::dbInst_destroy [lindex $entry 2]
  }
  incr index
}
global_connect
puts [format "decap: %d of %d cells kept, %.2f %% of the logic cell area, %d bins kept full" \
        $kept [llength $decaps] [expr {100.0 * [cell_area sg13g2_decap*] / $logic_area}] [dict size $full_bins]]

# Window listing
set kept_bins [dict create]
dict for {key bin} $bins {
  dict set kept_bins $key [expr {[dict exists $full_bins $key] ? 1.0 : $keep_share}]
}
set low 0
foreach box $windows {
  set before [window_activ $box {}]
  set after  [window_activ $box $kept_bins]
  puts [format "decap: window %8.2f %8.2f  Activ estimate %5.2f %% without decap, %5.2f %% with" \
          [expr {[lindex $box 0] / double($dbu)}] [expr {[lindex $box 1] / double($dbu)}] \
          [expr {100 * $before}] [expr {100 * $after}]]
  if {$after < $activ_min} {
    incr low
  }
}
if {$low} {
  puts "WARNING decap: $low windows estimated below [expr {100 * $activ_min}] % Activ"
}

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
  repair_antennas_held -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_route {*}$route_options
}
check_antennas -report_file $build/reports/11_drt_antennas.rpt
global_connect

write_stage 11_drt
