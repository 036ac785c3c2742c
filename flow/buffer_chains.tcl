# ============================================================================
# buffer_chains.tcl    Removal of setup-repair buffer chains
# ============================================================================

# Setup repair can string dozens of single-fanout rebuffer cells in series
# on a side path and then fail on it (R14: 23 sg13g2_buf_1 in front of the
# correlator's even_held registers, about 2.5 ns). Such a chain does no
# work, so it is removed and the path is repaired again. The procedure
# returns the driver pins of the nets that the removal joined, whose wires
# must be routed again.
proc buffer_chain_members {inst members} {
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$output eq "" || $output eq "NULL" || [llength [$output getBTerms]] > 0 ||
      [llength [$output getITerms]] != 2} {
    return ""
  }
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [dict exists $members [[$iterm getInst] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc remove_buffer_chains {min_length} {
  set block [ord::get_db_block]
  set members [dict create]
  foreach inst [$block getInsts] {
    if {[string match *rebuffer* [$inst getName]] &&
        [string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      dict set members [$inst getName] $inst
    }
  }
  set followers [dict create]
  dict for {name inst} $members {
    set next [buffer_chain_members $inst $members]
    if {$next ne ""} {
      dict set followers [$next getName] 1
    }
  }

  set names {}
  set drivers {}
  set chains 0
  dict for {name inst} $members {
    if {[dict exists $followers $name]} {
      continue
    }
    set chain [list $name]
    set current $inst
    while {[set next [buffer_chain_members $current $members]] ne ""} {
      lappend chain [$next getName]
      set current $next
    }
    if {[llength $chain] < $min_length} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    set driver ""
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
    }
    if {$driver eq ""} {
      error "buffer chains: no driver ahead of $name"
    }
    puts "buffer chains: [llength $chain] buffers from [join $driver /] ([lindex $chain 0] to [lindex $chain end])"
    lappend drivers $driver
    lappend names {*}$chain
    incr chains
  }
  if {[llength $names] == 0} {
    puts "buffer chains: none of $min_length or more"
    return {}
  }

  # remove_buffers with an empty or unmatched list strips every buffer
  if {[llength [get_cells -quiet $names]] != [llength $names]} {
    error "buffer chains: [llength $names] names matched [llength [get_cells -quiet $names]] cells"
  }
  remove_buffers {*}$names
  foreach name $names {
    if {[$block findInst $name] ne "NULL"} {
      error "buffer chains: $name still in the design"
    }
  }
  puts "buffer chains: $chains chains, [llength $names] buffers removed"
  return $drivers
}
