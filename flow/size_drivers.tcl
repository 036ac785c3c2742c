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
    set block [ord::get_db_block]
    set net [[$db_inst findITerm [get_property $driver lib_pin_name]] getNet]
    if {[llength [$net getBTerms]] > 0} {
      puts "size drivers: $inst_name ($master) for $pin_name drives a port, left alone"
      continue
    }
    set name eco_drive_[incr ::size_drivers_count]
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
    puts "size drivers: $name ($::env(ECO_DRIVE_BUFFER)) after $inst_name ($master) for $pin_name"
    incr sized
  }
  return $sized
}
set ::size_drivers_count 0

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
    set name eco_port_[incr ::size_drivers_count]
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
