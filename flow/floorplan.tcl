# ============================================================================
# floorplan.tcl    Die, keep-out, rows, tracks and scan flops
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

# Netlist
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_libraries
read_verilog $build/synth.v
link_design $::env(DESIGN_NAME)
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ABC buffers go before sizing, so the area counts logic only.
if {$::env(REMOVE_ABC_BUFFERS)} {
  remove_buffers
}

# ============================================================================
# Die size
# ============================================================================

set cell_area  0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

set aspect     $::env(DIE_ASPECT_RATIO)
set margin     $::env(CORE_MARGIN)
set keep_w     $::env(KEEPOUT_WIDTH_FRACTION)
set keep_h     $::env(KEEPOUT_HEIGHT_FRACTION)
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite CoreSite]] ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# The core starts on the first site and row boundary past the margin, and
# the same margin is left at the top and east edges.
set core_x0 [expr {$site_width * ceil($margin / $site_width - 1e-9)}]
set core_y0 [expr {$row_height * ceil($margin / $row_height - 1e-9)}]

# The outline was frozen with the RTL, so the power sources of the sign-off
# configuration stay on the die's taps. The height holds whole rows between
# the margins, and the width follows the aspect ratio.
proc usable_area {rows} {
  global core_x0 core_y0 aspect keep_w keep_h site_width row_height
  set x0 $core_x0
  set y0 $core_y0
  set height [expr {$rows * $row_height + 2.0 * $y0}]
  set width  [expr {0.01 * round(100.0 * $aspect * $height)}]
  set sites  [expr {int(floor(($width - 2.0 * $x0) / $site_width))}]
  set x1     [expr {$x0 + $sites * $site_width}]
  set y1     [expr {$y0 + $rows * $row_height}]
  set keep_x0 [expr {$x0 + $site_width * floor(($width * (1.0 - $keep_w) - $x0) / $site_width)}]
  set keep_y0 [expr {$y0 + $row_height * floor(($height * (1.0 - $keep_h) - $y0) / $row_height)}]
  set usable [expr {($x1 - $x0) * ($y1 - $y0) - ($x1 - $keep_x0) * ($y1 - $keep_y0)}]
  return [list $usable $width $height $x1 $y1 $keep_x0 $keep_y0]
}

set rows [expr {round(($::env(DIE_HEIGHT) - 2.0 * $core_y0) / $row_height)}]
lassign [usable_area $rows] usable die_width die_height core_x1 core_y1 keep_x0 keep_y0
if {abs($die_height - $::env(DIE_HEIGHT)) > 0.005 || abs($die_width - $::env(DIE_WIDTH)) > 0.005} {
  error "floorplan: die $die_width x $die_height um is not the frozen $::env(DIE_WIDTH) x $::env(DIE_HEIGHT) um"
}

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site      CoreSite

# ============================================================================
# Keep-out
# ============================================================================

# Reserved for the converter-clock PLL. Its edges were snapped outward to
# the site and row grid, so no partial row or site is left beside it.
set keep_x1 $die_width
set keep_y1 $die_height

set keep_box [list \
  [expr {round($keep_x0 * $dbu)}] [expr {round($keep_y0 * $dbu)}] \
  [expr {round($keep_x1 * $dbu)}] [expr {round($keep_y1 * $dbu)}]]

odb::dbBlockage_create $block {*}$keep_box

foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer {*}$keep_box
  }
}

# Rows are trimmed to the keep-out's west edge, and rows that would keep no
# site are removed. The row just below it is trimmed as well, because its
# upper rail would lie half inside the keep-out and is cut away.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] >= [lindex $keep_box 1] && [$box xMax] > [lindex $keep_box 0]} {
    set name     [$row getName]
    set origin   [$row getOrigin]
    set orient   [$row getOrient]
    set spacing  [$row getSpacing]
    set count    [expr {([lindex $keep_box 0] - [lindex $origin 0]) / $spacing}]
    odb::dbRow_destroy $row
    if {$count > 0} {
      odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $count $spacing
    }
  }
}

source $::env(MAKE_TRACKS)

# Tie cells
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
  repair_tie_fanout -separation 5 [lindex [get_lib_pins */$tie] 0]
}

# ============================================================================
# Utilization
# ============================================================================

set core_box  [$block getCoreArea]
set core_area [expr {double([$core_box dx]) * [$core_box dy] / $dbu / $dbu}]
set keep_core [expr {($core_x1 - $keep_x0) * ($core_y1 - $keep_y0)}]
set start_utilization [expr {($cell_area + $macro_area) / ($core_area - $keep_core)}]

odb::dbDoubleProperty_create $block synth_cell_area_um2 $cell_area
odb::dbIntProperty_create    $block synth_cell_count    $cell_count

set report [open $build/reports/2_floorplan.rpt w]
puts $report [format "%-24s %12d"          "standard cells"    $cell_count]
puts $report [format "%-24s %12.0f um2"    "cell area"         $cell_area]
puts $report [format "%-24s %12.0f um2"    "macro area"        $macro_area]
puts $report [format "%-24s %7.2f x %7.2f um" "die"            $die_width $die_height]
puts $report [format "%-24s %12.4f"        "aspect ratio"      [expr {$die_width / $die_height}]]
puts $report [format "%-24s %7.2f x %7.2f um" "core"           [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
puts $report [format "%-24s %7.2f x %7.2f um" "keep-out"       [expr {$keep_x1 - $keep_x0}] [expr {$keep_y1 - $keep_y0}]]
puts $report [format "%-24s %12.0f um2"    "core less keep-out" [expr {$core_area - $keep_core}]]
puts $report [format "%-24s %11.2f %%"     "start utilization" [expr {100.0 * $start_utilization}]]
close $report
puts [exec cat $build/reports/2_floorplan.rpt]

# ============================================================================
# Scan flops
# ============================================================================

# scan_replace crashes on this kit once the power grid exists, so the flops
# are replaced here. A scan flop has two more pins than its twin, which
# swapMaster refuses, so each flop is rebuilt under its own name. SCE joins
# scan_en now and SCD is stitched after placement.
set scan_twin {
    sg13g2_dfrbpq_1    sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2    sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1     sg13g2_sdfrbp_1
    sg13g2_dfrbp_2     sg13g2_sdfrbp_2
}

set db      [ord::get_db]
set scan_en [$block findNet scan_en]
set swapped 0
set skipped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master_name]} {
    continue
  }
  set name [$inst getName]
  if {[string match -nocase "*spare*" $name]} {
    incr skipped
    continue
  }
  set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master_name]] "${name}_scan"]
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL"} {
      [$scan_flop findITerm [[$term getMTerm] getName]] connect [$term getNet]
    }
  }
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  [$scan_flop findITerm SCE] connect $scan_en
  incr swapped
}
puts "scan flops: $swapped replaced, $skipped spares left as they are"

write_db $build/2_floorplan.odb
