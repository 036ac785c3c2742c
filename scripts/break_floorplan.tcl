# ============================================================================
# break_floorplan.tcl    Deliberately wrong floorplan for check_floorplan
# ============================================================================

read_db $::env(BUILD_DIR)/8_dpl.odb

set block [ord::get_db_block]
set die   [$block getDieArea]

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

write_db $::env(BUILD_DIR)/bad/8_dpl.odb
