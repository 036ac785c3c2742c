# ============================================================================
# fill_corridors.tcl    Metal3 fill corridors in the north-east density window
# ============================================================================

# The north-east 800 um density window holds the whole keep-out (35% of its
# area, no metal), so the rest of it needs about 38.5% Metal3. In R14 tiled
# fill between the routes reached 12.1% and the routes 12.2%, 24.3% in all,
# against the kit's 25%: routes a few tracks apart leave gaps narrower than
# a 1 um fill tile with 0.42 um to each side, and only 0.4% of the window
# was left free in gaps that wide. Routing obstructions in horizontal bands
# keep corridors free of routes, which the fill stage then covers with
# tiles. Metal3 is horizontal and carries no cell pin access, so the bands
# take only routing tracks. They stay clear of the keep-out, the SRAMs and
# the die edge, where pins are reached.

proc fill_corridors {layer_name height pitch} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set layer [$tech findLayer $layer_name]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set um [expr {double($dbu)}]

  set edge_margin [expr {round(30.0 * $dbu)}]
  set keepout_margin [expr {round(10.0 * $dbu)}]
  set macro_margin [expr {round(20.0 * $dbu)}]
  set min_length [expr {round(20.0 * $dbu)}]

  set x1 [expr {min([$die xMax], [$core xMax]) - $edge_margin}]
  set y1 [expr {min([$die yMax], [$core yMax]) - $edge_margin}]
  set x0 [expr {[$die xMax] - round(800.0 * $dbu)}]
  set y0 [expr {[$die yMax] - round(800.0 * $dbu)}]

  # Boxes that no band may touch: the keep-out (the obstruction on this
  # layer that reaches the die's north-east corner) and every SRAM.
  set excluded {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne "" && [[$box getTechLayer] getName] eq $layer_name
        && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      lappend excluded [list [expr {[$box xMin] - $keepout_margin}] [expr {[$box yMin] - $keepout_margin}] \
                          [$box xMax] [$box yMax]]
    }
  }
  if {[llength $excluded] != 1} {
    error "fill_corridors: found [llength $excluded] keep-out obstructions on $layer_name, expected 1"
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      lappend excluded [list [expr {[$box xMin] - $macro_margin}] [expr {[$box yMin] - $macro_margin}] \
                          [expr {[$box xMax] + $macro_margin}] [expr {[$box yMax] + $macro_margin}]]
    }
  }

  set step [expr {round($pitch * $dbu)}]
  set band [expr {round($height * $dbu)}]
  set count 0
  set covered 0
  for {set y [expr {$y0 + $step / 2}]} {$y + $band <= $y1} {incr y $step} {
    # Intervals of the band's x span left after the excluded boxes.
    set spans [list [list $x0 $x1]]
    foreach box $excluded {
      lassign $box bx0 by0 bx1 by1
      if {$by1 <= $y || $by0 >= $y + $band} {
        continue
      }
      set next {}
      foreach span $spans {
        lassign $span sx0 sx1
        if {$bx1 <= $sx0 || $bx0 >= $sx1} {
          lappend next $span
          continue
        }
        if {$bx0 > $sx0} {
          lappend next [list $sx0 $bx0]
        }
        if {$bx1 < $sx1} {
          lappend next [list $bx1 $sx1]
        }
      }
      set spans $next
    }
    foreach span $spans {
      lassign $span sx0 sx1
      if {$sx1 - $sx0 < $min_length} {
        continue
      }
      odb::dbObstruction_create $block $layer $sx0 $y $sx1 [expr {$y + $band}]
      incr count
      set covered [expr {$covered + ($sx1 - $sx0) * double($band)}]
    }
  }
  if {$count == 0} {
    error "fill_corridors: no corridor fits the north-east window"
  }
  puts [format "fill corridors: %d %s obstructions of %.1f um every %.1f um, %.0f um2 (%.2f%% of the window)" \
          $count $layer_name $height $pitch [expr {$covered / $um / $um}] \
          [expr {100.0 * $covered / (800.0 * $dbu) / (800.0 * $dbu)}]]
}

# Metal2 carries the cell pins' escapes, so it takes no obstruction. In R14
# fill between its routes reached 17.0% and the routes 7.9%, 24.9% in all:
# fewer global routes are let into the window on Metal2, so that more of its
# gaps are wide enough for a tile.
proc fill_window_adjustment {layer_name adjustment} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set x1 [expr {[$die xMax] / $dbu}]
  set y1 [expr {[$die yMax] / $dbu}]
  set_global_routing_region_adjustment [list [expr {$x1 - 800.0}] [expr {$y1 - 800.0}] $x1 $y1] \
    -layer $layer_name -adjustment $adjustment
  puts "fill window: $layer_name global routing adjustment $adjustment in the north-east window"
}
