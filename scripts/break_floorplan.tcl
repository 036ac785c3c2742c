# ============================================================================
# break_floorplan.tcl    Deliberately wrong floorplan for check_floorplan
# ============================================================================

set block_file [expr {[info exists ::env(BREAK_FINAL)] && $::env(BREAK_FINAL) ? "final" : "8_dpl"}]
read_db $::env(BUILD_DIR)/$block_file.odb

set block [ord::get_db_block]
set die   [$block getDieArea]

# Decap and the spare groups of the first column go, on the finished layout
if {$block_file eq "final"} {
  set spare_x [expr {[$die xMin] + round(1.5 * $::env(SPARE_PITCH) * [$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match sg13g2_decap* [[$inst getMaster] getName]] ||
        ([string match spare_* $name] && [lindex [$inst getLocation] 0] < $spare_x)} {
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
    }
  }
}

foreach inst [$block getInsts] {
  if {[string match "*u_sram_coef0?u_macro" [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$die xMax] - [[$inst getMaster] getWidth] - 20000}] \
                      [expr {[$die yMax] - [[$inst getMaster] getHeight] - 20000}]
  }
  if {[string match "*u_sram_tx0l?u_macro" [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
  }
}

write_db $::env(BUILD_DIR)/bad/$block_file.odb
