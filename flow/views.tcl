# ============================================================================
# views.tcl    Hand-off views of the finished block
# ============================================================================

set step   $::env(VIEW_STEP)
set design $::env(DESIGN_NAME)
set views  $::env(VIEWS_DIR)
set work   $::env(VIEWS_WORK_DIR)

# The read-back steps run without the database, the last two in sta.
if {$step ni {lef netlist liberty}} {
  source $::env(FLOW_DIR)/load.tcl
  read_db $::env(VIEWS_FROM)/final.odb
}

# ============================================================================
# Abstract and netlist
# ============================================================================

proc write_abstract {} {
  write_abstract_lef -bloat_occupied_layers $::views/$::design.lef

  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP_PRE ENDCAP_POST}} {
        lappend physical [$master getName]
      }
    }
  }
  puts "netlist: removed masters [lsort $physical]"
  write_verilog -remove_cells $physical $::views/$::design.v
}

# ============================================================================
# Parasitics
# ============================================================================

proc write_parasitics {corner} {
  restore_cut_resistance
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)

  set scale $::env(VIEW_RC_SCALE)
  adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
  write_spef $::work/${::design}_$corner.spef
}

# ============================================================================
# Timing model
# ============================================================================

# Only the corner's own Liberty is loaded. With several corners the model of
# the fast corner takes the slow corner's clock-to-output delays.
proc write_model {corner} {
  read_libraries
  read_spef $::views/${::design}_$corner.spef
  check_annotation
  read_sdc $::work/model.sdc
  write_timing_model -library_name ${::design}_$corner -cell_name $::design \
    $::views/${::design}_$corner.lib
}

# ============================================================================
# Constraints
# ============================================================================

# The mode's SDC is read with every corner's parasitics and written back with
# its reference pins, variables and sourced files resolved.
proc write_constraints {mode} {
  read_libraries
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::views/${::design}_$corner.spef
    check_annotation
  }
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_DIR)/sdc/${::design}_$mode.sdc
  write_sdc -no_timestamp $::views/${::design}_$mode.sdc
}

# ============================================================================
# Read-back
# ============================================================================

proc check_abstract {} {
  read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
  read_lef $::views/$::design.lef
  set master [[ord::get_db] findMaster $::design]
  if {$master eq "NULL"} {
    error "$::design.lef holds no macro $::design"
  }

  set layers {}
  foreach obstruction [$master getObstructions] {
    dict incr layers [[$obstruction getTechLayer] getName]
  }
  puts [format "lef: %s %.2f x %.2f um, %d pins" $::design \
    [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] \
    [llength [$master getMTerms]]]
  puts "lef: obstructions by layer $layers"
}

# The netlist is linked with the corner's Liberty and parasitics, timed in
# the func mode, and then given the other modes' SDCs, so that a name that
# matches nothing shows.
proc check_netlist {corner} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
  }
  read_verilog $::views/$::design.v
  link_design $::design
  read_spef $::views/${::design}_$corner.spef
  check_annotation

  read_sdc $::views/${::design}_func.sdc
  puts [format "netlist: %s func worst setup %.3f ns, worst hold %.3f ns" $corner \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  foreach mode $::env(VIEWS_MODES) {
    if {$mode ne "func"} {
      read_sdc $::views/${::design}_$mode.sdc
    }
    puts "netlist: ${::design}_$mode.sdc read"
  }
}

# The model is linked under a one-cell top, and the arc from clk_core to
# VIEWS_ARC_PIN is reported with the top's load on the pin.
proc check_liberty {} {
  set pin $::env(VIEWS_ARC_PIN)
  set top [open $::work/arc_top.v w]
  puts $top "module arc_top (clk_core, $pin);"
  puts $top "  input clk_core;"
  puts $top "  output $pin;"
  puts $top "  $::design u_block (.clk_core(clk_core), .$pin\($pin\));"
  puts $top "endmodule"
  close $top

  read_liberty $::views/${::design}_$::env(VIEW_CORNER).lib
  read_verilog $::work/arc_top.v
  link_design arc_top
  set_load 0.020 [get_ports $pin]
  report_edges -from u_block/clk_core -to u_block/$pin
}

switch $step {
  abstract  { write_abstract }
  spef      { write_parasitics $::env(VIEW_CORNER) }
  lib       { write_model $::env(VIEW_CORNER) }
  sdc       { write_constraints $::env(VIEW_MODE) }
  lef       { check_abstract }
  netlist   { check_netlist $::env(VIEW_CORNER) }
  liberty   { check_liberty }
  default   { error "views.tcl: unknown step $step" }
}
