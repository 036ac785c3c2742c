# ============================================================================
# clock_report.tcl    Clock tree figures against the clock budget
# ============================================================================

set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
set stage $::env(CLOCK_REPORT_STAGE)
load_stage $stage
set_propagated_clock [all_clocks]

# Global-route or placement estimates serve only where asked for by name,
# for a layout that is not yet detail routed. A missing SPEF is an error,
# never a fallback. Placement estimates use the tree stage's clock wire RC.
set source spef
if {[info exists ::env(CLOCK_REPORT_PARASITICS)]} {
  set source $::env(CLOCK_REPORT_PARASITICS)
}
if {$source eq "spef"} {
  read_parasitics $build/$stage
} elseif {$source eq "global_route"} {
  if {![grt::have_routes]} {
    source $::env(FASTROUTE_TCL)
    global_route -allow_congestion
  }
  estimate_parasitics -global_routing
} elseif {$source eq "placement"} {
  set_wire_rc -clock -layer Metal4
  estimate_parasitics -placement
} else {
  error "clock report: parasitics '$source' unknown, use spef, global_route or placement"
}
puts "clock report: $stage with $source parasitics"
sta::worst_slack_cmd max

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Budget
# ============================================================================

set latency_max  $::env(CLOCK_LATENCY_MAX)
set spread_max   $::env(CLOCK_SPREAD_MAX)
set slew_max     $::env(CLOCK_SLEW_MAX)
set ahead        $::env(SRAM_CLOCK_AHEAD)
set ahead_window $::env(SRAM_CLOCK_WINDOW)
set fast_ratio   $::env(CLOCK_FAST_RATIO)
set reach        [expr {$::env(SRAM_CLOCK_REACH) * $dbu}]

set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL  $text"
}

# ============================================================================
# Arrivals
# ============================================================================

# Late arrival of a clock's rising edge at a pin in one corner, from the
# path tags (index, scene, min or max, clock, edge).
proc arrival_at {pin clock scene} {
  set found {}
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_scene path_clock]} {
        continue
      }
      if {$path_scene eq $scene && $path_clock eq $clock} {
        set time [expr {[$path arrival] * 1e9}]
        set found [expr {$found eq {} ? $time : max($found, $time)}]
      }
    }
    $paths finish
  }
  return $found
}

proc clocks_at {pin} {
  set names {}
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [[$paths next] tag] -> clock] && $clock ni $names} {
        lappend names $clock
      }
    }
    $paths finish
  }
  return $names
}

proc slew_at {pin scene} {
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set text [$vertex slew_scenes_string $edge [list [sta::find_scene $scene]] max false 6]
      if {![string is double -strict $text]} {
        error "clock report: no slew at [get_full_name $pin] in $scene ($text)"
      }
      set worst [expr {max($worst, $text)}]
    }
  }
  return $worst
}

# ============================================================================
# Clock network
# ============================================================================

# Registers are the sequential cells' clock pins, without the clock gates.
# SRAM clock pins are the macros' pins on a clock net.
set registers {}
set srams     {}
set tree_pins {}
set positions {}
foreach net [sta::find_all_clk_nets] {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin  [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL" || $pin eq ""} {
      error "clock report: [$inst getName]/[[$iterm getMTerm] getName] not found by the timer"
    }
    lappend tree_pins $pin
    set box [$inst getBBox]
    dict set positions $pin [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[[$inst getMaster] isBlock]} {
      lappend srams $pin
    } elseif {[get_property $pin is_register_clock] &&
              ![string match *lgcp* [[$inst getMaster] getName]]} {
      lappend registers $pin
    }
  }
}
# The registers of the useful-skew step (USEFUL_SKEW_REGISTERS) are clocked
# late on purpose, so they stand outside the budget and are listed apart.
set skewed {}
set kept {}
foreach pin $registers {
  set name [get_full_name [get_cells -of_objects $pin]]
  set match 0
  foreach pattern $::env(USEFUL_SKEW_REGISTERS) {
    if {[string match $pattern $name]} {
      set match 1
    }
  }
  if {$match} {
    lappend skewed $pin
  } else {
    lappend kept $pin
  }
}
if {[llength $::env(USEFUL_SKEW_REGISTERS)] > 0 && [llength $skewed] == 0} {
  error "clock report: no register matches USEFUL_SKEW_REGISTERS ($::env(USEFUL_SKEW_REGISTERS))"
}
set registers $kept

if {[llength $registers] == 0 || [llength $srams] == 0} {
  error "clock report: clock network not found ([llength $registers] registers, [llength $srams] SRAM pins)"
}
puts [format "clock network: %d pins, %d register clock pins, %d SRAM clock pins" \
        [llength $tree_pins] [llength $registers] [llength $srams]]

set clock_names [lsort [lmap clock [all_clocks] {get_name $clock}]]

# ============================================================================
# Figures by corner
# ============================================================================

foreach scene $::env(CORNERS) {
  if {$scene eq "fast"} {
    set lead_low  [expr {($ahead - $ahead_window) * $fast_ratio}]
    set lead_high [expr {($ahead + $ahead_window) * $fast_ratio}]
  } else {
    set lead_low  [expr {$ahead - $ahead_window}]
    set lead_high [expr {$ahead + $ahead_window}]
  }
  puts ""
  puts "corner $scene"

  # Insertion delay and skew
  set times {}
  foreach pin $registers {
    set clocked 0
    foreach clock $clock_names {
      set time [arrival_at $pin $clock $scene]
      if {$time ne {}} {
        dict lappend times $clock [list $time $pin]
        incr clocked
      }
    }
    if {!$clocked} {
      fail "$scene: register [get_full_name $pin] has no clock arrival"
    }
  }
  foreach clock $clock_names {
    if {![dict exists $times $clock]} {
      fail "$scene: $clock reaches no register"
      continue
    }
    set sorted [lsort -real -index 0 [dict get $times $clock]]
    set values [lmap entry $sorted {lindex $entry 0}]
    set mean   [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lassign [lindex $sorted 0]   early early_pin
    lassign [lindex $sorted end] late  late_pin
    set spread [expr {max($mean - $early, $late - $mean)}]
    puts [format "  %-8s %5d registers  insertion min %.3f mean %.3f max %.3f ns  skew %.3f ns  from the mean %.3f ns" \
            $clock [llength $values] $early $mean $late [expr {$late - $early}] $spread]
    if {$mean > $latency_max} {
      fail [format "%s: %s mean insertion delay %.3f ns over %.2f ns" $scene $clock $mean $latency_max]
    }
    if {$spread > $spread_max} {
      set pin [expr {$late - $mean > $mean - $early ? $late_pin : $early_pin}]
      fail [format "%s: %s register %s %.3f ns from the mean %.3f ns, over %.2f ns" \
              $scene $clock [get_full_name $pin] [expr {[arrival_at $pin $clock $scene] - $mean}] $mean $spread_max]
    }
    dict set means $clock $mean
  }

  # Useful-skew registers, from their clock's mean
  foreach pin $skewed {
    foreach clock $clock_names {
      set time [arrival_at $pin $clock $scene]
      if {$time ne {} && [dict exists $means $clock]} {
        puts [format "  useful skew: %s %.3f ns after the %s mean" [get_full_name $pin] \
                [expr {$time - [dict get $means $clock]}] $clock]
      }
    }
  }

  # SRAM lead over the registers around each pin: those of the pin's clock
  # within reach, or the nearest 32 where fewer are within reach.
  set leads {}
  foreach pin $srams {
    set clocks [clocks_at $pin]
    if {[llength $clocks] == 0} {
      fail "$scene: SRAM clock pin [get_full_name $pin] has no clock arrival"
      continue
    }
    lassign [dict get $positions $pin] px py
    foreach clock $clocks {
      set arrival [arrival_at $pin $clock $scene]
      set near {}
      foreach entry [dict get $times $clock] {
        lassign $entry time register
        lassign [dict get $positions $register] rx ry
        lappend near [list [expr {abs($rx - $px) + abs($ry - $py)}] $time]
      }
      set local {}
      foreach entry [lsort -integer -index 0 $near] {
        if {[lindex $entry 0] > $reach && [llength $local] >= 32} {
          break
        }
        lappend local [lindex $entry 1]
      }
      set lead [expr {[tcl::mathop::+ {*}$local] / [llength $local] - $arrival}]
      lappend leads $lead
      if {$lead < $lead_low || $lead > $lead_high} {
        fail [format "%s: SRAM clock %s (%s) %.3f ns ahead of %d registers, outside %.2f to %.2f ns" \
                $scene [get_full_name $pin] $clock $lead [llength $local] $lead_low $lead_high]
      }
    }
  }
  set leads [lsort -real $leads]
  puts [format "  SRAM     %5d clock pins  ahead of their registers by %.3f to %.3f ns (limits %.2f to %.2f)" \
          [llength $leads] [lindex $leads 0] [lindex $leads end] $lead_low $lead_high]

  # Slew at every pin of the tree
  set worst {0.0 {}}
  set over 0
  foreach pin $tree_pins {
    set slew [slew_at $pin $scene]
    if {$slew > [lindex $worst 0]} {
      set worst [list $slew $pin]
    }
    if {$slew > $slew_max} {
      incr over
      if {$over <= 10} {
        fail [format "%s: clock slew %.3f ns at %s, over %.3f ns" $scene $slew [get_full_name $pin] $slew_max]
      }
    }
  }
  puts [format "  slew     %5d tree pins   worst %.3f ns at %s, %d over %.3f ns" \
          [llength $tree_pins] [lindex $worst 0] [get_full_name [lindex $worst 1]] $over $slew_max]
  if {$over > 10} {
    fail "$scene: [expr {$over - 10}] more clock pins over the slew limit"
  }
}

# A miss of the budget that stands in signoff/pending under the key
# clock_budget (a key without a colon, as the floorplan check reads its
# own) is reported as open; a listed budget that passes fails, so that its
# row is removed. CLOCK_REPORT_PENDING names another file for the check's
# own test.
set pending_file signoff/pending
if {[info exists ::env(CLOCK_REPORT_PENDING)]} {
  set pending_file $::env(CLOCK_REPORT_PENDING)
}
set listed 0
if {[file exists $pending_file]} {
  set file [open $pending_file]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^clock_budget\s} $line]} {
      set listed 1
    }
  }
  close $file
}

puts ""
if {[llength $failures] > 0 && $listed} {
  puts "clock report: OPEN, [llength $failures] items (listed in $pending_file as clock_budget)"
} elseif {[llength $failures] > 0} {
  puts "clock report: FAIL, [llength $failures] items"
  exit 1
} elseif {$listed} {
  puts "clock report: FAIL, every item passes but $pending_file lists clock_budget, so the row must go"
  exit 1
} else {
  puts "clock report: PASS"
}
