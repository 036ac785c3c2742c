# ============================================================================
# pdn.tcl    Power grid, SRAM straps and TopMetal2 taps
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
read_db $build/4_pins.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Standard-cell grid
# ============================================================================

# TopMetal1 runs north to the die edge, where the taps land on it. The
# keep-out's obstructions cut every strap that would enter it.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -spacing 33.8 -offset 20.0 -extend_to_boundary
add_pdn_stripe  -grid core -layer TopMetal2 -width 6.0 -pitch 75.6 -spacing 31.8 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ============================================================================
# SRAM grid
# ============================================================================

# The SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4 stripes across
# their full height. Metal5 crosses them and joins TopMetal1 above.
define_pdn_grid -name sram -macro -grid_over_boundary -voltage_domains CORE \
  -cells {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
add_pdn_stripe  -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -spacing 8.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ============================================================================
# TopMetal2 taps
# ============================================================================

# Each rail is fed from the chip's TopMetal2 ring at five points: three on
# the south edge and two on the north edge west of the keep-out. A tap is a
# TopMetal2 pin over the end of a TopMetal1 strap of its net, with the same
# via array as a strap crossing.
set die       [$block getDieArea]
set tm1       [[ord::get_db_tech] findLayer TopMetal1]
set tm2       [[ord::get_db_tech] findLayer TopMetal2]
set tap_depth [expr {round(6.0 * $dbu)}]
set keep_x0   [$die xMax]
foreach blockage [$block getBlockages] {
  set keep_x0 [expr {min($keep_x0, [[$blockage getBBox] xMin])}]
}

proc strap_ends {net edge} {
  set die [[ord::get_db_block] getDieArea]
  set ends {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $::tm1 || [$box isVia]} {
        continue
      }
      if {($edge eq "south" && [$box yMin] == [$die yMin]) ||
          ($edge eq "north" && [$box yMax] == [$die yMax])} {
        lappend ends $box
      }
    }
  }
  return $ends
}

proc crossing_via {net} {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL" &&
          [[$box getBlockVia] getBottomLayer] eq $::tm1 &&
          [[$box getBlockVia] getTopLayer] eq $::tm2} {
        return [$box getBlockVia]
      }
    }
  }
  error "no TopMetal1 to TopMetal2 via on [$net getName]"
}

proc nearest_strap {ends x} {
  set best {}
  foreach box $ends {
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$best eq {} || abs($centre - $x) < abs([lindex $best 1] - $x)} {
      set best [list $box $centre]
    }
  }
  return $best
}

# Tap positions as fractions of the die width (south) or of the width west
# of the keep-out (north).
set taps {
    south  {0.167 0.500 0.833}
    north  {0.250 0.750}
}

set width [$die dx]
foreach net_name {VDD VSS} {
  set net   [$block findNet $net_name]
  set via   [crossing_via $net]
  set swire [lindex [$net getSWires] 0]
  # pdngen leaves a pin at every strap end on the die edge. Only the taps
  # may feed the grid, so those pins are removed.
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial

  foreach {edge fractions} $taps {
    set ends [strap_ends $net $edge]
    foreach fraction $fractions {
      if {$edge eq "south"} {
        set x [expr {[$die xMin] + $fraction * $width}]
        set y0 [$die yMin]
        set y1 [expr {$y0 + $tap_depth}]
      } else {
        set x [expr {[$die xMin] + $fraction * ($keep_x0 - [$die xMin])}]
        set y1 [$die yMax]
        set y0 [expr {$y1 - $tap_depth}]
      }
      lassign [nearest_strap $ends $x] strap centre
      if {$strap eq {}} {
        error "no TopMetal1 strap of $net_name reaches the $edge edge"
      }
      set x0 [expr {$centre - $tap_depth / 2}]
      set x1 [expr {$centre + $tap_depth / 2}]

      odb::dbSBox_create $swire $tm2 $x0 $y0 $x1 $y1 STRIPE
      odb::dbSBox_create $swire $via $centre [expr {($y0 + $y1) / 2}] STRIPE
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $tm2 $x0 $y0 $x1 $y1
      $pin setPlacementStatus FIRM
      puts [format "tap %-3s %-5s %9.3f um" $net_name $edge [expr {double($centre) / $dbu}]]
    }
  }
}

# ============================================================================
# Checks
# ============================================================================

# Cells are not placed yet, so only the grid and the macros are checked.
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning
}

write_db $build/5_pdn.odb
