# ============================================================================
# scan.tcl    Scan chains stitched by location
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
read_db $build/5_pdn.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

# The chains are ordered on a quick placement without spreading, which is
# close enough to the final one for stitching.
global_placement -skip_nesterov_place

# ============================================================================
# Clock domains
# ============================================================================

# Clock pins are traced back through buffers, inverters and clock gates to
# a port. An odd number of inverters marks a falling-edge flop.
proc clock_source {iterm} {
  set inverted 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [list [[lindex $bterms 0] getName] $inverted]
    }
    set driver {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
        break
      }
    }
    if {$driver eq {}} {
      break
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match "sg13g2_*lgcp*" $master]} {
      set input [$inst findITerm CLK]
    } elseif {[string match "sg13g2_inv*" $master]} {
      set input [$inst findITerm A]
      set inverted [expr {!$inverted}]
    } elseif {[string match "sg13g2_buf*" $master] || [string match "sg13g2_dlygate*" $master]} {
      set input [$inst findITerm A]
    } else {
      break
    }
    set net [$input getNet]
  }
  return [list {} $inverted]
}

# A flop whose D comes, through buffers only, from a port or from a flop of
# another domain is the first stage of a synchronizer. No chain ends on one.
proc data_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return port
    }
    set driver {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
        break
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set inst [$driver getInst]
    if {[string match "sg13g2_buf*" [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return $inst
    }
  }
  return {}
}

set flops [dict create clk_core {} clk_conv {}]
set domain_of [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [string match -nocase "*spare*" [$inst getName]]} {
    continue
  }
  lassign [clock_source [$inst findITerm CLK]] clock inverted
  if {![dict exists $flops $clock]} {
    error "scan flop [$inst getName] has no clock from clk_core or clk_conv"
  }
  dict lappend flops $clock [list $inst $inverted]
  dict set domain_of [$inst getName] $clock
}

proc is_first_stage {inst domain} {
  set source [data_source [$inst findITerm D]]
  if {$source eq "port"} {
    return 1
  }
  if {$source ne {} && [dict exists $::domain_of [$source getName]]} {
    return [expr {[dict get $::domain_of [$source getName]] ne $domain}]
  }
  return 0
}

# ============================================================================
# Chain order
# ============================================================================

# Chains 0 and 1 take the converter flops and chains 2 to 7 the core flops,
# as the scan ports are constrained. Each domain is cut into vertical strips
# of equal count, one a chain, and each strip is walked in bands of 40 um,
# alternately west and east.
set chain_plan [list \
  clk_conv [list 0 $::env(SCAN_CHAINS_CONV)] \
  clk_core [list $::env(SCAN_CHAINS_CONV) $::env(SCAN_CHAINS_CORE)]]
set band [expr {40 * $dbu}]

proc location {entry} {
  lassign [[lindex $entry 0] getLocation] x y
  return [list $x $y]
}

set chains [dict create]
foreach {clock plan} $chain_plan {
  lassign $plan first count
  set members [lsort -command {apply {{a b} {
    expr {[lindex [location $a] 0] - [lindex [location $b] 0]}
  }}} [dict get $flops $clock]]
  set total [llength $members]
  for {set k 0} {$k < $count} {incr k} {
    set strip [lrange $members [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
    set keyed {}
    foreach entry $strip {
      lassign [location $entry] x y
      set row [expr {$y / $band}]
      set along [expr {$row % 2 ? -$x : $x}]
      # Falling-edge flops lead, so that a shift never races through them.
      lappend keyed [list [expr {[lindex $entry 1] ? 0 : 1}] $row $along [lindex $entry 0]]
    }
    set order {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
      lappend order [lindex $item 3]
    }
    dict set chains [expr {$first + $k}] [list $clock $order]
  }
}

# ============================================================================
# Stitching
# ============================================================================

proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set buffer_master [$db findMaster sg13g2_buf_2]
set report [open $build/reports/6_scan.rpt w]
set listing [open $build/scan_chains.txt w]

dict for {index entry} $chains {
  lassign $entry clock order

  # A chain must not end on a synchronizer's first stage, so the last such
  # flop is swapped with the nearest earlier one that is not.
  set last [expr {[llength $order] - 1}]
  if {[is_first_stage [lindex $order end] $clock]} {
    for {set i [expr {$last - 1}]} {$i >= 0} {incr i -1} {
      if {![is_first_stage [lindex $order $i] $clock]} {
        set swap [lindex $order $i]
        lset order $i [lindex $order end]
        lset order end $swap
        break
      }
    }
  }

  set previous [port_net "scan_in\[$index\]"]
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
    puts $listing "$index [$inst getName]"
  }

  # scan_out is tied low in the RTL. A tie that drives only the port is
  # removed, and a shared one keeps its other loads while the port moves to
  # a net of its own.
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set out_net  [port_net "scan_out\[$index\]"]
  set loads    {}
  foreach term [$out_net getITerms] {
    if {[$term isOutputSignal]} {
      set tie [$term getInst]
      if {![string match "sg13g2_tie*" [[$tie getMaster] getName]]} {
        error "scan_out\[$index\] is driven by [$tie getName], not a tie cell"
      }
    } else {
      lappend loads $term
    }
  }
  if {[llength $loads] == 0} {
    foreach term [$out_net getITerms] {
      odb::dbInst_destroy [$term getInst]
    }
  } else {
    $out_port disconnect
    set out_net [odb::dbNet_create $block "scan_out_$index"]
    $out_port connect $out_net
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
  $buffer setLocation {*}[[lindex $order end] getLocation]
  $buffer setPlacementStatus PLACED

  puts $report [format "chain %d  %-8s %5d flops  first %s  last %s" $index $clock \
    [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $listing
close $report
puts [exec cat $build/reports/6_scan.rpt]

global_connect
write_db $build/6_scan.odb
