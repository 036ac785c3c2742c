# ============================================================================
# spare_list.tcl    Spare cells of a finished database for ECOs
# ============================================================================

read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set tie_masters {sg13g2_tielo sg13g2_tiehi}

# An input counts as tied when its net is driven by a tie cell or is a
# supply net. A tie net left without its tie cell reads as untied.
proc input_tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  if {[$net getSigType] in {POWER GROUND}} {
    return 1
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] &&
        [[[$driver getInst] getMaster] getName] in $::tie_masters} {
      return 1
    }
  }
  return 0
}

# ============================================================================
# Spares and their inputs
# ============================================================================

set rows     {}
set untied   {}
set masters  [dict create]
set groups   [dict create]
set boxes    [dict create]

foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(\d+|tie\d+)$} [$inst getName] -> group index]} {
    continue
  }
  set master [[$inst getMaster] getName]
  set box    [$inst getBBox]

  set inputs 0
  set tied   0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr inputs
    if {[input_tied $iterm]} {
      incr tied
    } else {
      lappend untied "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }

  lappend rows [list $group $index [$inst getName] $master \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [$inst getOrient] [$inst getPlacementStatus] $inputs $tied]
  dict incr masters $master
  dict incr groups $group

  if {[dict exists $boxes $group]} {
    lassign [dict get $boxes $group] x0 y0 x1 y1
    dict set boxes $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    dict set boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Group number, then cells before tie cells in index order
proc row_order {a b} {
  foreach field {0 1} {
    set x [lindex $a $field]
    set y [lindex $b $field]
    if {[string is integer $x] != [string is integer $y]} {
      return [expr {[string is integer $x] ? -1 : 1}]
    }
    set order [expr {[string is integer $x] ? ($x - $y) : [string compare $x $y]}]
    if {$order != 0} {
      return $order
    }
  }
  return 0
}
set rows [lsort -command row_order $rows]

# ============================================================================
# List
# ============================================================================

set out [open $::env(SPARE_LIST) w]
puts $out "Spare cells of [$block getName] in [file tail $::env(SPARE_DB)]"
puts $out "Location is the lower-left corner of the cell outline in um."
puts $out ""
puts $out [format "%-20s %-16s %6s %10s %10s %-6s %-7s %s" \
  Instance Master Group "x (um)" "y (um)" Orient Status "Inputs tied"]
foreach row $rows {
  lassign $row group index name master x y orient status inputs tied
  puts $out [format "%-20s %-16s %6d %10.3f %10.3f %-6s %-7s %d of %d" \
    $name $master $group $x $y $orient $status $tied $inputs]
}

puts $out ""
puts $out "Cells by master"
foreach master [lsort [dict keys $masters]] {
  puts $out [format "  %-16s %6d" $master [dict get $masters $master]]
}
puts $out [format "  %-16s %6d" total [llength $rows]]

puts $out ""
puts $out "Groups, with the box round their cells in um"
puts $out [format "  %6s %6s %10s %10s %10s %10s" Group Cells "x min" "y min" "x max" "y max"]
foreach group [lsort -integer [dict keys $groups]] {
  lassign [dict get $boxes $group] x0 y0 x1 y1
  puts $out [format "  %6d %6d %10.3f %10.3f %10.3f %10.3f" $group [dict get $groups $group] \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
    [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}

set sizes [dict create]
dict for {group count} $groups {
  dict incr sizes $count
}
puts $out ""
foreach count [lsort -integer [dict keys $sizes]] {
  puts $out "Groups of $count cells: [dict get $sizes $count]"
}
puts $out "Groups: [dict size $groups]"
puts $out "Untied inputs: [llength $untied]"
foreach pin $untied {
  puts $out "  $pin"
}
close $out

# ============================================================================
# Verdict
# ============================================================================

foreach master [lsort [dict keys $masters]] {
  puts [format "spares: %-16s %6d" $master [dict get $masters $master]]
}
puts "spares: [llength $rows] cells in [dict size $groups] groups, list in $::env(SPARE_LIST)"

if {[llength $rows] == 0} {
  puts "spares: FAIL no instance named spare_<group>_<index>"
  exit 1
}
if {[llength $untied] > 0} {
  foreach pin $untied {
    puts "spares: FAIL input not tied $pin"
  }
  exit 1
}
puts "spares: PASS every input of [llength $rows] cells tied"
