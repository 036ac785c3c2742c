# ============================================================================
# clock_split.tcl    Clock leaf nets over the slew budget on the routed,
#                    extracted database, split by cloning their driver
# ============================================================================

# The tree stage splits a clock net only where a load lies beyond
# CLOCK_SPLIT_REACH of its driver (cts.tcl, "Clock slew"). In R39 three
# solver register banks' gated leaf nets stayed under that reach and still
# spread their loads 260 to 420 um on either side of the driver:
# clknet_2_1__leaf_u_stat_store/u_solver/g_register[13].register_clk
# carries 0.275 pF of wire to six registers, and after routing its far
# pins reach 0.337 ns of slew at the slow corner (279 ps at the typical
# corner in the sign-off run, against its 150 ps).
#
# Here every clock net with a register clock pin over the budget at the
# slow corner, on the extracted parasitics, is split: its loads are cut by
# position into groups whose bounding box is at most CLOCK_SPLIT_GROUP um
# in half-perimeter (halved along the longer side at the median until each
# fits). The group nearest to the driver stays on it, and each other group
# gets a clone of the driver, of the same cell and on the same input net,
# at the group's centre (or on its nearest load where the centre falls on a
# macro), so that the moved loads keep the same number of tree stages. Only
# leaf nets, whose loads are all registers, are split: branch nets (with
# buffers or clock gates among their loads), nets whose driver is not a
# buffer, and clock pins of macros (whose clocks the tree stage sets ahead
# of the registers) are reported and left alone.
#
# The procedure edits the database only: the caller runs it inside an
# incremental routing window, so that the router sees the changed nets, and
# legalizes and routes after it.

proc clock_split_slow_slew {pin} {
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set text [$vertex slew_scenes_string $edge [list [sta::find_scene slow]] max false 6]
      if {![string is double -strict $text]} {
        error "clock split: no slew at [get_full_name $pin]"
      }
      set worst [expr {max($worst, $text)}]
    }
  }
  return $worst
}

# Clock pins of registers over the limit (ns), as a dict from each db net
# (its odb name) to {net {pin slew} ...}
proc clock_split_find {limit} {
  set block [ord::get_db_block]
  set nets [dict create]
  set macros 0
  foreach pin [sta::all_registers -clock_pins] {
    set slew [clock_split_slow_slew $pin]
    if {$slew <= $limit} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set name [get_full_name $pin]
    if {[[$inst getMaster] isBlock]} {
      puts [format "clock split: %s at %.3f ns left alone (macro)" $name $slew]
      incr macros
      continue
    }
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "clock split: $name is on no net"
    }
    if {![dict exists $nets [$net getName]]} {
      dict set nets [$net getName] [list $net]
    }
    dict lappend nets [$net getName] [list $name $slew]
  }
  return $nets
}

proc clock_split_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Loads as {x y iterm}, cut into groups of at most span dbu half-perimeter
proc clock_split_groups {loads span} {
  if {[llength $loads] <= 1} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$dx + $dy <= $span} {
    return [list $loads]
  }
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clock_split_groups [lrange $sorted 0 [expr {$half - 1}]] $span] \
                 [clock_split_groups [lrange $sorted $half end] $span]]
}

proc clock_split_on_macro {x y} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

# Splits the given db nets; returns the number of clones made
proc clock_split_nets {nets span_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set span [expr {round($span_um * $dbu)}]
  set clones 0
  foreach net $nets {
    set name [$net getName]
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads [list {*}[clock_split_point $iterm] $iterm]
      }
    }
    if {$driver eq {} || [llength [$net getBTerms]] > 0} {
      puts "clock split: $name left alone (driven by a port or by nothing)"
      continue
    }
    set driver_inst [$driver getInst]
    set master [$driver_inst getMaster]
    if {![string match sg13g2_buf* [$master getName]]} {
      puts "clock split: $name left alone (driven by [$master getName] [$driver_inst getName])"
      continue
    }
    set input_net [[$driver_inst findITerm A] getNet]
    if {$input_net eq "NULL"} {
      error "clock split: [$driver_inst getName] has no input net"
    }
    set others [lmap load $loads {
      set master_name [[[[lindex $load 2] getInst] getMaster] getName]
      expr {[[[[lindex $load 2] getInst] getMaster] isSequential] &&
            ![string match sg13g2_*lgcp* $master_name] ? [continue] : $master_name}
    }]
    if {[llength $others] > 0} {
      puts "clock split: $name left alone (a branch net: its loads include [lsort -unique $others])"
      continue
    }
    set groups [clock_split_groups $loads $span]
    if {[llength $groups] <= 1} {
      puts "clock split: $name left alone (its [llength $loads] loads fit one group)"
      continue
    }
    lassign [clock_split_point $driver] drv_x drv_y
    set ranked {}
    foreach group $groups {
      set sx 0
      set sy 0
      foreach load $group {
        incr sx [lindex $load 0]
        incr sy [lindex $load 1]
      }
      set cx [expr {$sx / [llength $group]}]
      set cy [expr {$sy / [llength $group]}]
      lappend ranked [list [expr {abs($cx - $drv_x) + abs($cy - $drv_y)}] $cx $cy $group]
    }
    set ranked [lsort -integer -index 0 $ranked]
    $net setDoNotTouch 0
    $input_net setDoNotTouch 0
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    foreach entry [lrange $ranked 1 end] {
      lassign $entry distance cx cy group
      if {[clock_split_on_macro $cx $cy]} {
        set nearest {}
        foreach load $group {
          set d [expr {abs([lindex $load 0] - $cx) + abs([lindex $load 1] - $cy)}]
          if {$nearest eq {} || $d < [lindex $nearest 0]} {
            set nearest [list $d [lindex $load 0] [lindex $load 1]]
          }
        }
        lassign $nearest d cx cy
      }
      set clone_name clock_eco_$::clock_split_count
      incr ::clock_split_count
      set clone [odb::dbInst_create $block $master $clone_name]
      $clone setLocation $cx $cy
      $clone setPlacementStatus PLACED
      set out_net [odb::dbNet_create $block ${clone_name}_net]
      $out_net setSigType CLOCK
      [$clone findITerm X] connect $out_net
      [$clone findITerm A] connect $input_net
      foreach {pin_name net_name} {VDD VDD VSS VSS} {
        set supply [$block findNet $net_name]
        if {$supply eq "NULL"} {
          error "clock split: no supply net $net_name"
        }
        [$clone findITerm $pin_name] connect $supply
      }
      foreach load $group {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $out_net
      }
      puts [format "clock split: %s (%s) takes %d of the %d loads of %s at (%.0f, %.0f) um" \
              $clone_name [$master getName] [llength $group] [llength $loads] $name \
              [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]]
      incr clones
    }
  }
  return $clones
}

set ::clock_split_count 0
