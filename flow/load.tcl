# ============================================================================
# load.tcl    Database, libraries and constraints for a stage
# ============================================================================

set_thread_count $::env(NUM_CORES)

set build $::env(BUILD_DIR)

proc read_libraries {} {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_constraints {} {
  foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  # The platform's RC comes from a correlation on small designs, where
  # Metal5 is sparse: it gives Metal5 0.086 fF/um, and R26's routed block
  # extracted 0.218 fF/um there, so that the global-route estimate was 1.8 ns
  # short of the routed block's slack. The flow's own fit replaces it.
  source $::env(FLOW_DIR)/wire_rc.tcl
}

# The flow's RC settings leave smaller via resistances in the database than
# the technology LEF states, so the cut layers get the LEF values back before
# extraction.
proc restore_cut_resistance {} {
  set tech  [ord::get_db_tech]
  set layer NULL
  set file  [open $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef]
  foreach line [split [read $file] "\n"] {
    regsub {#.*} $line {} line
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer [$tech findLayer $name]
    } elseif {[regexp {^\s*END\s} $line]} {
      set layer NULL
    } elseif {$layer ne "NULL" && [$layer getType] eq "CUT" &&
              [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      $layer setResistance $ohms
      puts "extraction: [$layer getName] $ohms ohm a cut"
    }
  }
  close $file
}

# Stage database with its timing views
proc load_stage {name} {
  read_db $::build/$name.odb
  read_libraries
  set_dont_use $::env(DONT_USE_CELLS)
  read_constraints
}

proc write_stage {name} {
  write_db $::build/$name.odb
}

# Slack by clock at the slow corner, worst paths and design rules
proc report_stage_timing {name} {
  set reports $::build/reports
  estimate_parasitics -placement

  set summary [open $reports/${name}_timing.rpt w]
  foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
    set worst [get_property [find_timing_paths -path_delay max -path_group $clock -scenes slow] slack]
    set total 0.0
    set count 0
    foreach end [find_timing_paths -path_delay max -path_group $clock -scenes slow \
                   -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
      set total [expr {$total + [get_property $end slack]}]
      incr count
    }
    puts $summary [format "%-10s WNS %8.3f ns  TNS %10.3f ns  %6d failing endpoints" $clock $worst $total $count]
  }
  close $summary
  puts [exec cat $reports/${name}_timing.rpt]

  report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} \
    -format full_clock_expanded > $reports/${name}_worst_paths.rpt
  report_checks -path_delay min -scenes fast -group_path_count 5 \
    -format full_clock_expanded > $reports/${name}_worst_hold_paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${name}_drv.rpt
  report_design_area
}

# ============================================================================
# Clock network during repair
# ============================================================================

# Only the tree stage builds and balances clocks. Every later repair must
# leave clock gates and clock nets alone: R08's repair at global routing
# cloned the BIST clock gate and left the clone driving 263 fF unbuffered.
proc protect_clock_network {} {
  set gates 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr gates
    }
  }
  set nets [sta::find_all_clk_nets]
  foreach net $nets {
    $net setDoNotTouch 1
  }
  puts "clock network held: $gates clock gates, [llength $nets] clock nets"
}

# ============================================================================
# Parasitics
# ============================================================================

# A net that the SPEF leaves unannotated is timed as a bare pin by OpenSTA,
# with no warning at report time. Every loaded net must carry parasitics,
# so the stage stops on the first one that does not. Drivers of nets with
# no load (open SRAM ports, spare outputs) are listed by OpenSTA too and
# are skipped.
proc check_annotation {} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set missing {}
  set drivers 0
  foreach line [split $text "\n"] {
    if {[regexp {^Found (\d+) } $line -> count]} {
      continue
    }
    if {![regexp {^ (\S+)$} $line -> pin_name]} {
      continue
    }
    incr drivers
    set pin [get_pins -quiet $pin_name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $pin_name] ne ""} {
      # OpenSTA alone takes no port in get_nets -of_objects; a port's net
      # carries its name.
      set net [get_nets -quiet $pin_name]
      if {$net eq ""} {
        lappend missing "$pin_name (port net not found)"
        continue
      }
    } else {
      lappend missing "$pin_name (not found)"
      continue
    }
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend missing $pin_name
    }
  }
  if {$drivers == 0 && ![regexp {Found 0 unannotated} $text]} {
    error "parasitics: annotation report not understood"
  }
  foreach name $missing {
    puts "parasitics: unannotated loaded net at $name"
  }
  if {[llength $missing] > 0} {
    error "parasitics: [llength $missing] loaded nets without parasitics"
  }
  puts "parasitics: every loaded net annotated ($drivers unloaded drivers skipped)"
}

proc read_parasitics {base} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner ${base}_$corner.spef
    check_annotation
  }
}
