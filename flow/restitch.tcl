# ============================================================================
# restitch.tcl    Scan chains stitched again on the legal placement
# ============================================================================

# The chains were ordered on a quick placement before global placement. On
# the legal placement each chain keeps its flops, and they are stitched
# again branch by branch: the flops behind one clock gate, or on the free
# tree, follow each other, in bands of 40 um walked alternately west and
# east. A shift hop between two branches of the tree pays the derates on
# both whole clock paths in hold. Falling-edge flops still lead, and no
# chain ends on a synchronizer's first stage.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set band  [expr {40 * $dbu}]

proc branch_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq {}} {
      return {}
    }
    if {[string match sg13g2_*lgcp* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return [$driver getName]
    }
    set net [$input getNet]
  }
  return {}
}

proc falling {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && [string match sg13g2_inv* [[[$term getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Chain membership
set listing [open $build/scan_chains.txt]
set chains [dict create]
foreach line [split [read $listing] "\n"] {
  if {[regexp {^(\d+) (.+)$} $line -> index name]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "restitch: scan flop $name not found"
    }
    dict lappend chains $index $inst
  }
}
close $listing

# New order of each chain
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# One branch in bands of 40 um, from the band and the end nearest the point
# where the chain arrives
proc walk_branch {entries from} {
  set rows {}
  foreach entry $entries {
    lassign $entry inst x y
    dict lappend rows [expr {$y / $::band}] $entry
  }
  set keys [lsort -integer [dict keys $rows]]
  set low  [lsort -integer -index 1 [dict get $rows [lindex $keys 0]]]
  set high [lsort -integer -index 1 [dict get $rows [lindex $keys end]]]
  set ends [list [lrange [lindex $low 0] 1 2] [lrange [lindex $low end] 1 2] \
                 [lrange [lindex $high 0] 1 2] [lrange [lindex $high end] 1 2]]
  set nearest 0
  for {set i 1} {$i < 4} {incr i} {
    if {[distance [lindex $ends $i] $from] < [distance [lindex $ends $nearest] $from]} {
      set nearest $i
    }
  }
  if {$nearest >= 2} {
    set keys [lreverse $keys]
  }
  set west_first [expr {$nearest % 2 == 0}]
  set order {}
  foreach key $keys {
    set band_entries [lsort -integer -index 1 [dict get $rows $key]]
    if {!$west_first} {
      set band_entries [lreverse $band_entries]
    }
    foreach entry $band_entries {
      lappend order [lindex $entry 0]
    }
    set west_first [expr {!$west_first}]
  }
  return $order
}

# Falling-edge flops lead. Then the branch nearest the chain's present end
# follows each time, starting from the scan input port: R20's chains 3 and 4
# began 1.7 mm from their ports, and the port paths missed setup in func mode.
set hops_before 0
set hops_after  0
set orders [dict create]
dict for {index members} $chains {
  set port_box [[$block findBTerm "scan_in\[$index\]"] getBBox]
  set here [list [$port_box xMin] [$port_box yMin]]
  set groups [dict create]
  foreach inst $members {
    lassign [$inst getLocation] x y
    dict lappend groups [list [expr {[falling $inst] ? 0 : 1}] [branch_of $inst]] [list $inst $x $y]
  }
  set order {}
  foreach edge {0 1} {
    set pending {}
    dict for {key entries} $groups {
      if {[lindex $key 0] == $edge} {
        lappend pending $key
      }
    }
    while {[llength $pending] > 0} {
      set best {}
      set best_distance {}
      foreach key $pending {
        foreach entry [dict get $groups $key] {
          set d [distance [lrange $entry 1 2] $here]
          if {$best_distance eq {} || $d < $best_distance} {
            set best $key
            set best_distance $d
          }
        }
      }
      set walked [walk_branch [dict get $groups $best] $here]
      lappend order {*}$walked
      set here [[lindex $walked end] getLocation]
      set position [lsearch -exact $pending $best]
      set pending [lreplace $pending $position $position]
    }
  }
  if {[llength $order] != [llength $members]} {
    error "restitch: chain $index lost flops in ordering"
  }

  set previous {}
  foreach inst $members {
    set branch [branch_of $inst]
    if {$previous ne {} && $branch ne $previous} {
      incr hops_before
    }
    set previous $branch
  }
  set previous {}
  foreach inst $order {
    set branch [branch_of $inst]
    if {$previous ne {} && $branch ne $previous} {
      incr hops_after
    }
    set previous $branch
  }
  dict set orders $index $order
}
puts "restitch: shift hops between clock branches $hops_before before, $hops_after after"

# The last flop of each chain stays last, since the scan stage chose it so
# that no chain ends on a synchronizer's first stage, and its path to the
# scan_out port stays as it is.
dict for {index order} $orders {
  set last [lindex [dict get $chains $index] end]
  set position [lsearch -exact $order $last]
  dict set orders $index [concat [lreplace $order $position $position] [list $last]]
}

# Stitching
proc loads_of {net} {
  set count [llength [$net getBTerms]]
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      incr count
    }
  }
  return $count
}

set old_nets {}
set listing [open $build/scan_chains.txt w]
dict for {index order} $orders {
  # Each chain starts behind the port's input buffer where there is one.
  # R14 joined four chains to their ports directly, and the buffer then
  # counted as unloaded and was removed (sign-off port_buffers check).
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach term [$previous getITerms] {
    if {[$term isInputSignal] && [string match sg13g2_buf* [[[$term getInst] getMaster] getName]]} {
      set previous [[[$term getInst] findITerm X] getNet]
      break
    }
  }
  foreach inst $order {
    set scan_input [$inst findITerm SCD]
    if {[$scan_input getNet] ne "NULL"} {
      lappend old_nets [$scan_input getNet]
    }
    $scan_input disconnect
    $scan_input connect $previous
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    set previous [$q getNet]
    puts $listing "$index [$inst getName]"
  }
}
close $listing

# Buffers that repair put on the old shift nets and that now drive nothing
set removed 0
while {[llength $old_nets] > 0} {
  set net [lindex $old_nets 0]
  set old_nets [lrange $old_nets 1 end]
  if {[loads_of $net] > 0} {
    continue
  }
  set driver {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver ne {} && [string match sg13g2_buf* [[$driver getMaster] getName]]} {
    set input_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    incr removed
    if {$input_net ne "NULL"} {
      lappend old_nets $input_net
    }
  }
}
puts "restitch: [dict size $orders] chains stitched again, $removed unloaded shift buffers removed"
