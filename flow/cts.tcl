# ============================================================================
# cts.tcl    Spares, clock trees, SRAM clock skew and timing repair
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/useful_skew.tcl
load_stage 8_dpl

# The platform's clock wire estimate has Metal2's resistance. Routed on
# Metal3 to Metal5, the gated trees came out 0.43 ns faster than the free
# tree, so the trees are balanced with Metal4's figures.
set_wire_rc -clock -layer Metal4

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

# ============================================================================
# Spare groups
# ============================================================================

# One group of gates and a flop at each point of a grid over the die. The
# grid pitch keeps every cell within reach of a group once the groups are
# legalized, and the group's contents set the spare share of the cell area.
set spare_cells {
  sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_inv_4 sg13g2_buf_4 sg13g2_mux2_1
  sg13g2_a21oi_2 sg13g2_xor2_1 sg13g2_and2_2 sg13g2_o21ai_1 sg13g2_dfrbp_1
  sg13g2_dfrbp_1
}
set spare_pitch $::env(SPARE_PITCH)

set die [$block getDieArea]
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend obstacles [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  lappend obstacles [$blockage getBBox]
}

# A point inside a macro or the keep-out moves to the nearest edge outside it.
proc free_point {x y} {
  set margin [expr {round(12 * $::dbu)}]
  foreach box $::obstacles {
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      set moves [list \
        [list [expr {$x - [$box xMin] + $margin}] [expr {[$box xMin] - $margin}] $y] \
        [list [expr {[$box xMax] - $x + $margin}] [expr {[$box xMax] + $margin}] $y] \
        [list [expr {$y - [$box yMin] + $margin}] $x [expr {[$box yMin] - $margin}]] \
        [list [expr {[$box yMax] - $y + $margin}] $x [expr {[$box yMax] + $margin}]]]
      set best {}
      foreach move [lsort -integer -index 0 $moves] {
        lassign $move cost nx ny
        if {$nx > [$::die xMin] + $margin && $nx < [$::die xMax] - $margin &&
            $ny > [$::die yMin] + $margin && $ny < [$::die yMax] - $margin} {
          set best [list $nx $ny]
          break
        }
      }
      return [free_point {*}$best]
    }
  }
  return [list $x $y]
}

set columns [expr {int(ceil([$die dx] / ($spare_pitch * $dbu)))}]
set rows    [expr {int(ceil([$die dy] / ($spare_pitch * $dbu)))}]
set step_x  [expr {[$die dx] / $columns}]
set step_y  [expr {[$die dy] / $rows}]
set tie_master [$db findMaster sg13g2_tielo]

proc spare_group {group x y} {
  set index 0
  set ties 0
  set tied 8
  foreach name $::spare_cells {
    set inst [odb::dbInst_create $::block [$::db findMaster $name] spare_${group}_$index]
    $inst setLocation [expr {$x + ($index % 4) * round(8 * $::dbu)}] [expr {$y + ($index / 4) * round(3.78 * $::dbu)}]
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      # Each tie cell drives at most 8 inputs, the library's fanout limit.
      if {$tied == 8} {
        set tie [odb::dbInst_create $::block $::tie_master spare_${group}_tie$ties]
        $tie setLocation [expr {$x - round(6 * $::dbu)}] [expr {$y + $ties * round(3.78 * $::dbu)}]
        $tie setPlacementStatus PLACED
        set tie_net [odb::dbNet_create $::block spare_${group}_low$ties]
        [$tie findITerm L_LO] connect $tie_net
        incr ties
        set tied 0
      }
      $iterm connect $tie_net
      incr tied
    }
    incr index
  }
}

set group 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    lassign [free_point [expr {round([$die xMin] + ($column + 0.5) * $step_x)}] \
                        [expr {round([$die yMin] + ($row + 0.5) * $step_y)}]] x y
    spare_group $group $x $y
    incr group
  }
}
global_connect
detailed_placement

# A cell that legalization leaves beyond reach of every group, in a channel
# or at the die edge, gets a group of its own beside it.
proc spare_centres {} {
  set sums [dict create]
  foreach inst [$::block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
      lassign [$inst getLocation] x y
      dict lappend sums $group [list $x $y]
    }
  }
  set centres {}
  dict for {group places} $sums {
    set sx 0.0
    set sy 0.0
    foreach place $places {
      set sx [expr {$sx + [lindex $place 0]}]
      set sy [expr {$sy + [lindex $place 1]}]
    }
    lappend centres [list [expr {$sx / [llength $places]}] [expr {$sy / [llength $places]}]]
  }
  return $centres
}

set reach [expr {$::env(SPARE_REACH) * $dbu}]
for {set round 0} {$round < 20} {incr round} {
  set centres [spare_centres]
  set far {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set nearest 1e30
    foreach centre $centres {
      set nearest [expr {min($nearest, hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y))}]
    }
    if {$nearest > $reach} {
      set far [list $x $y [$inst getName]]
      break
    }
  }
  if {$far eq {}} {
    break
  }
  puts "spares: group $group added beside [lindex $far 2]"
  spare_group $group [lindex $far 0] [lindex $far 1]
  incr group
  global_connect
  detailed_placement
}
puts "spares: $group groups of [llength $spare_cells] cells, $columns x $rows on the grid"

# Gates stay untouched by repair. The tree builder stops on a dont_touch
# flop, so the spare flops stay free.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] &&
      ![string match sg13g2_dfrbp* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

# The SRAM input buffers were held through placement so that no repair
# took them away. Hold repair cannot put a delay cell in front of a held
# load (RSZ-3009 on the BIST address of COEF0), so they are freed here and
# the repairs from here on do not remove buffers.
foreach inst [$block getInsts] {
  if {[string match sram_input_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

# ============================================================================
# SRAM clock pins
# ============================================================================

# The SRAMs' clock pins leave the tree builder's sinks and are hung on the
# built tree afterwards, ahead of the registers, because the SRAM inputs
# need up to 0.85 ns of hold. The BIST clock gate takes its BIST pins along.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {$pin_name in {A_CLK B_CLK}} {
      lappend sram_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}

# ============================================================================
# SRAM channels
# ============================================================================

# Metal4 is blocked over an SRAM and Metal5 runs across it, so a clock wire
# that crosses a row of SRAMs goes round through a gap. The tree builder's
# estimate misses that detour, and in routing the registers between two rows
# came out 1 ns late. Each channel between two rows is therefore entered
# once per clock net, through a buffer at a gap or an open end, and the
# builder makes a tree inside the channel below that buffer.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}

# Macro pairs stacked at most 150 um apart give the channel pieces, and
# pieces at one height whose ends lie within 60 um join into one channel.
set pieces {}
foreach lower $macros {
  foreach upper $macros {
    set x0 [expr {max([$lower xMin], [$upper xMin])}]
    set x1 [expr {min([$lower xMax], [$upper xMax])}]
    if {[$upper yMin] < [$lower yMax] || [$upper yMin] - [$lower yMax] > 150 * $dbu || $x1 <= $x0} {
      continue
    }
    set between 0
    foreach other $macros {
      if {[$other yMin] >= [$lower yMax] && [$other yMax] <= [$upper yMin] &&
          [$other xMax] > $x0 && [$other xMin] < $x1} {
        set between 1
      }
    }
    if {!$between} {
      lappend pieces [list [$lower yMax] [$upper yMin] $x0 $x1]
    }
  }
}
set channels {}
foreach piece [lsort -integer -index 0 [lsort -integer -index 2 $pieces]] {
  lassign $piece y0 y1 x0 x1
  set last [lindex $channels end]
  if {$last ne {} && [lindex $last 0] == $y0 && [lindex $last 1] == $y1 &&
      $x0 - [lindex $last 3] <= 60 * $dbu} {
    lset channels end [list $y0 $y1 [lindex $last 2] $x1 [concat [lindex $last 4] [list [list [lindex $last 3] $x0]]]]
  } else {
    lappend channels [list $y0 $y1 $x0 $x1 {}]
  }
}

# Entries: the gaps of the row nearer the die centre, and each end of the
# channel that faces free core.
set inset  [expr {round(4 * $dbu)}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set entries {}
set index 0
foreach channel $channels {
  lassign $channel y0 y1 x0 x1 gaps
  set points {}
  set gap_y [expr {$y0 > $centre_y ? $y0 + $inset : $y1 - $inset}]
  foreach gap $gaps {
    lappend points [list [expr {([lindex $gap 0] + [lindex $gap 1]) / 2}] $gap_y]
  }
  set middle [expr {($y0 + $y1) / 2}]
  foreach {end step} [list $x0 -1 $x1 1] {
    set open 1
    foreach distance {30 60 100} {
      set outside [expr {$end + $step * $distance * $dbu}]
      if {$outside <= [$die xMin] || $outside >= [$die xMax] ||
          [lindex [free_point $outside $middle] 0] != $outside} {
        set open 0
      }
    }
    if {!$open} {
      continue
    }
    lappend points [list [expr {$end - $step * $inset}] $middle]
  }
  puts [format "channel %d: x %.1f to %.1f, y %.1f to %.1f, %d entries" $index \
          [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] \
          [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}] [llength $points]]
  lappend entries $points
  incr index
}

proc channel_of {x y} {
  set index 0
  foreach channel $::channels {
    lassign $channel y0 y1 x0 x1
    if {$y > $y0 && $y < $y1 && $x > $x0 && $x < $x1} {
      return $index
    }
    incr index
  }
  return -1
}

proc nearest_entry {channel x} {
  set best {}
  foreach point [lindex $::entries $channel] {
    set distance [expr {abs([lindex $point 0] - $x)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $point]
    }
  }
  return [lindex $best 1]
}

proc iterm_channel {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  return [channel_of $x $y]
}

# Clock nets from the ports down through buffers and clock gates
set clock_nets {}
set queue {}
foreach port {clk_core clk_conv} {
  lappend queue [$block findNet $port]
}
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  lappend clock_nets $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf* $master] || [string match sg13g2_*lgcp* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}

set entry_master [$db findMaster $::env(CTS_ROOT_BUF)]
set count 0
foreach net $clock_nets {
  set driver_channel -2
  set groups {}
  set inside 1
  foreach iterm [$net getITerms] {
    set channel [iterm_channel $iterm]
    if {[$iterm isOutputSignal]} {
      set driver_channel $channel
      continue
    }
    if {$channel < 0} {
      set inside 0
      continue
    }
    set entry [nearest_entry $channel [lindex [[$iterm getInst] getLocation] 0]]
    if {$entry ne {}} {
      dict lappend groups [list $channel {*}$entry] $iterm
    }
  }
  if {[dict size $groups] == 1 && $inside && $driver_channel == [lindex [dict keys $groups] 0 0]} {
    continue
  }
  dict for {key members} $groups {
    lassign $key channel x y
    set name channel_clock_$count
    set buffer [odb::dbInst_create $block $entry_master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set out_net [odb::dbNet_create $block ${name}_net]
    $out_net setSigType CLOCK
    [$buffer findITerm X] connect $out_net
    [$buffer findITerm A] connect $net
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $out_net
    }
    puts "channel clock: $name in channel $channel takes [llength $members] pins of [$net getName]"
    incr count
  }
}
global_connect
detailed_placement

# ============================================================================
# Clock trees
# ============================================================================

repair_clock_inverters
clock_tree_synthesis \
  -sink_clustering_enable \
  -sink_clustering_size        $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers    $::env(CTS_BUF_DISTANCE) \
  -buf_list                    $::env(CTS_BUF_LIST) \
  -root_buf                    $::env(CTS_ROOT_BUF) \
  -apply_ndr                   none \
  -dont_use_dummy_load \
  -repair_clock_nets
set_propagated_clock [all_clocks]

# The tree builder clones the BIST clock gate, which drives 22 SRAM clock
# pins, under a name that keeps the original's hierarchy
# (clone_1_u_mbist/u_bist_gate/u_cell). The SPEF reader takes its slashes
# for hierarchy and leaves the clone's nets without parasitics, so the
# clone is given a flat name.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clone_* $name] && [string first / $name] >= 0} {
    $inst rename [string map {/ _} $name]
    puts "tree: clock gate clone $name renamed"
  }
}

# The builder drives up to 32 clusters from the root buffer of a small
# gated tree. Such loads are split by position into groups of 8 at most,
# each behind a buffer of the driver's own size.
proc split_fanout {net limit} {
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      set box [$iterm getBBox]
      lappend loads [list [$box xMin] [$box yMin] $iterm]
    }
  }
  if {$driver eq {} || [llength $loads] <= $limit || [llength [$net getBTerms]] > 0} {
    return 0
  }
  set loads  [lsort -integer -index 0 $loads]
  set groups [expr {int(ceil(double([llength $loads]) / $limit))}]
  set size   [expr {int(ceil(double([llength $loads]) / $groups))}]
  set master [[$driver getInst] getMaster]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set sx 0
    set sy 0
    foreach member $members {
      incr sx [lindex $member 0]
      incr sy [lindex $member 1]
    }
    set name   [$net getName]_split$group
    set buffer [odb::dbInst_create $::block $master $name]
    $buffer setLocation [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]
    $buffer setPlacementStatus PLACED
    set out_net [odb::dbNet_create $::block ${name}_net]
    $out_net setSigType CLOCK
    [$buffer findITerm X] connect $out_net
    [$buffer findITerm A] connect $net
    foreach member $members {
      set iterm [lindex $member 2]
      $iterm disconnect
      $iterm connect $out_net
    }
  }
  return $groups
}

foreach net [$block getNets] {
  if {[string match clknet_* [$net getName]]} {
    set groups [split_fanout $net 8]
    if {$groups > 0} {
      puts "clock fanout: [$net getName] split into $groups groups"
    }
  }
}
global_connect
detailed_placement
estimate_parasitics -placement

# ============================================================================
# SRAM clock skew
# ============================================================================

source /opt/signoff/sdc.tcl

proc late_arrival {pin} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set worst {}
  dict for {key time} [::clock_arrival::edges $vertex rise max] {
    if {[lindex $key 1] eq "slow"} {
      set worst [expr {$worst eq {} ? $time : max($worst, $time)}]
    }
  }
  return $worst
}

proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Registers of the pin's clock within reach give the local latency, and the
# tree's buffers of that clock are the places to hang the pin.
proc tree_points {root_net} {
  set points {}
  set sinks {}
  set queue [list $root_net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
        set output [$inst findITerm [expr {[string match sg13g2_buf* $master] ? "X" : "Y"}]]
        if {[string match sg13g2_buf* $master]} {
          lappend points $output
        }
        lappend queue [$output getNet]
      } elseif {[string match sg13g2_*lgcp* $master]} {
        lappend sinks $iterm
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks $iterm
      }
    }
  }
  return [list $points $sinks]
}

set skew_ahead  [expr {$::env(SRAM_CLOCK_AHEAD) * 1e-9}]
set reach       [expr {round(250 * $dbu)}]
set sram_buffer [$db findMaster $::env(SRAM_CLOCK_BUFFER)]

proc pin_of {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Mean late arrival at the registers of a tree within reach of a point, or
# at the nearest 32 where none is within reach
proc local_latency {sinks px py} {
  set near {}
  foreach sink $sinks {
    if {[string match sg13g2_*lgcp* [[[$sink getInst] getMaster] getName]]} {
      continue
    }
    lassign [centre $sink] sx sy
    lappend near [list [expr {abs($sx - $px) + abs($sy - $py)}] $sink]
  }
  set near [lsort -integer -index 0 $near]
  set latencies {}
  foreach entry $near {
    lassign $entry distance sink
    if {$distance > $::reach && [llength $latencies] >= 32} {
      break
    }
    lappend latencies [late_arrival [pin_of $sink]]
  }
  if {[llength $latencies] == 0} {
    error "the tree has no registers"
  }
  return [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
}

# Tree point whose arrival, with the wire and a buffer to the pin, lands
# nearest the target. The estimate counts about 0.15 ns for the buffer and
# 0.3 ns a millimetre of wire at the slow corner.
# A point inside a channel serves only that channel, and a net already at the
# fanout limit takes no more loads.
proc nearest_point {arrivals px py target extra} {
  set region [channel_of $px $py]
  set best {}
  dict for {point arrival} $arrivals {
    lassign [centre $point] bx by
    set point_region [channel_of $bx $by]
    if {$point_region >= 0 && $point_region != $region} {
      continue
    }
    if {[llength [[$point getNet] getITerms]] > 8} {
      continue
    }
    set distance [expr {double(abs($bx - $px) + abs($by - $py)) / $::dbu}]
    set estimate [expr {$arrival + $extra + 0.3e-12 * $distance}]
    set cost [expr {abs($estimate - $target) + 0.05e-12 * $distance}]
    if {$best eq {} || $cost < [lindex $best 0]} {
      set best [list $cost $point]
    }
  }
  return [lindex $best 1]
}

# ============================================================================
# Gated tree balance
# ============================================================================

# The builder leaves gated trees up to 0.5 ns ahead of the free tree. Each
# gate's clock pin moves to the tree point that brings its registers' mean
# arrival to that of the free registers, in three rounds.
proc registers_below {net} {
  set registers {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match sg13g2_buf* $master]} {
        lappend queue [[[$iterm getInst] findITerm X] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match sg13g2_*lgcp* $master]} {
        lappend registers $iterm
      }
    }
  }
  return $registers
}

# Mean over at most 64 pins spread through the list
proc mean_arrival {iterms} {
  set step  [expr {max(1, [llength $iterms] / 64)}]
  set total 0.0
  set count 0
  for {set index 0} {$index < [llength $iterms]} {incr index $step} {
    set total [expr {$total + [late_arrival [pin_of [lindex $iterms $index]]]}]
    incr count
  }
  return [expr {$total / $count}]
}

for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  foreach root {clk_core clk_conv} {
    lassign [tree_points [$block findNet $root]] points sinks
    set free {}
    set gates {}
    foreach sink $sinks {
      if {[string match sg13g2_*lgcp* [[[$sink getInst] getMaster] getName]]} {
        lappend gates $sink
      } else {
        lappend free $sink
      }
    }
    set free_mean [mean_arrival $free]
    set arrivals {}
    foreach point $points {
      dict set arrivals $point [late_arrival [pin_of $point]]
    }
    foreach gate_clock $gates {
      set registers [registers_below [[[$gate_clock getInst] findITerm GCLK] getNet]]
      if {[llength $registers] == 0} {
        continue
      }
      set behind [expr {[mean_arrival $registers] - $free_mean}]
      set now    [late_arrival [pin_of $gate_clock]]
      puts [format "gated tree %-50s %4d registers %+.3f ns from the free mean %.3f ns" \
              [[$gate_clock getInst] getName] [llength $registers] [expr {$behind * 1e9}] [expr {$free_mean * 1e9}]]
      if {abs($behind) < 0.08e-9} {
        continue
      }
      lassign [centre $gate_clock] gx gy
      set point [nearest_point $arrivals $gx $gy [expr {$now - $behind}] 0.0]
      if {$point ne {} && [$point getNet] ne [$gate_clock getNet]} {
        $gate_clock disconnect
        $gate_clock connect [$point getNet]
      }
    }
  }
}
estimate_parasitics -placement

# ============================================================================
# SRAM clock hang
# ============================================================================

# A pin in a channel gets its buffer at the channel's nearest entry.
proc pin_channel {iterm} {
  lassign [centre $iterm] px py
  foreach dy {0 2 -2} {
    set channel [channel_of $px [expr {$py + $dy * $::dbu}]]
    if {$channel >= 0} {
      return $channel
    }
  }
  return -1
}

set trees {}
foreach entry $sram_pins {
  set root_net [lindex $entry 1]
  if {![dict exists $trees [$root_net getName]]} {
    lassign [tree_points $root_net] points sinks
    set arrivals {}
    foreach point $points {
      dict set arrivals $point [late_arrival [pin_of $point]]
    }
    dict set trees [$root_net getName] [list $arrivals $sinks]
  }
}

set count 0
set hung {}
foreach entry $sram_pins {
  lassign $entry iterm root_net
  lassign [dict get $trees [$root_net getName]] arrivals sinks
  lassign [centre $iterm] px py
  set local  [local_latency $sinks $px $py]
  set target [expr {$local - $skew_ahead}]

  set channel [pin_channel $iterm]
  if {$channel >= 0} {
    lassign [nearest_entry $channel $px] bx by
  } else {
    set bx [expr {$px - round(2 * $dbu)}]
    set by [expr {$py - round(6 * $dbu)}]
  }
  set buffer [odb::dbInst_create $block $sram_buffer sram_clock_$count]
  $buffer setLocation $bx $by
  $buffer setPlacementStatus PLACED
  set out_net [odb::dbNet_create $block sram_clock_${count}_net]
  $out_net setSigType CLOCK
  [$buffer findITerm X] connect $out_net
  $iterm connect $out_net
  set point [nearest_point $arrivals $bx $by $target 0.15e-9]
  [$buffer findITerm A] connect [$point getNet]
  lappend hung [list $iterm $buffer $arrivals $local $target 0.15e-9]
  incr count
}

# The wire estimate is rough, so each pin's miss is added to its buffer's
# delay and the tree point chosen again, up to four times.
for {set round 0} {$round < 5} {incr round} {
  global_connect
  estimate_parasitics -placement
  set next {}
  foreach entry $hung {
    lassign $entry iterm buffer arrivals local target extra
    set reached [late_arrival [pin_of $iterm]]
    puts [format "sram clock %-50s local %.3f target %.3f reached %.3f ns" \
            [[$iterm getInst] getName]/[[$iterm getMTerm] getName] \
            [expr {$local * 1e9}] [expr {$target * 1e9}] [expr {$reached * 1e9}]]
    if {$round < 4 && abs($reached - $target) > 0.1e-9} {
      set extra [expr {$extra + $reached - $target}]
      lassign [$buffer getLocation] bx by
      set input [$buffer findITerm A]
      $input disconnect
      $input connect [[nearest_point $arrivals $bx $by $target $extra] getNet]
    }
    lappend next [list $iterm $buffer $arrivals $local $target $extra]
  }
  set hung $next
}

# The clock gate above a pin, through the buffers of its own tree
proc gate_above {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      return $driver
    }
    if {![string match sg13g2_buf* $master]} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

# The BIST clock gate drives every SRAM's BIST clock pins. Its own clock
# pin moves up the tree by the time its pins stand behind the target.
set gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {A_BIST_CLK B_BIST_CLK} && [$iterm getNet] ne "NULL"} {
      set gate [gate_above $iterm]
      if {$gate ne {}} {
        dict lappend gates [$gate getName] $iterm
      }
    }
  }
}
dict for {gate_name bist_pins} $gates {
  set gate_clock [[$block findInst $gate_name] findITerm CLK]
  set root_net   [$block findNet clk_core]
  lassign [dict get $trees clk_core] arrivals sinks
  set behind 0.0
  foreach pin $bist_pins {
    lassign [centre $pin] px py
    set behind [expr {$behind + [late_arrival [pin_of $pin]] - ([local_latency $sinks $px $py] - $skew_ahead)}]
  }
  set behind [expr {$behind / [llength $bist_pins]}]
  set now    [late_arrival [pin_of $gate_clock]]
  lassign [centre $gate_clock] gx gy
  set point [nearest_point $arrivals $gx $gy [expr {$now - $behind}] 0.0]
  $gate_clock disconnect
  $gate_clock connect [$point getNet]
  estimate_parasitics -placement
  puts [format "bist clock %s moved by %.3f ns to %.3f ns at its clock pin" $gate_name \
          [expr {-$behind * 1e9}] [expr {[late_arrival [pin_of $gate_clock]] * 1e9}]]
  foreach pin $bist_pins {
    lassign [centre $pin] px py
    puts [format "sram clock %-50s local %.3f reached %.3f ns" \
            [[$pin getInst] getName]/[[$pin getMTerm] getName] \
            [expr {[local_latency $sinks $px $py] * 1e9}] [expr {[late_arrival [pin_of $pin]] * 1e9}]]
  }
}
# The moved BIST gates leave long wires in their trees.
repair_clock_nets
detailed_placement

# ============================================================================
# Timing repair
# ============================================================================

# The SDC is read again with the tree built, so that port budgets count from
# the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Clock slew
# ============================================================================

# The builder can leave a branch net that reaches far from its driver. In
# R20 clknet_6_42__leaf_clk_core_regs ran 830 um to three leaf buffers and a
# register, at 236 ps of slew in the typical corner. The far loads of a net
# over the budget move behind a buffer halfway between the driver and their
# centre, in one pass. Near loads stay: in R22, which moved near and far
# loads together for three rounds, three buffers stacked within 35 um on the
# way to the STAT1 channel and its registers came 0.585 ns after the clock's
# mean.
set split_slew   [expr {$::env(CLOCK_SPLIT_SLEW) * 1e-9}]
set split_master [$db findMaster $::env(CTS_ROOT_BUF)]
set split_count  0

proc slow_slew {iterm} {
  set worst 0.0
  foreach vertex [[pin_of $iterm] vertices] {
    foreach edge {rise fall} {
      set text [$vertex slew_scenes_string $edge [list [sta::find_scene slow]] max false 6]
      if {![string is double -strict $text]} {
        error "clock slew: no slew at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      set worst [expr {max($worst, $text * 1e-9)}]
    }
  }
  return $worst
}

set split_reach [expr {round($::env(CLOCK_SPLIT_REACH) * $dbu)}]
sta::worst_slack_cmd max
set splits {}
foreach net [sta::find_all_clk_nets] {
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  # A clock port drives its net from the die edge, and the builder may put
  # the root buffer far inside (R37: clkbuf_0_clk_core 1.5 mm from the
  # clk_core pin, 1.709 ns on the port net at the slow corner).
  if {$driver eq {}} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver $bterm
      }
    }
  }
  if {$driver eq {}} {
    continue
  }
  lassign [centre $driver] dx dy
  set far_distance 0
  set late 0
  foreach iterm $loads {
    lassign [centre $iterm] x y
    set far_distance [expr {max($far_distance, abs($x - $dx) + abs($y - $dy))}]
    if {[slow_slew $iterm] > $split_slew} {
      set late 1
    }
  }
  if {!$late || $far_distance < $split_reach} {
    continue
  }
  # The pins of one cell move together: an SRAM's A and B BIST clock pins
  # stand a few microns apart, and the detour stage buffers them as one.
  set far_insts {}
  foreach iterm $loads {
    lassign [centre $iterm] x y
    if {abs($x - $dx) + abs($y - $dy) >= max($split_reach, $far_distance / 2)} {
      dict set far_insts [[$iterm getInst] getName] 1
    }
  }
  set over {}
  foreach iterm $loads {
    if {[dict exists $far_insts [[$iterm getInst] getName]]} {
      lappend over $iterm
    }
  }
  lappend splits [list $net $driver $over]
}
puts "clock slew: [llength $splits] nets with far loads over [expr {$split_slew * 1e9}] ns"
foreach split $splits {
  lassign $split net driver over
  set sx 0
  set sy 0
  foreach iterm $over {
    lassign [centre $iterm] x y
    incr sx $x
    incr sy $y
  }
  lassign [centre $driver] dx dy
  set mx [expr {($dx + $sx / [llength $over]) / 2}]
  set my [expr {($dy + $sy / [llength $over]) / 2}]
  lassign [free_point $mx $my] mx my
  set name   clock_split_$split_count
  set buffer [odb::dbInst_create $block $split_master $name]
  $buffer setLocation $mx $my
  $buffer setPlacementStatus PLACED
  set out_net [odb::dbNet_create $block ${name}_net]
  $out_net setSigType CLOCK
  [$buffer findITerm X] connect $out_net
  [$buffer findITerm A] connect $net
  foreach iterm $over {
    $iterm disconnect
    $iterm connect $out_net
  }
  puts [format "clock slew: %s takes %d loads of %s at (%.0f, %.0f) um" $name [llength $over] \
          [$net getName] [expr {$mx / double($dbu)}] [expr {$my / double($dbu)}]]
  incr split_count
}
global_connect
detailed_placement
estimate_parasitics -placement
set still 0
foreach net [sta::find_all_clk_nets] {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [slow_slew $iterm] > $split_slew} {
      incr still
    }
  }
}
puts "clock slew: $still clock pins still over [expr {$split_slew * 1e9}] ns after the split"

# Useful skew (flow/useful_skew.tcl): the registers of USEFUL_SKEW_REGISTERS
# take their clock through a delay cell and a buffer, ahead of the repair
# below, so that every repair after the tree sees the paths into and out of
# them as they will be.
if {[llength $::env(USEFUL_SKEW_REGISTERS)] > 0} {
  insert_useful_skew $::env(USEFUL_SKEW_REGISTERS) $::env(USEFUL_SKEW_CELL) $::env(USEFUL_SKEW_BUFFER)
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

report_clock_skew -setup

# From here on no repair may clone or resize a clock gate or buffer a clock
# net, since only this stage balances the clocks.
protect_clock_network
repair_timing -setup -hold \
  -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -hold_margin  $::env(HOLD_SLACK_MARGIN) \
  -sequence "sizeup,swap,buffer"
detailed_placement
check_placement -verbose
global_connect

report_stage_timing 9_cts
write_stage 9_cts
