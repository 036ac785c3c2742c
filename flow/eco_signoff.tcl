# ============================================================================
# eco_signoff.tcl    Fourth ECO stage: supply pins, clock leaf slew and port
#                    budgets on the routed, extracted database
# ============================================================================

# Three faults of R39's sign-off run that the earlier stages could not see:
#
# - Supply pins. global_connect leaves a held (dont_touch) cell untied, so
#   the useful-skew cells of the tree stage had their VDD and VSS pins on no
#   net (the grid check failed and the IR check could not run). Every cell's
#   supply pins are tied here by name, held or not.
# - Clock leaf slew. Leaf nets that stay within the tree stage's split
#   reach can still spread their loads too far (clock_split.tcl); they are
#   split by cloning their driver, and the split is routed and extracted
#   before the repair rounds.
# - Port budgets. The SDC places each port's delay on the register nearest
#   to the clock's mean arrival (at_mean_arrival), measured when the SDC is
#   read. The earlier stages read it before the extracted parasitics, so
#   they measured the mean without wires and chose another register: R39's
#   14_eco database read +0.033 ns there and -0.060 ns on cmd_data[1] to
#   u_command/word_addr[1] with the SDC read after its SPEF, as in the
#   sign-off run. This stage reads the SPEF first, so that its repair
#   rounds time the ports as sign-off does.

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/antennas.tcl
source $::env(FLOW_DIR)/size_drivers.tcl
source $::env(FLOW_DIR)/hold_nets.tcl
source $::env(FLOW_DIR)/eco_round.tcl
source $::env(FLOW_DIR)/straighten.tcl
source $::env(FLOW_DIR)/clock_split.tcl
set ::clock_tree_built 1
set from  $::env(ECO_SIGNOFF_FROM)
set stage $::env(ECO_SIGNOFF_STAGE)

read_db $build/$from.odb
read_libraries
set_dont_use $::env(DONT_USE_CELLS)
# The previous ECO stage extracts its database in every case.
read_parasitics $build/$from
read_constraints
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {^eco_(?:drive|stage)_(\d+)$} [$inst getName] -> number] &&
      $number > $::size_drivers_count} {
    set ::size_drivers_count $number
  }
}
puts "eco signoff: buffer names go on from $::size_drivers_count"

# Supply pins of every cell, held or not, by pin name
proc tie_supplies {label} {
  set block [ord::get_db_block]
  set tied 0
  foreach {pin_name net_name} $::env(ECO_SUPPLY_PINS) {
    set supply [$block findNet $net_name]
    if {$supply eq "NULL" || ![$supply isSpecial]} {
      error "eco signoff: no special net $net_name"
    }
    foreach inst [$block getInsts] {
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL" || [$iterm getNet] ne "NULL"} {
        continue
      }
      # A held cell refuses the edit (ODB-0369), so it is let go for it.
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm connect $supply
      $inst setDoNotTouch $held
      incr tied
    }
  }
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        puts "eco signoff: [$inst getName]/[[$iterm getMTerm] getName] on no net"
        incr open
      }
    }
  }
  if {$open > 0} {
    error "eco signoff: $open supply pins on no net after the tie"
  }
  puts "$label: $tied supply pins tied, none left on no net"
  return $tied
}

tie_supplies "eco signoff start"
lassign [eco_slack_summary "start"] setup hold
set violations [eco_electrical_summary "start"]
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded \
  > $build/reports/${stage}_before_setup.rpt

set over [clock_split_find $::env(ECO_CLOCK_SLEW)]
set over_pins 0
dict for {name entry} $over {
  foreach pin [lrange $entry 1 end] {
    puts [format "eco signoff: clock pin %s at %.3f ns (slow)" {*}$pin]
    incr over_pins
  }
}
puts "eco signoff: $over_pins register clock pins on [dict size $over] nets over $::env(ECO_CLOCK_SLEW) ns at the slow corner"
set split_nets [lmap {name entry} $over {lindex $entry 0}]

protect_clock_network
set extracted $from
# The split is committed on its own, as the third ECO stage commits its
# straightening (straighten.tcl): legalized, routed and extracted before
# repair, since design repair stops on the new nets' missing parasitics
# (EST-0104) when the split runs inside a repair round.
if {[llength $split_nets] > 0} {
  set before [straighten_snapshot]
  global_route -start_incremental -allow_congestion
  set clones [clock_split_nets $split_nets $::env(CLOCK_SPLIT_GROUP)]
  puts "eco signoff: $clones driver clones on [llength $split_nets] clock nets"
  protect_clock_network
  straighten_commit "eco signoff split" $stage $before
  set extracted $stage
  lassign [eco_slack_summary "eco signoff after the split"] setup hold
  set violations [eco_electrical_summary "eco signoff after the split"]
  report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded \
    > $build/reports/${stage}_split_setup.rpt
}

puts "eco signoff: [hold_nets_into *lgcp*] nets into clock gates held for design repair"
set rounds 0
while {$rounds < $::env(ECO_SIGNOFF_ROUNDS) &&
       ($violations > 0 || $setup < 0.0 || $hold < $::env(ECO_HOLD_MARGIN) * 1e-9)} {
  eco_repair_round "eco signoff round $rounds" $stage $extracted \
    $::env(ECO_MORE_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)
  set extracted $stage
  lassign [eco_slack_summary "eco signoff after round $rounds"] setup hold
  set violations [eco_electrical_summary "eco signoff after round $rounds"]
  incr rounds
}
foreach net $::held_repair_nets {
  $net setDoNotTouch 0
}
# The rounds' global_connect leaves held cells untied, as above.
if {[tie_supplies "eco signoff end"] > 0 || $extracted ne $stage} {
  write_stage $stage
}
if {$extracted ne $stage} {
  eco_extract $stage
}

set still 0
foreach pin [sta::all_registers -clock_pins] {
  set slew [clock_split_slow_slew $pin]
  if {$slew > $::env(ECO_CLOCK_SLEW)} {
    puts [format "eco signoff: clock pin %s still at %.3f ns (slow)" [get_full_name $pin] $slew]
    incr still
  }
}
puts "eco signoff: $still clock pins over $::env(ECO_CLOCK_SLEW) ns at the slow corner at the end"

report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded \
  > $build/reports/${stage}_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded \
  > $build/reports/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $build/reports/${stage}_drv.rpt
