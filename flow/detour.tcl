# ============================================================================
# detour.tcl    BIST clock buffers and detour buffers after routing
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
load_stage 9_cts
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer Metal4

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Setup repair strings rebuffer chains on side paths that a single stage
# serves. Every rebuffer driven by another rebuffer goes before routing, and
# repair runs again after it. remove_buffers with no names strips every
# buffer, so the list is checked first. Inside an incremental routing
# window it crashes.
set chained {}
foreach inst [$block getInsts] {
  if {![string match *rebuffer* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match *rebuffer* [[$iterm getInst] getName]]} {
      lappend chained [$inst getName]
    }
  }
}
puts "rebuffer chains: [llength $chained] buffers removed"
if {[llength $chained] > 0} {
  remove_buffers {*}$chained
}

# ============================================================================
# SRAM BIST clock buffers
# ============================================================================

# The BIST clock trees reach several SRAMs far apart on one net, which
# leaves up to 0.8 ns of slew at pins that allow 0.38 ns. Each SRAM's BIST
# clock pins get a buffer of their own beside the macro, outside its halo
# on the pin edge. The buffer joins the channel fence that it stands in, or
# legalization would push it out of the band.
set bist_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set halo  [expr {round($::env(MACRO_HALO) * $dbu)}]
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {A_BIST_CLK B_BIST_CLK} && [$iterm getNet] ne "NULL"} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] == 0} {
    continue
  }
  set net [[lindex $pins 0] getNet]
  foreach iterm $pins {
    if {[$iterm getNet] ne $net} {
      error "sram bist clock: [$inst getName] has its BIST clock pins on [[$iterm getNet] getName] and [$net getName]"
    }
  }

  # The tree stage held every clock net. These buffers still belong to the
  # tree, so the BIST clock net is opened for them and held again below.
  $net setDoNotTouch 0
  set box [[lindex $pins 0] getBBox]
  set outline [$inst getBBox]
  set x [expr {[$box xMin] - round(2 * $dbu)}]
  if {2 * [$box yCenter] > [$outline yMin] + [$outline yMax]} {
    set y [expr {[$outline yMax] + $halo}]
  } else {
    set y [expr {[$outline yMin] - $halo - [$bist_master getHeight]}]
  }
  set buffer [odb::dbInst_create $block $bist_master sram_bist_clock_$count]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set out_net [odb::dbNet_create $block sram_bist_clock_${count}_net]
  $out_net setSigType CLOCK
  [$buffer findITerm X] connect $out_net
  [$buffer findITerm A] connect $net
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $out_net
  }
  foreach region [$block getRegions] {
    foreach fence [$region getBoundaries] {
      if {[$fence xMin] <= $x && $x < [$fence xMax] && [$fence yMin] <= $y && $y < [$fence yMax]} {
        [lindex [$region getGroups] 0] addInst $buffer
      }
    }
  }
  incr count
}
puts "sram bist clock: $count buffers"
global_connect
detailed_placement
estimate_parasitics -placement

# Every repair from here on leaves the clock network as the tree stage
# built it.
protect_clock_network

# ============================================================================
# Global routing
# ============================================================================

source $::env(FASTROUTE_TCL)
pin_access
# A few overflows left at the mouths of the SRAM pin channels are handed to
# the detailed router, which has the tracks the reductions hold back. The
# congestion report lists them.
# The detours are measured on the router's guides, which mean nothing where
# the route overflows, so the stage stops on a congested placement.
file delete -force $build/reports/10_detour_congestion.rpt
global_route \
  -congestion_iterations 50 \
  -congestion_report_file $build/reports/10_detour_congestion.rpt \
  -allow_congestion \
  -verbose
check_route_overflow $build/reports/10_detour_congestion.rpt 10_detour

estimate_parasitics -global_routing
global_route -start_incremental -allow_congestion

# ============================================================================
# Nets that detour round macros
# ============================================================================

# Placement and repair see a net as a straight tree, which can cross an
# SRAM that the router has to go round. Each net whose routed path to a
# load is much longer than the straight distance gets buffers along the
# router's guides, at about even steps of routed length, so that no repair
# relies on a line through a macro. Loads hang on the last buffer before
# their branch leaves the path. Loads on dont_touch cells (clock gates)
# stay on the driver's net, since their pins cannot be moved.
set pitch [lindex [[$block getGCellGrid] getGridX] 1]
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                          [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc gcell_blocked {cell} {
  lassign [split $cell ,] i j
  set x [expr {($i + 0.5) * $::pitch}]
  set y [expr {($j + 0.5) * $::pitch}]
  foreach box $::blocked {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Gcell of a pin on the route. The router may take a pin into the next
# gcell, so the nearest route gcell within two of the pin's own is used.
proc gcell_of {iterm cells} {
  set box [$iterm getBBox]
  set i [expr {[$box xCenter] / $::pitch}]
  set j [expr {[$box yCenter] / $::pitch}]
  set best ""
  set best_distance 5
  for {set di -2} {$di <= 2} {incr di} {
    for {set dj -2} {$dj <= 2} {incr dj} {
      set distance [expr {abs($di) + abs($dj)}]
      if {$distance < $best_distance && [dict exists $cells [expr {$i + $di}],[expr {$j + $dj}]]} {
        set best [expr {$i + $di}],[expr {$j + $dj}]
        set best_distance $distance
      }
    }
  }
  return $best
}

set detour_master [[ord::get_db] findMaster $::env(DETOUR_BUFFER)]
set min_length [expr {$::env(DETOUR_MIN_LENGTH) * $dbu}]
set step       [expr {$::env(DETOUR_BUFFER_STEP) * $dbu}]
set detours 0
set detour_buffers 0
set worst_ratio 0.0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch] ||
      [llength [$net getBTerms]] > 0} {
    continue
  }
  set guides [$net getGuides]
  set length 0
  foreach guide $guides {
    set box [$guide getBox]
    incr length [expr {max([$box dx], [$box dy]) - $pitch}]
  }
  if {$length < $min_length} {
    continue
  }
  set driver NULL
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {$driver eq "NULL" || [llength $sinks] == 0} {
    continue
  }

  # Gcells of the route, on any layer, and the route tree from the driver
  set cells {}
  foreach guide $guides {
    set box [$guide getBox]
    for {set i [expr {[$box xMin] / $pitch}]} {$i * $pitch < [$box xMax]} {incr i} {
      for {set j [expr {[$box yMin] / $pitch}]} {$j * $pitch < [$box yMax]} {incr j} {
        dict set cells $i,$j 1
      }
    }
  }
  set start [gcell_of $driver $cells]
  if {$start eq ""} {
    continue
  }
  set parent [dict create $start ""]
  set depth  [dict create $start 0]
  set queue  [list $start]
  for {set head 0} {$head < [llength $queue]} {incr head} {
    set cell [lindex $queue $head]
    lassign [split $cell ,] i j
    foreach next [list [expr {$i + 1}],$j [expr {$i - 1}],$j $i,[expr {$j + 1}] $i,[expr {$j - 1}]] {
      if {[dict exists $cells $next] && ![dict exists $parent $next]} {
        dict set parent $next $cell
        dict set depth $next [expr {[dict get $depth $cell] + 1}]
        lappend queue $next
      }
    }
  }

  # Farthest load by route, and whether any load detours
  set far ""
  set far_depth 0
  set detour 0
  set driver_box [$driver getBBox]
  foreach iterm $sinks {
    set cell [gcell_of $iterm $cells]
    if {$cell eq "" || ![dict exists $depth $cell]} {
      continue
    }
    set routed [expr {[dict get $depth $cell] * $pitch}]
    set box [$iterm getBBox]
    set straight [expr {abs([$box xCenter] - [$driver_box xCenter]) + abs([$box yCenter] - [$driver_box yCenter]) + $pitch}]
    set ratio [expr {double($routed) / $straight}]
    if {$routed >= $min_length && $ratio >= $::env(DETOUR_RATIO)} {
      set detour 1
      set worst_ratio [expr {max($worst_ratio, $ratio)}]
    }
    if {[dict get $depth $cell] > $far_depth} {
      set far $cell
      set far_depth [dict get $depth $cell]
    }
  }
  if {!$detour} {
    continue
  }

  # Buffer sites along the path to the farthest load, off the macros
  set path {}
  for {set cell $far} {$cell ne ""} {set cell [dict get $parent $cell]} {
    set path [linsert $path 0 $cell]
  }
  set count [expr {max(1, int(ceil($far_depth * $pitch / $step)) - 1)}]
  set sites {}
  for {set k 1} {$k <= $count} {incr k} {
    set index [expr {$k * [llength $path] / ($count + 1)}]
    for {set offset 0} {$offset < [llength $path]} {incr offset} {
      set found ""
      foreach candidate [list [expr {$index + $offset}] [expr {$index - $offset}]] {
        if {$candidate > 0 && $candidate < [llength $path] - 1 &&
            ![gcell_blocked [lindex $path $candidate]]} {
          set found $candidate
          break
        }
      }
      if {$found ne ""} {
        break
      }
    }
    if {$found ne "" && [lindex $path $found] ni $sites} {
      lappend sites [lindex $path $found]
    }
  }
  if {[llength $sites] == 0} {
    continue
  }
  set sites [lsort -command [list apply {{depth a b} {expr {[dict get $depth $a] - [dict get $depth $b]}}} $depth] $sites]

  # Chain of buffers, each load on the deepest buffer above it
  set feed $net
  set stage_nets {}
  foreach cell $sites {
    lassign [split $cell ,] i j
    set buffer [odb::dbInst_create $block $detour_master detour_$detour_buffers]
    $buffer setLocation [expr {$i * $pitch}] [expr {$j * $pitch}]
    $buffer setPlacementStatus PLACED
    set out_net [odb::dbNet_create $block detour_${detour_buffers}_net]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $out_net
    dict set stage_nets $cell $out_net
    set feed $out_net
    incr detour_buffers
  }
  foreach iterm $sinks {
    if {[[$iterm getInst] isDoNotTouch]} {
      continue
    }
    set cell [gcell_of $iterm $cells]
    while {$cell ne "" && [dict exists $parent $cell] && ![dict exists $stage_nets $cell]} {
      set cell [dict get $parent $cell]
    }
    if {$cell ne "" && [dict exists $stage_nets $cell]} {
      $iterm disconnect
      $iterm connect [dict get $stage_nets $cell]
    }
  }
  incr detours
}
puts [format "detours: %d nets, %d buffers, worst routed to straight ratio %.1f" \
        $detours $detour_buffers $worst_ratio]
global_connect

write_stage 10_detour
