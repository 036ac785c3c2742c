# ============================================================================
# pins.tcl    Port placement by edge
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
read_db $build/3_macros.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set halo  $::env(MACRO_HALO)

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Extent of the macros whose instance names match any of the patterns
proc macro_extent {patterns} {
  set box {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set b [$inst getBBox]
        if {$box eq {}} {
          set box [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
        } else {
          lassign $box x0 y0 x1 y1
          set box [list [expr {min($x0, [$b xMin])}] [expr {min($y0, [$b yMin])}] \
                        [expr {max($x1, [$b xMax])}] [expr {max($y1, [$b yMax])}]]
        }
      }
    }
  }
  if {$box eq {}} {
    error "no macro matches $patterns"
  }
  return $box
}

# ============================================================================
# Edge intervals
# ============================================================================

set keep_y0 [$die yMax]
foreach blockage [$block getBlockages] {
  set keep_y0 [expr {min($keep_y0, [[$blockage getBBox] yMin])}]
}

set tx_column     [macro_extent {*u_sram_tx*}]
set lb_column     [macro_extent {*u_sram_lb*}]
set north_rows    [macro_extent {*u_stat_store* *u_sram_coef*}]

# West pins sit in the middle band between the capture column and the north
# rows, where the pre-correctors and the command block are placed.
set west_y0       [expr {[um [lindex $tx_column 3]] + $halo}]
set west_y1       [expr {[um [lindex $north_rows 1]] - $halo}]

# Loopback comes in beside the loopback capture column, and the DAC outputs
# leave above it, below the keep-out.
set east_low_y0   [expr {[um [$core yMin]] + $halo}]
set east_low_y1   [expr {[um [lindex $lb_column 3]]}]
set east_high_y0  [expr {[um [lindex $lb_column 3]] + $halo}]
set east_high_y1  [expr {[um $keep_y0] - 30.0}]

set south_x0      [expr {[um [lindex $tx_column 2]] + $halo}]
set south_x1      [expr {[um [lindex $lb_column 0]] - $halo}]

#   edge     from             to               ports
set groups [list \
    left     $west_y0         $west_y1         {bb0_* bb1_* cmd_* rsp_* clk_core rst_core_n} \
    right    $east_low_y0     $east_low_y1     {orx_i* orx_q* orx_valid} \
    right    $east_high_y0    $east_high_y1    {dac0_* dac1_* orx_sel rst_conv_n} \
    bottom   $south_x0        $south_x1        {scan_* test_mode mbist_*} \
]

# ============================================================================
# Constraints
# ============================================================================

set placed {}
foreach {edge from to patterns} $groups {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  set_io_pin_constraint -pin_names $names -region [format "%s:%.2f-%.2f" $edge $from $to]
  lappend placed {*}$names
  puts [format "%-7s %8.2f to %8.2f um  %3d ports" $edge $from $to [llength $names]]
}

# The converter clock enters just below the keep-out, where the PLL will sit.
set clock_y [expr {[um $keep_y0] - 15.0}]
place_pin -pin_name clk_conv -layer $::env(IO_PLACER_H) -location [list [um [$die xMax]] $clock_y] \
  -pin_size {1.0 0.3} -force_to_die_boundary
lappend placed clk_conv

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
    error "port [$bterm getName] has no edge"
  }
}

place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -min_distance 2.0

write_db $build/4_pins.odb
