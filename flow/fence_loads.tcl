# ============================================================================
# fence_loads.tcl    Loads inside a channel fence driven from outside it
# ============================================================================

# A net that leaves an SRAM channel for loads elsewhere can be buffered so
# that its loads back inside the channel hang behind buffers outside it. In
# R15 u_sram_tx1h/read_data[5] reached u_collar_tx1h through eight buffers
# north of the SRAM and back (3.4 ns, -1.20 ns of setup at global routing),
# although both ends sit in the channel fence. Buffers do not change the
# logic, so each fenced load behind unfenced buffers is connected straight
# to the first driver behind them that lies in its own fence.

proc buffer_input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_plain_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] && ![$inst isDoNotTouch] && [$inst getGroup] eq "NULL"}]
}

# Returns a list of {load_inst_name load_mterm_name old_net_name new_net_name buffers}.
proc fenced_loads_behind_buffers {min_buffers} {
  set block [ord::get_db_block]
  set moves {}
  foreach inst [$block getInsts] {
    if {![is_plain_buffer $inst]} {
      continue
    }
    set out NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set out [$iterm getNet]
      }
    }
    if {$out eq "NULL" || [$out isSpecial] || [$out getSigType] ne "SIGNAL"} {
      continue
    }
    foreach load [$out getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set group [[$load getInst] getGroup]
      if {$group eq "NULL"} {
        continue
      }
      # Walk back through unfenced buffers to the first other driver.
      set buffers 0
      set current $inst
      set source NULL
      while {1} {
        incr buffers
        set net [buffer_input_net $current]
        if {$net eq "NULL"} {
          break
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
          break
        }
        set upstream [$driver getInst]
        if {[is_plain_buffer $upstream] && $buffers < 50} {
          set current $upstream
          continue
        }
        if {[$upstream getGroup] ne "NULL" && [[$upstream getGroup] getName] eq [$group getName]} {
          set source $net
        }
        break
      }
      if {$source ne "NULL" && $buffers >= $min_buffers} {
        lappend moves [list [[$load getInst] getName] [[$load getMTerm] getName] [$out getName] [$source getName] $buffers]
      }
    }
  }
  return $moves
}

proc reconnect_fenced_loads {min_buffers} {
  set block [ord::get_db_block]
  set moves [fenced_loads_behind_buffers $min_buffers]
  set nets {}
  foreach move $moves {
    lassign $move inst_name mterm_name old_name new_name buffers
    set iterm [[$block findInst $inst_name] findITerm $mterm_name]
    set new_net [$block findNet $new_name]
    $iterm disconnect
    $iterm connect $new_net
    lappend nets $old_name $new_name
    puts "fence loads: $inst_name/$mterm_name from $old_name to $new_name, past $buffers buffers"
  }
  puts "fence loads: [llength $moves] fenced loads connected past unfenced buffers"
  return [lsort -unique $nets]
}
