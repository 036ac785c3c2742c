# ============================================================================
# macros.tcl    SRAM placement in the capture columns and north rows
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
read_db $build/2_floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set site  [[lindex [$block getRows] 0] getSite]

set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_x0    [expr {double([$core xMin]) / $dbu}]
set core_y0    [expr {double([$core yMin]) / $dbu}]
set core_y1    [expr {double([$core yMax]) / $dbu}]
set die_x1     [expr {double([$die xMax]) / $dbu}]

set halo        $::env(MACRO_HALO)
set channel     $::env(MACRO_CHANNEL)
set back_gap    $::env(MACRO_BACK_GAP)
set row_gap     $::env(MACRO_ROW_GAP)
set east_margin $::env(MACRO_EAST_MARGIN)

# ============================================================================
# Macros by wrapper and master
# ============================================================================

# Every pin of these SRAMs is on the bottom edge in R0, so MX turns the pin
# row to the north. Each slot pairs two macros with their pins facing across
# one channel. The STAT macros sit inside the statistics store, one for each
# generate index.
#   instance                          master                              region  slot  orient
set plan {
    u_sram_tx0l                       RM_IHPSG13_2P_256x32_c2_bm_bist     west    0     MX
    u_sram_tx0h                       RM_IHPSG13_2P_256x32_c2_bm_bist     west    1     R0
    u_sram_tx1l                       RM_IHPSG13_2P_256x32_c2_bm_bist     west    2     MX
    u_sram_tx1h                       RM_IHPSG13_2P_256x32_c2_bm_bist     west    3     R0
    u_sram_lb0l                       RM_IHPSG13_2P_256x32_c2_bm_bist     east    0     MX
    u_sram_lb0h                       RM_IHPSG13_2P_256x32_c2_bm_bist     east    1     R0
    u_sram_lb1l                       RM_IHPSG13_2P_256x32_c2_bm_bist     east    2     MX
    u_sram_lb1h                       RM_IHPSG13_2P_256x32_c2_bm_bist     east    3     R0
    u_stat_store*g_macro*0*u_sram      RM_IHPSG13_1P_256x48_c2_bm_bist     north   0     R0
    u_stat_store*g_macro*1*u_sram      RM_IHPSG13_1P_256x48_c2_bm_bist     north   1     R0
    u_sram_coef0                      RM_IHPSG13_1P_256x32_c2_bm_bist     north   2     R0
    u_stat_store*g_macro*2*u_sram      RM_IHPSG13_1P_256x48_c2_bm_bist     inner   0     MX
    u_stat_store*g_macro*3*u_sram      RM_IHPSG13_1P_256x48_c2_bm_bist     inner   1     MX
    u_sram_coef1                      RM_IHPSG13_1P_256x32_c2_bm_bist     inner   2     MX
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}

proc find_macro {wrapper master} {
  set found {}
  foreach inst $::macros {
    if {[string match "*${wrapper}?u_macro" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro inside $wrapper, found [llength $found]"
  }
  set inst [lindex $found 0]
  if {[[$inst getMaster] getName] ne $master} {
    error "[$inst getName] is a [[$inst getMaster] getName], expected $master"
  }
  return $inst
}

if {[llength $macros] != [expr {[llength $plan] / 5}]} {
  error "the netlist holds [llength $macros] macros, the plan places [expr {[llength $plan] / 5}]"
}

# ============================================================================
# Positions
# ============================================================================

# Macros stacked from the south edge round up and those hung from the north
# edge round down, so rounding never narrows a channel.
proc snap {value origin pitch direction} {
  set steps [expr {($value - $origin) / $pitch}]
  if {$direction eq "up"} {
    set steps [expr {ceil($steps - 1e-6)}]
  } else {
    set steps [expr {floor($steps + 1e-6)}]
  }
  return [expr {$origin + $pitch * $steps}]
}

proc macro_size {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

set column_top [dict create west $core_y0 east $core_y0]
# The north rows start clear of the west core edge, so that the west channel
# has an exit on both sides.
set north_x    [expr {$core_x0 + $::env(MACRO_NORTH_OFFSET)}]
set inner_x    [expr {$core_x0 + $::env(MACRO_NORTH_OFFSET)}]

foreach {wrapper master_name region slot orient} $plan {
  set inst [find_macro $wrapper $master_name]
  lassign [macro_size [$inst getMaster]] width height

  switch $region {
    west - east {
      if {$slot == 0} {
        set y $core_y0
      } else {
        set y [expr {[dict get $column_top $region] + ($slot % 2 ? $channel : $back_gap)}]
      }
      if {$region eq "west"} {
        set x $core_x0
      } else {
        set x [expr {$die_x1 - $east_margin - $width}]
      }
    }
    north {
      set x $north_x
      set y [expr {$core_y1 - $height}]
      set north_x [expr {$north_x + $width + $row_gap}]
    }
    inner {
      set x $inner_x
      set y [expr {$core_y1 - 2 * $height - $channel}]
      set inner_x [expr {$inner_x + $width + $row_gap}]
    }
  }

  set x [snap $x $core_x0 $site_width down]
  set y [snap $y $core_y0 $row_height [expr {$region in {west east} ? "up" : "down"}]]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  dict set column_top $region [expr {$y + $height}]
  $inst setPlacementStatus FIRM
  puts [format "%-28s %-4s %9.3f %9.3f" [$inst getName] $orient $x $y]
}

# ============================================================================
# Rows under the macros
# ============================================================================

cut_rows -halo_width_x $halo -halo_width_y $halo

write_db $build/3_macros.odb
