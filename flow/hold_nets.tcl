# ============================================================================
# hold_nets.tcl    Nets into held clock gates, held for design repair
# ============================================================================

# Design repair stops with RSZ-3006 when it tries to buffer a net in front
# of a held load pin, such as the scan enable of a clock gate (R15's second
# ECO attempt: net37142 with the scan enable of u_correlator's datapath
# gate). The error names the net only in the log, so nets into the held
# clock gates are held for the stage before repair, and if repair still
# stops, every net with a held load is held and repair runs once more.
# size_up_electrical still sees the held nets.
proc hold_nets_into {pattern} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isDoNotTouch] || ![string match $pattern [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      $net setDoNotTouch 1
      lappend ::held_repair_nets $net
      incr count
      incr count [hold_buffer_tree $net]
    }
  }
  return $count
}

# Rebuffering checks only the net of the driver it starts from, and may
# restructure buffers below it. As a guard, the nets up the buffer and
# inverter chain that drives a held net are held too, up to the first other
# driver. (Added for run R30's ODB-0372 in the global-route stage, which
# came from a pin swap instead: see global_route.tcl.)
proc hold_buffer_tree {net} {
  set count 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv|dlygate|dlyb)} [[$inst getMaster] getName]]} {
      break
    }
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL" || [$input isDoNotTouch] || [$input getSigType] ne "SIGNAL"} {
      break
    }
    $input setDoNotTouch 1
    lappend ::held_repair_nets $input
    incr count
    set net $input
  }
  return $count
}

proc repair_design_holding {args} {
  if {[catch {repair_design {*}$args} message]} {
    set count [hold_nets_into *]
    puts "design repair stopped ($message); $count more nets with held loads held, repair runs again"
    repair_design {*}$args
  }
}
set ::held_repair_nets {}
