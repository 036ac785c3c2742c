# ============================================================================
# views.tcl    Hand-off views of the finished block
# ============================================================================

set step   $::env(VIEW_STEP)
set design $::env(DESIGN_NAME)
set views  $::env(VIEWS_DIR)
set work   $::env(VIEWS_WORK_DIR)

# The read-back steps run without the database, the last two in sta. sta
# keeps set_thread_count in its own namespace, and load.tcl calls it.
if {$step in {netlist liberty}} {
  interp alias {} set_thread_count {} sta::set_thread_count
}
source $::env(FLOW_DIR)/load.tcl
if {$step ni {lef netlist liberty}} {
  read_db $::env(VIEWS_FROM)/final.odb
}

# ============================================================================
# Abstract and netlist
# ============================================================================

# Antenna diodes stay in the netlist, because the SPEF holds their pins and
# drops the rest of a net's loads where one is missing (R14's views: 30
# partly annotated nets).
proc write_abstract {} {
  write_abstract_lef -bloat_occupied_layers $::views/$::design.lef

  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP_PRE ENDCAP_POST}} {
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
#
# The models are written without the driving cells (views.mk), which would
# leave each clock port with an ideal edge: since R38's tree stage the
# clk_core port drives 0.2 pF, and the slow model of R40 reached rsp_valid
# 0.110 ns ahead of its netlist. The clock ports therefore take the
# transition that their driving cell gives them at the corner, as the func
# constraints step measured it (write_constraints).
proc write_model {corner} {
  read_libraries
  read_spef $::views/${::design}_$corner.spef
  check_annotation
  read_sdc $::work/model.sdc
  source $::work/clock_port_slews.tcl
  if {![dict exists $::clock_port_slews $corner]} {
    error "model: no clock port transitions for $corner in clock_port_slews.tcl"
  }
  dict for {port edges} [dict get $::clock_port_slews $corner] {
    lassign $edges rise fall
    set_input_transition -rise $rise [get_ports $port]
    set_input_transition -fall $fall [get_ports $port]
    puts "model: $corner $port input transition rise $rise ns fall $fall ns"
  }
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
  foreach extra [lsort [glob -nocomplain $::env(FLOW_DIR)/sdc_mode/${::design}_${mode}_*.sdc]] {
    read_sdc $extra
  }
  write_sdc -no_timestamp $::views/${::design}_$mode.sdc
  if {$mode eq "func"} {
    write_clock_port_slews
  }
}

# Transition at each clock port with its driving cell, by corner, for the
# models (write_model)
proc write_clock_port_slews {} {
  set file [open $::work/clock_port_slews.tcl w]
  puts $file "# Written by flow/views.tcl (write_clock_port_slews) from the func constraints"
  puts $file "set ::clock_port_slews {}"
  sta::worst_slack_cmd max
  foreach clock [all_clocks] {
    set port [get_name $clock]
    if {[get_ports -quiet $port] eq ""} {
      error "views: clock $port has no port of its name"
    }
    set pin [sta::find_pin $port]
    foreach corner $::env(CORNERS) {
      set edges {}
      foreach edge {rise fall} {
        set worst ""
        foreach vertex [$pin vertices] {
          set text [$vertex slew_scenes_string $edge [list [sta::find_scene $corner]] max false 6]
          if {![string is double -strict $text]} {
            error "views: no $edge slew at $port for $corner"
          }
          if {$worst eq "" || $text > $worst} {
            set worst $text
          }
        }
        lappend edges $worst
      }
      puts $file "dict set ::clock_port_slews $corner $port [list $edges]"
      puts "views: $corner $port transition rise [lindex $edges 0] ns fall [lindex $edges 1] ns"
    }
  }
  close $file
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

# Latest and earliest arrival at VIEWS_ARC_PIN from clk_core
proc report_arc {label corner} {
  set pin $::env(VIEWS_ARC_PIN)
  set arrivals {}
  foreach delay {max min} {
    set times {}
    foreach edge {rise fall} {
      set path [find_timing_paths -from [get_clocks clk_core] -${edge}_to [get_ports $pin] \
                  -path_delay $delay -unconstrained]
      if {$path ne ""} {
        lappend times [get_property [lindex [get_property $path points] end] arrival]
      }
    }
    if {$times eq ""} {
      error "$label: no path from clk_core to $pin"
    }
    lappend arrivals [tcl::mathfunc::$delay {*}$times]
  }
  puts [format "%s: %s arc clk_core -> %s max %.3f ns min %.3f ns" $label $corner $pin {*}$arrivals]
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
  set_load 0.020 [get_ports $::env(VIEWS_ARC_PIN)]
  report_arc netlist $corner

  foreach mode $::env(VIEWS_MODES) {
    if {$mode ne "func"} {
      read_sdc $::views/${::design}_$mode.sdc
    }
    puts "netlist: ${::design}_$mode.sdc read"
  }
}

# The model is linked under a one-cell top and timed from clk_core to
# VIEWS_ARC_PIN with the load of the netlist check.
proc check_liberty {corner} {
  set pin $::env(VIEWS_ARC_PIN)
  set top [open $::work/arc_top.v w]
  puts $top "module arc_top (clk_core, $pin);"
  puts $top "  input clk_core;"
  puts $top "  output $pin;"
  puts $top "  $::design u_block (.clk_core(clk_core), .$pin\($pin\));"
  puts $top "endmodule"
  close $top

  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
  }
  read_liberty $::views/${::design}_$corner.lib
  read_verilog $::work/arc_top.v
  link_design arc_top
  set_load 0.020 [get_ports $pin]

  # The models carry no derates, and with an ideal clock OpenSTA takes the
  # model's clock tree latency off the arc. The top therefore takes from the
  # func SDC the clk_core clock with its latency, propagation and driving
  # cell, and the derates.
  set clock_commands {create_clock set_clock_latency set_propagated_clock set_driving_cell}
  set sdc [open $::views/${::design}_func.sdc]
  foreach line [split [read $sdc] "\n"] {
    set command [lindex [split $line] 0]
    if {$command eq "set_timing_derate" ||
        ($command in $clock_commands && [string match "*\{clk_core\}*" $line])} {
      eval $line
    }
  }
  close $sdc
  report_arc model $corner
}

switch $step {
  abstract  { write_abstract }
  spef      { write_parasitics $::env(VIEW_CORNER) }
  lib       { write_model $::env(VIEW_CORNER) }
  sdc       { write_constraints $::env(VIEW_MODE) }
  lef       { check_abstract }
  netlist   { check_netlist $::env(VIEW_CORNER) }
  liberty   { check_liberty $::env(VIEW_CORNER) }
  default   { error "views.tcl: unknown step $step" }
}
