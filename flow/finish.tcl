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
global_connect

write_db      $build/final.odb
write_def     $build/final.def
write_verilog $build/final.v
