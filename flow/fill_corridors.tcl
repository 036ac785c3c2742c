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

# Metal2 carries the cell pins' escapes, so it takes no band over the rows.
# In R14 fill between its routes reached 17.0% and the routes 7.9%, 24.9% in
# all. The halo round each SRAM holds no row, so on the SRAM's sides without
# pins a Metal2 obstruction is left there, within the window and 1.5 um
# clear of the SRAM and of the nearest row, for the fill stage to cover.
# (A global routing region adjustment was tried first in trial R15 and
# R16: it raised the router's Metal2 resource from 259,989 to 6,198,178
# instead of lowering it, so it is not used.)
proc fill_halos {layer_name halo} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set clear [expr {round(1.5 * $dbu)}]
  set width [expr {round($halo * $dbu) - 2 * $clear}]
  set wx0 [expr {[$die xMax] - round(800.0 * $dbu)}]
  set wy0 [expr {[$die yMax] - round(800.0 * $dbu)}]
  set wx1 [$core xMax]
  set wy1 [$core yMax]
  set keep [expr {2 * $dbu}]
  set cells {}
  foreach inst [$block getInsts] {
    set ibox [$inst getBBox]
    if {[[$inst getMaster] getType] ne "BLOCK" && [$ibox xMax] > $wx0 && [$ibox yMax] > $wy0} {
      lappend cells [list [$ibox xMin] [$ibox yMin] [$ibox xMax] [$ibox yMax]]
    }
  }
  set count 0
  set covered 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    # The SRAM's pins lie on its bottom edge, on the top edge when mirrored.
    set strips [list \
      [list [expr {$x0 - $clear - $width}] $y0 [expr {$x0 - $clear}] $y1] \
      [list [expr {$x1 + $clear}] $y0 [expr {$x1 + $clear + $width}] $y1]]
    if {[$inst getOrient] in {MX R180}} {
      lappend strips [list $x0 [expr {$y0 - $clear - $width}] $x1 [expr {$y0 - $clear}]]
    } else {
      lappend strips [list $x0 [expr {$y1 + $clear}] $x1 [expr {$y1 + $clear + $width}]]
    }
    foreach strip $strips {
      lassign $strip sx0 sy0 sx1 sy1
      set sx0 [expr {max($sx0, $wx0)}]
      set sy0 [expr {max($sy0, $wy0)}]
      set sx1 [expr {min($sx1, $wx1)}]
      set sy1 [expr {min($sy1, $wy1)}]
      if {$sx1 - $sx0 < 2 * $dbu || $sy1 - $sy0 < 2 * $dbu} {
        continue
      }
      # Cells that earlier stages placed in the halo (detour buffers) cut
      # the strip along its length, with 2 um left to their pins.
      set vertical [expr {$sy1 - $sy0 > $sx1 - $sx0}]
      if {$vertical} {
        set spans [list [list $sy0 $sy1]]
      } else {
        set spans [list [list $sx0 $sx1]]
      }
      foreach cell $cells {
        lassign $cell cx0 cy0 cx1 cy1
        if {$cx0 >= $sx1 + $keep || $cx1 <= $sx0 - $keep || $cy0 >= $sy1 + $keep || $cy1 <= $sy0 - $keep} {
          continue
        }
        set lo [expr {($vertical ? $cy0 : $cx0) - $keep}]
        set hi [expr {($vertical ? $cy1 : $cx1) + $keep}]
        set next {}
        foreach span $spans {
          lassign $span a b
          if {$hi <= $a || $lo >= $b} {
            lappend next $span
            continue
          }
          if {$lo > $a} { lappend next [list $a $lo] }
          if {$hi < $b} { lappend next [list $hi $b] }
        }
        set spans $next
      }
      foreach span $spans {
        lassign $span a b
        if {$b - $a < 5 * $dbu} {
          continue
        }
        if {$vertical} {
          odb::dbObstruction_create $block $layer $sx0 $a $sx1 $b
          set covered [expr {$covered + double($sx1 - $sx0) * ($b - $a)}]
        } else {
          odb::dbObstruction_create $block $layer $a $sy0 $b $sy1
          set covered [expr {$covered + double($b - $a) * ($sy1 - $sy0)}]
        }
        incr count
      }
    }
  }
  puts [format "fill halos: %d %s obstructions, %.0f um2 (%.2f%% of the window)" $count $layer_name \
          [expr {$covered / $dbu / $dbu}] [expr {100.0 * $covered / (800.0 * $dbu) / (800.0 * $dbu)}]]
  # No cell may lie under them, since its pins would lose their access.
  set under 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer_name ||
        [$box xMax] == [$die xMax]} {
      continue
    }
    foreach inst [$block getInsts] {
      set ibox [$inst getBBox]
      if {[[$inst getMaster] getType] ne "BLOCK" &&
          [$ibox xMin] < [$box xMax] && [$ibox xMax] > [$box xMin] &&
          [$ibox yMin] < [$box yMax] && [$ibox yMax] > [$box yMin]} {
        incr under
        puts "fill_halos: [$inst getName] ([[$inst getMaster] getName]) under [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  if {$under} {
    error "fill_halos: $under cells lie under the $layer_name obstructions"
  }
}

# The row just below the keep-out is trimmed to its west edge, so a strip of
# one row height under the keep-out holds no cell. A Metal2 obstruction
# there, 0.6 um clear of the row below, is left for the fill stage too.
proc fill_under_keepout {layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set keep ""
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer_name
        && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      set keep $box
    }
  }
  if {$keep eq ""} {
    error "fill_under_keepout: no keep-out obstruction on $layer_name"
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set x0 [expr {[$keep xMin] + round(0.5 * $dbu)}]
  set x1 [$core xMax]
  set y1 [$keep yMin]
  set y0 [expr {$y1 - $row_height + round(0.6 * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      error "fill_under_keepout: row [$row getName] lies under the strip below the keep-out"
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      error "fill_under_keepout: [$inst getName] lies in the strip below the keep-out"
    }
  }
  odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
  puts [format "fill under keep-out: %s obstruction %.2f x %.2f um" $layer_name \
          [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]]
}
