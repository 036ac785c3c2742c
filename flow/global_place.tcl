# ============================================================================
# global_place.tcl    Global placement, channel fences and electrical repair
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
load_stage 6_scan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# SRAM channels
# ============================================================================

# Pin edge of each macro, from the mean height of its signal pins
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set sum 0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      set sum [expr {$sum + [[$iterm getBBox] yCenter]}]
      incr pins
    }
  }
  set side [expr {$pins > 0 && $sum / $pins > ([$box yMin] + [$box yMax]) / 2 ? "north" : "south"}]
  dict set macros [$inst getName] [list $inst $side [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# A channel is the gap between a macro with its pins on top and the nearest
# macro above it with its pins at the bottom. A macro with no such partner
# gets a channel of its own beside its pin edge.
set channel_limit [expr {round(2 * $::env(MACRO_CHANNEL) * $dbu)}]
set channels {}
set paired {}
dict for {name macro} $macros {
  lassign $macro inst side x0 y0 x1 y1
  if {$side ne "north"} {
    continue
  }
  set partner ""
  dict for {other entry} $macros {
    lassign $entry - other_side ox0 oy0 ox1 oy1
    if {$other_side ne "south" || $oy0 < $y1 || $oy0 - $y1 > $channel_limit ||
        min($x1, $ox1) - max($x0, $ox0) < ($x1 - $x0) / 2} {
      continue
    }
    if {$partner eq "" || $oy0 < [lindex [dict get $macros $partner] 3]} {
      set partner $other
    }
  }
  if {$partner eq ""} {
    continue
  }
  lassign [dict get $macros $partner] - - ox0 oy0 ox1 oy1
  dict set channels $name [list [list $name $partner] [expr {max($x0, $ox0)}] $y1 [expr {min($x1, $ox1)}] $oy0]
  lappend paired $name $partner
}
dict for {name macro} $macros {
  if {$name in $paired} {
    continue
  }
  lassign $macro inst side x0 y0 x1 y1
  set depth [expr {round($::env(MACRO_CHANNEL) * $dbu)}]
  if {$side eq "north"} {
    dict set channels $name [list [list $name] $x0 $y1 $x1 [expr {$y1 + $depth}]]
  } else {
    dict set channels $name [list [list $name] $x0 [expr {$y0 - $depth}] $x1 $y0]
  }
}

# Channel of each macro
set macro_channel {}
dict for {key channel} $channels {
  foreach name [lindex $channel 0] {
    dict set macro_channel $name $key
  }
}

# ============================================================================
# Channel members
# ============================================================================

# The SRAM wrapper is the macro's parent in the hierarchy, and every cell
# inside it serves that macro alone.
set wrapper_macro {}
dict for {name macro} $macros {
  set slash [string last / $name]
  if {$slash > 0} {
    dict set wrapper_macro [string range $name 0 $slash] $name
  }
}

proc top_scope {name} {
  return [lindex [split $name /] 0]
}

# Macro served by a cell, or "" when it serves none alone
proc served_macro {inst} {
  if {[[$inst getMaster] isBlock]} {
    return [$inst getName]
  }
  set name [$inst getName]
  dict for {prefix macro} $::wrapper_macro {
    if {[string equal -length [string length $prefix] $prefix $name]} {
      return $macro
    }
  }
  return ""
}

set scopes {}
set members {}
set member_macro {}
set collar_macro {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
    continue
  }
  set macro [served_macro $inst]
  if {$macro ne ""} {
    dict lappend members [dict get $macro_channel $macro] $inst
    dict set member_macro [$inst getName] $macro
    continue
  }
  set scope [top_scope [$inst getName]]
  if {[string match u_collar_* $scope] || [string match u_bist_stage* $scope]} {
    dict lappend scopes $scope $inst
  }
}

# A collar belongs to the macro whose read data it takes in, directly or
# through the wrapper's read register.
dict for {scope insts} $scopes {
  if {![string match u_collar_* $scope]} {
    continue
  }
  set votes {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal]} {
          set macro [served_macro [$driver getInst]]
          if {$macro ne ""} {
            dict incr votes $macro
          }
        }
      }
    }
  }
  if {[dict size $votes] == 0} {
    puts "channels: $scope reads no SRAM, left free"
    dict unset scopes $scope
    continue
  }
  set macro [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  dict set collar_macro $scope $macro
  dict lappend members [dict get $macro_channel $macro] {*}$insts
  foreach inst $insts {
    dict set member_macro [$inst getName] $macro
  }
  puts "channels: $scope serves $macro"
}

# A BIST stage joins a channel only if every SRAM that it drives, directly
# or through a wrapper or collar, stands at that channel.
dict for {scope insts} $scopes {
  if {![string match u_bist_stage* $scope]} {
    continue
  }
  set served {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set macro [served_macro [$load getInst]]
        set load_scope [top_scope [[$load getInst] getName]]
        if {$macro eq "" && [dict exists $collar_macro $load_scope]} {
          set macro [dict get $collar_macro $load_scope]
        }
        if {$macro ne ""} {
          lappend served [dict get $macro_channel $macro]
        }
      }
    }
  }
  set served [lsort -unique $served]
  if {[llength $served] == 1} {
    dict lappend members [lindex $served 0] {*}$insts
    puts "channels: $scope serves the channel of [lindex $served 0]"
  } else {
    puts "channels: $scope serves [llength $served] channels, left free"
  }
}

# ============================================================================
# Global placement
# ============================================================================

# The capacity reductions of global routing are left out here. The placer
# reads them too, and with them it inflates cells until the core is packed.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set options [list -density $::env(PLACE_DENSITY)]
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend options -timing_driven
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend options -routability_driven {*}$::env(GPL_ROUTABILITY_OPTIONS)
}
# The placer put the solver into the north channels and the aligner into
# the loopback channels, and global routing then overflowed at their
# mouths. Every fenced channel is closed to the placer by a soft blockage,
# which legalization ignores, and the blockages go again once the members
# are in their bands.
set channel_blockages {}
dict for {key channel} $channels {
  lassign $channel names x0 y0 x1 y1
  if {[dict exists $members $key]} {
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $blockage setSoft
    lappend channel_blockages $blockage
  }
}

# The solver's register file then filled the strip west of the north rows
# and the gaps between them, and its nets crossed STAT2 (run R12, 1,264
# gcells over). The whole band of the north rows, gaps and strips included,
# is closed to the placer as well.
set core [$block getCoreArea]
set north_x1 [$core xMin]
set north_y0 [$core yMax]
dict for {name macro} $macros {
  lassign $macro inst side x0 y0 x1 y1
  if {$y0 > ([$core yMin] + [$core yMax]) / 2} {
    set north_x1 [expr {max($north_x1, $x1)}]
    set north_y0 [expr {min($north_y0, $y0)}]
  }
}
if {$north_x1 > [$core xMin]} {
  set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
  set blockage [odb::dbBlockage_create $block [$core xMin] [expr {$north_y0 - $halo}] \
                  [expr {$north_x1 + $halo}] [$core yMax]]
  $blockage setSoft
  lappend channel_blockages $blockage
}
global_placement {*}$options
foreach blockage $channel_blockages {
  odb::dbBlockage_destroy $blockage
}

# ============================================================================
# Channel fences
# ============================================================================

# Each channel gets one exclusive region of two bands of rows, one along
# each pin edge. The bands are sized for the members at a low density, so
# that sizing and the per-macro input buffers still fit, and the middle of
# the channel stays open to other logic and to repair buffers, which join
# no group. The fences are made after global placement, because the placer
# does not converge with them (GPL-0307, the bands' utilization read as
# negative). Members are moved into the nearest band of their channel, and
# legalization then holds every cell to its side of each fence.
set rows {}
foreach row [$block getRows] {
  lappend rows [$row getBBox]
}
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set fence_group {}

set regions 0
set fenced 0
dict for {key channel} $channels {
  if {![dict exists $members $key]} {
    continue
  }
  lassign $channel names x0 y0 x1 y1
  set x1 [expr {$x0 + ($x1 - $x0) / [$site getWidth] * [$site getWidth]}]
  set channel_rows {}
  foreach box $rows {
    if {[$box yMin] >= $y0 && [$box yMax] <= $y1 && [$box xMin] <= $x0 && [$box xMax] >= $x1} {
      lappend channel_rows [$box yMin]
    }
  }
  set channel_rows [lsort -integer -unique $channel_rows]
  # Each band holds the cells of its own macro and an even share of those
  # that serve the whole channel.
  set bands [llength $names]
  set shared_area 0.0
  set band_area {}
  foreach name $names {
    dict set band_area $name 0.0
  }
  foreach inst [dict get $members $key] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set macro [expr {[dict exists $member_macro [$inst getName]] ? [dict get $member_macro [$inst getName]] : ""}]
    if {$macro in $names} {
      dict set band_area $macro [expr {[dict get $band_area $macro] + $area}]
    } else {
      set shared_area [expr {$shared_area + $area}]
    }
  }
  set band_rows {}
  set total_rows 0
  foreach name $names {
    set area [expr {[dict get $band_area $name] + $shared_area / $bands}]
    set rows_needed [expr {int(ceil($area / $::env(CHANNEL_FENCE_DENSITY) / ($x1 - $x0) / $row_height))}]
    dict set band_rows $name [expr {max(2, $rows_needed)}]
    incr total_rows [dict get $band_rows $name]
  }
  if {$total_rows + 2 > [llength $channel_rows]} {
    puts "channels: [llength $channel_rows] rows at $key too few for bands of [dict values $band_rows] rows, left free"
    continue
  }
  set region [odb::dbRegion_create $block channel_$regions]
  $region setRegionType EXCLUSIVE
  set macro_band {}
  foreach name $names {
    set per_band [dict get $band_rows $name]
    if {[lindex [dict get $macros $name] 1] eq "north"} {
      set bottom [lindex $channel_rows 0]
    } else {
      set bottom [lindex $channel_rows end-[expr {$per_band - 1}]]
    }
    odb::dbBox_create $region $x0 $bottom $x1 [expr {$bottom + $per_band * $row_height}]
    dict set macro_band $name [list $x0 $bottom $x1 [expr {$bottom + $per_band * $row_height}]]
  }
  set group [odb::dbGroup_create $region channel_$regions]
  foreach inst [dict get $members $key] {
    $group addInst $inst
  }
  dict set fence_group $key $group

  # The blockage keeps the members out of their channel, mostly at its open
  # end, so each is given a place along the channel from what it connects
  # to: the mean x of its macro pins there, or else of its neighbours that
  # already have one. Nets of more than 64 pins (resets, enables) are left
  # out of the mean.
  set along {}
  set members_here [dict get $members $key]
  for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $members_here {
      set name [$inst getName]
      if {[dict exists $along $name]} {
        continue
      }
      set sum 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 64} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} {
            continue
          }
          if {$pass == 0 && [[$other_inst getMaster] isBlock] && [$other_inst getName] in $names} {
            set sum [expr {$sum + [[$other getBBox] xCenter]}]
            incr count
          } elseif {$pass > 0 && [dict exists $along [$other_inst getName]]} {
            set sum [expr {$sum + [dict get $along [$other_inst getName]]}]
            incr count
          }
        }
      }
      if {$count > 0} {
        dict set along $name [expr {round($sum / $count)}]
      }
    }
  }

  # Each member then goes to the band of the macro that it serves, or to
  # the nearest band.
  set all_bands [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
  foreach inst [dict get $members $key] {
    lassign [$inst getLocation] x y
    if {[dict exists $along [$inst getName]]} {
      set x [dict get $along [$inst getName]]
    }
    set master [$inst getMaster]
    set bands $all_bands
    if {[dict exists $member_macro [$inst getName]]} {
      set bands [list [dict get $macro_band [dict get $member_macro [$inst getName]]]]
    }
    set best ""
    foreach band $bands {
      lassign $band bx0 by0 bx1 by1
      set to_x [expr {min(max($x, $bx0), $bx1 - [$master getWidth])}]
      set to_y [expr {min(max($y, $by0), $by1 - [$master getHeight])}]
      set distance [expr {abs($to_x - $x) + abs($to_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $to_x $to_y]
      }
    }
    $inst setLocation [lindex $best 1] [lindex $best 2]
  }
  incr fenced [llength [dict get $members $key]]
  puts [format "channels: region channel_%d for %s, %d cells, bands of %s rows" \
          $regions [join $names " "] [llength [dict get $members $key]] [join [dict values $band_rows] " and "]]
  incr regions
}
puts "channels: $regions regions, $fenced cells fenced"

# ============================================================================
# Port fences
# ============================================================================

# The logic behind a few input ports sits in the middle of the block, and
# their budgets leave no time for the millimetre of buffered wire to it
# (R23's global route: rsp_ready -0.384 ns at u_command/u_skid_gate, and
# bb0_valid and bb1_valid -0.81 and -0.69 ns at the pre-correctors' sample
# gates, each through ten detour buffers). The cone of each port in
# PORT_FENCE_PORTS, through nets of up to 8 loads and up to and including
# the first registers and clock gates, gets an exclusive region against
# the die edge beside its pin, PORT_FENCE_WIDTH wide and as high as the
# cone needs at the channel fence density. Cones whose boxes overlap share
# one region. The registers' other inputs and outputs then cross the block
# within a full cycle instead.
proc is_storage {master} {
  set name [$master getName]
  expr {[string match sg13g2_*df* $name] || [string match {sg13g2_dl[hl]*} $name] ||
        [string match *lgcp* $name]}
}
set port_boxes {}
set core [$block getCoreArea]
foreach port_name $::env(PORT_FENCE_PORTS) {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "port fences: no port $port_name"
  }
  set cone [dict create]
  set frontier [list [$bterm getNet]]
  for {set level 0} {$level < 8 && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach net $frontier {
      if {[llength [$net getITerms]] > 8} {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] ||
            [dict exists $cone [$inst getName]] || [$inst getGroup] ne "NULL"} {
          continue
        }
        dict set cone [$inst getName] $inst
        if {[is_storage [$inst getMaster]]} {
          continue
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set frontier $next
  }
  if {[dict size $cone] == 0 || [dict size $cone] > 64} {
    error "port fences: cone of $port_name has [dict size $cone] cells (1 to 64 expected)"
  }
  set area 0.0
  dict for {name inst} $cone {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set pin [lindex [$bterm getBPins] 0]
  set pin_box [$pin getBBox]
  if {[$pin_box xMin] > [$core xMin]} {
    error "port fences: $port_name is not on the west edge"
  }
  set width [expr {round($::env(PORT_FENCE_WIDTH) * $dbu) / [$site getWidth] * [$site getWidth]}]
  set row_count [expr {max(4, int(ceil($area / $::env(CHANNEL_FENCE_DENSITY) / $width / $row_height)))}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set y0 [expr {[$core yMin] + (($pin_y - [$core yMin]) / $row_height - $row_count / 2) * $row_height}]
  lappend port_boxes [list $y0 [expr {$y0 + $row_count * $row_height}] [list $port_name] [dict values $cone]]
}
# Overlapping boxes are merged.
set merged {}
foreach box [lsort -integer -index 0 $port_boxes] {
  lassign $box y0 y1 ports cells
  if {[llength $merged] > 0 && $y0 <= [lindex $merged end 1]} {
    lassign [lindex $merged end] my0 my1 mports mcells
    lset merged end [list $my0 [expr {max($my1, $y1)}] [concat $mports $ports] [concat $mcells $cells]]
  } else {
    lappend merged $box
  }
}
foreach box $merged {
  lassign $box y0 y1 ports cells
  set x0 [$core xMin]
  set x1 [expr {$x0 + $width}]
  set name port_[lindex $ports 0]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {min(max($x, $x0), $x1 - [$master getWidth])}] \
      [expr {min(max($y, $y0), $y1 - [$master getHeight])}]
  }
  puts [format "port fences: region %s for %s, %d cells, %.1f to %.1f um" $name [join $ports " "] \
          [llength $cells] [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}]]
}

# ============================================================================
# SRAM input buffers
# ============================================================================

# A net into several SRAMs gets a buffer beside each macro for every 8 of
# its pins there, the library's fanout limit, so that the SRAM pins, which
# allow 0.6 ns of slew, hang on a short net. The buffer joins the channel
# fence of its macro, and is kept out of later repair, which would take it
# away on a straight-line estimate of the net.
set input_master [[ord::get_db] findMaster $::env(SRAM_INPUT_BUFFER)]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set input_buffers {}
set fanout_limit 8
set shared 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set driven_by_tie 0
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match *tie* [[$inst getMaster] getName]]} {
      set driven_by_tie 1
    }
    if {[[$inst getMaster] isBlock] && [$iterm isInputSignal] &&
        ![string match *CLK* [[$iterm getMTerm] getName]]} {
      dict lappend loads [$inst getName] $iterm
    }
  }
  if {$driven_by_tie || [dict size $loads] < 2} {
    continue
  }
  incr shared
  dict for {name macro_pins} $loads {
    set macro_pins [lsort -command [list apply {{a b} {
      expr {[[$a getBBox] xCenter] - [[$b getBBox] xCenter]}
    }}] $macro_pins]
    for {set first 0} {$first < [llength $macro_pins]} {incr first $fanout_limit} {
      set pins [lrange $macro_pins $first [expr {$first + $fanout_limit - 1}]]
      set x 0
      foreach iterm $pins {
        set x [expr {$x + [[$iterm getBBox] xCenter]}]
      }
      set x [expr {$x / [llength $pins]}]
      lassign [dict get $macros $name] - side - y0 - y1
      if {$side eq "north"} {
        set y [expr {$y1 + $halo}]
      } else {
        set y [expr {$y0 - $halo - [$input_master getHeight]}]
      }
      set buffer [odb::dbInst_create $block $input_master sram_input_[llength $input_buffers]]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set out_net [odb::dbNet_create $block sram_input_[llength $input_buffers]_net]
      [$buffer findITerm X] connect $out_net
      foreach iterm $pins {
        $iterm disconnect
        $iterm connect $out_net
      }
      [$buffer findITerm A] connect $net
      lappend input_buffers $buffer
      set key [dict get $macro_channel $name]
      if {[dict exists $fence_group $key]} {
        [dict get $fence_group $key] addInst $buffer
      }
    }
  }
}
puts "sram inputs: $shared shared nets, [llength $input_buffers] buffers"

# Global connection skips cells marked dont_touch, so the mark comes last.
global_connect
foreach buffer $input_buffers {
  $buffer setDoNotTouch 1
}

# ============================================================================
# Electrical repair
# ============================================================================

estimate_parasitics -placement
buffer_ports
repair_design

global_connect

report_stage_timing 7_gpl
write_stage 7_gpl
