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
set hops_before 0
set hops_after  0
set orders [dict create]
dict for {index members} $chains {
  set branch_x [dict create]
  set keyed {}
  foreach inst $members {
    set branch [branch_of $inst]
    lassign [$inst getLocation] x y
    dict lappend branch_x $branch $x
    lappend keyed [list $inst $branch $x $y]
  }
  foreach {branch xs} $branch_x {
    dict set branch_x $branch [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  }
  set sortable {}
  foreach entry $keyed {
    lassign $entry inst branch x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend sortable [list [expr {[falling $inst] ? 0 : 1}] [dict get $branch_x $branch] $branch $row $along $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 \
                  [lsort -integer -index 3 [lsort -integer -index 4 $sortable]]]]] {
    lappend order [lindex $item 5]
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
