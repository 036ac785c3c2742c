# ============================================================================
# size_drivers.tcl    Drivers of nets over their slew or load limit
# ============================================================================

# Design repair judges each net by its own wire estimate, not by the
# extracted wires that it has already been given. In R14 it found the same
# seven load and three slew pins in every ECO round, reported them repaired
# and changed none of them: for u_command/cmd_coef_wdata[26] it saw the
# straight route of about 1,200 um, while the routed net, which detours
# round the SRAMs, carries 327 fF against the driver's limit of 300 fF.
# Each driver of such a net is therefore given the next drive strength of
# its own cell family by name, judged on the extracted parasitics.

proc next_drive {master_name} {
  if {![regexp {^(.*_)(\d+)$} $master_name -> stem strength]} {
    return ""
  }
  set best ""
  set best_strength 0
  foreach cell [get_lib_cells -quiet */${stem}*] {
    set name [get_name $cell]
    if {![regexp "^[string map {. \\.} $stem](\\d+)\$" $name -> other]} {
      continue
    }
    if {[get_property $cell dont_use] == 1} {
      continue
    }
    if {$other > $strength && ($best eq "" || $other < $best_strength)} {
      set best $name
      set best_strength $other
    }
  }
  return $best
}

proc size_up_electrical {} {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  set drivers [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      puts "size drivers: $pin_name is not a cell pin, left alone"
      continue
    }
    if {[get_property $pin direction] ne "output"} {
      set net [get_nets -quiet -of_objects $pin]
      set pin [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $pin] != 1} {
        puts "size drivers: no single driver for $pin_name, left alone"
        continue
      }
    }
    dict set drivers [get_full_name [get_cells -of_objects $pin]] $pin_name
  }
  set sized 0
  dict for {inst_name pin_name} $drivers {
    set inst [get_cells $inst_name]
    set master [get_property $inst ref_name]
    set db_inst [sta::sta_to_db_inst $inst]
    set bigger [next_drive $master]
    if {$db_inst ne "NULL" && ![$db_inst isDoNotTouch] && $bigger ne ""} {
      replace_cell $inst $bigger
      puts "size drivers: $inst_name $master -> $bigger for $pin_name"
      incr sized
      continue
    }
    # A held cell (scan flops keep their cell) or one without a stronger
    # twin gets a buffer beside it that takes over its net.
    set driver [get_pins -of_objects $inst -filter "direction == output"]
    if {[llength $driver] != 1} {
      puts "size drivers: $inst_name ($master) for $pin_name has [llength $driver] outputs, left alone"
      continue
    }
    set name [insert_drive_buffer $db_inst [get_property $driver lib_pin_name]]
    if {$name eq ""} {
      puts "size drivers: $inst_name ($master) for $pin_name drives a port, left alone"
      continue
    }
    puts "size drivers: $name ($::env(ECO_DRIVE_BUFFER)) after $inst_name ($master) for $pin_name"
    incr sized
  }
  return $sized
}
set ::size_drivers_count 0
# Buffers take this prefix: eco in the ECO stages, grt in the global-route
# stage, whose names the ECO stages' count does not see.
if {![info exists ::size_drivers_prefix]} {
  set ::size_drivers_prefix eco
}

# A buffer of ECO_DRIVE_BUFFER beside a driver takes over the loads of the
# net on its output pin. Nets with a port are left alone (empty result).
proc insert_drive_buffer {db_inst mterm_name} {
  set block [ord::get_db_block]
  set net [[$db_inst findITerm $mterm_name] getNet]
  if {[llength [$net getBTerms]] > 0} {
    return ""
  }
  set name ${::size_drivers_prefix}_drive_[incr ::size_drivers_count]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ECO_DRIVE_BUFFER)] $name]
  $buffer setLocation {*}[$db_inst getLocation]
  $buffer setPlacementStatus PLACED
  set out_net [odb::dbNet_create $block ${name}_net]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $out_net
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out_net
  return $name
}

# A buffer of ECO_DRIVE_BUFFER beside a driver, put between the driver and
# its net: the net keeps its name and loads and the driver gets a new net
# to the buffer. The timer drops the extracted parasitics of a net whose
# driver is disconnected, and a net whose loads were moved away would keep
# its whole extracted wire on the driver, so both nets are estimated from
# placement until the next extraction (the routed net is longer than that
# estimate, which the next round reads).
proc insert_stage_buffer {db_inst mterm_name} {
  set block [ord::get_db_block]
  set driver [$db_inst findITerm $mterm_name]
  set net [$driver getNet]
  if {[llength [$net getBTerms]] > 0} {
    return ""
  }
  set name ${::size_drivers_prefix}_stage_[incr ::size_drivers_count]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ECO_DRIVE_BUFFER)] $name]
  $buffer setLocation {*}[$db_inst getLocation]
  $buffer setPlacementStatus PLACED
  set in_net [odb::dbNet_create $block ${name}_net]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $driver disconnect
  $driver connect $in_net
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm X] connect $net
  $net setDoNotTouch $held
  est::estimate_parasitic_net [get_nets -quiet [$net getName]]
  est::estimate_parasitic_net [get_nets -quiet ${name}_net]
  return $name
}

# Slow stages on failing setup paths, judged on the extracted parasitics.
# Setup repair in the ECO stage only sizes and swaps, and it judges every
# net that it touches by a straight estimate: in R17 it reported the worst
# path, u_stat_store/u_solver/read_index_a[2] to target_word[5], repaired
# to -0.336 ns in each round, while the extraction after routing gave
# -0.773 and -0.635 ns, since the single-strength sg13g2_nand3_1 on it,
# which has no stronger twin in the kit, drives a net that global routing
# took 540 um round the congested solver area (137 fF, 2.1 ns of slew,
# 1.78 ns of stage delay). Every driver on a path below the slack limit
# whose stage is slower than delay_min with an output slew over slew_min
# takes the next drive strength of its family, up to three steps while
# the slew stays over; a held driver, or one still over after sizing, gets
# a buffer beside it that takes over its net.
# Latest arrival at a pin, or with a limit the latest that is not after
# it (so that a flop's clock pin gives the edge that launched its output).
proc pin_arrival {pin {limit ""}} {
  set arrivals {}
  foreach property {arrival_max_rise arrival_max_fall} {
    set value [get_property $pin $property]
    if {[string is double -strict $value] && ($limit eq "" || $value <= $limit)} {
      lappend arrivals $value
    }
  }
  if {[llength $arrivals] == 0} {
    return ""
  }
  return [tcl::mathfunc::max {*}$arrivals]
}

proc pin_slew {pin} {
  set value [get_property $pin slew_max]
  if {![string is double -strict $value]} {
    return ""
  }
  return $value
}

proc fix_slow_stages {slack_limit delay_min slew_min max_paths} {
  # Pin names are taken from every path before any property is read,
  # since reading arrivals can update the timing that the paths belong to.
  set paths {}
  foreach end [find_timing_paths -path_delay max -group_path_count $max_paths -endpoint_path_count 1 \
                 -slack_max $slack_limit -sort_by_slack] {
    lappend paths [list [$end slack] [lmap pin [lreverse [[$end path] pins]] {get_full_name $pin}]]
  }
  set stages [dict create]
  foreach path $paths {
    lassign $path slack pin_names
    # The path lists its pins from the endpoint back to the clock source,
    # reversed here; ports are no cell pins.
    set previous ""
    set previous_cell ""
    foreach name $pin_names {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set previous ""
        set previous_cell ""
        continue
      }
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {$previous ne "" && $cell eq $previous_cell &&
          [get_property $pin direction] eq "output" && [get_property $previous direction] eq "input"} {
        set out_arrival [pin_arrival $pin]
        set in_arrival [pin_arrival $previous $out_arrival]
        set slew [pin_slew $pin]
        if {$out_arrival eq "" || $in_arrival eq "" || $slew eq ""} {
          error "slow stages: no arrival or slew at $name"
        }
        set delay [expr {$out_arrival - $in_arrival}]
        if {$delay >= $delay_min && $slew >= $slew_min && ![dict exists $stages $name]} {
          dict set stages $name [list $delay $slew $slack]
        }
      }
      set previous $pin
      set previous_cell $cell
    }
  }
  set sized 0
  set buffered 0
  dict for {pin_name figures} $stages {
    lassign $figures delay slew slack
    set pin [get_pins $pin_name]
    set inst [get_cells -of_objects $pin]
    set inst_name [get_full_name $inst]
    set db_inst [sta::sta_to_db_inst $inst]
    set db_net [[$db_inst findITerm [get_property $pin lib_pin_name]] getNet]
    if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL" || [[$db_inst getMaster] isBlock]} {
      puts [format "slow stages: %s (%.2f ns, %.2f ns slew) left alone: not a signal net of a cell" $pin_name $delay $slew]
      continue
    }
    set master [get_property $inst ref_name]
    set steps {}
    if {![$db_inst isDoNotTouch]} {
      while {[llength $steps] < 3 && $slew >= $slew_min} {
        set bigger [next_drive [get_property $inst ref_name]]
        if {$bigger eq ""} {
          break
        }
        replace_cell $inst $bigger
        lappend steps $bigger
        set slew [pin_slew $pin]
      }
    }
    if {[llength $steps] > 0} {
      incr sized
    }
    # A net that the flow holds keeps its wiring, so its driver is only
    # sized. Nets held for this stage's design repair alone (into the
    # enable pins of clock gates) are buffered, since the buffer leaves
    # the net and its loads as they are.
    set held_here [expr {[info exists ::held_repair_nets] &&
                         [lsearch -exact [lmap net $::held_repair_nets {$net getName}] [$db_net getName]] >= 0}]
    set buffer ""
    if {$slew >= $slew_min && (![$db_net isDoNotTouch] || $held_here)} {
      set buffer [insert_stage_buffer $db_inst [get_property $pin lib_pin_name]]
      if {$buffer ne ""} {
        incr buffered
      }
    }
    puts [format "slow stages: %s (%s) %.2f ns at %.2f ns slew on a path at %.3f ns: %s%s" \
            $pin_name $master $delay [lindex $figures 1] [expr {$slack * 1e9}] \
            [expr {[llength $steps] ? "sized to [join $steps { then }]" : "not sized"}] \
            [expr {$buffer ne "" ? ", $buffer ($::env(ECO_DRIVE_BUFFER)) after it" : ""}]]
  }
  puts "slow stages: [dict size $stages] stages on paths below [expr {$slack_limit}] ns, $sized drivers sized, $buffered buffered"
  return [expr {$sized + $buffered}]
}

# An input port whose net reaches logic other than one buffer gets a buffer
# beside the port that takes over its loads. R14's placement joined four
# scan_in ports straight to their first flops (sign-off port_buffers), and
# the restitch that caused it was fixed only from R15's placement on.
proc buffer_bare_ports {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(ECO_PORT_BUFFER)]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    # Antenna diodes are no logic, and stay on the port's net.
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 0} {
      continue
    }
    if {[llength $loads] == 1 &&
        [regexp {^sg13g2_(buf|dlygate)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      continue
    }
    set name ${::size_drivers_prefix}_port_[incr ::size_drivers_count]
    set buffer [odb::dbInst_create $block $master $name]
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set out_net [odb::dbNet_create $block ${name}_net]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $out_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out_net
    puts "port buffers: $name ($::env(ECO_PORT_BUFFER)) after port [$bterm getName] for [llength $loads] loads ([lsort -unique [lmap iterm $loads {[[$iterm getInst] getMaster] getName}]])"
    incr count
  }
  puts "port buffers: $count ports buffered"
  return $count
}
