# ============================================================================
# finish.tcl    Filler cells, metal fill and final views
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
load_stage $::env(FINISH_FROM)
set_propagated_clock [all_clocks]

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
density_fill -rules $::env(PLATFORM_DIR)/fill.json

# The fill ignores the keep-out's blockages, so its shapes there are taken
# out again.
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
  set keep [$blockage getBBox]
  foreach fill [$block getFills] {
    set rect [$fill getRect]
    if {[$rect xMax] > [$keep xMin] && [$rect xMin] < [$keep xMax] &&
        [$rect yMax] > [$keep yMin] && [$rect yMin] < [$keep yMax]} {
      odb::dbFill_destroy $fill
      incr removed
    }
  }
}
puts "fill: $removed shapes removed from the keep-out"
global_connect

write_db      $build/final.odb
write_def     $build/final.def
write_verilog $build/final.v
