# ============================================================================
# fastroute.tcl    Global routing layers and capacity
# ============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Clock nets stay on Metal3 to Metal5, whose resistance the clock-tree
# estimate assumes.
set_routing_layers -clock Metal3-$::env(MAX_ROUTING_LAYER)

# Metal2 carries the cell pin escapes, so it gets the largest reduction.
# Metal3 at 0.50 left overflows at the mouths of the TX SRAM pin channels.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Gcells that a global route may leave over before detailed routing; R08's
# routed layout started from a route without overflow.
set ::grt_max_overflow 100

# Gcells left overflowing by the last global route, counted from its
# congestion report. The report is deleted before each route, since the
# router writes none when nothing overflows.
proc route_overflow {report} {
  if {![file exists $report]} {
    return 0
  }
  set count 0
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $file
  return $count
}

# Above the limit the stage stops, after writing its database under another
# name for study.
proc check_route_overflow {report stage} {
  set count [route_overflow $report]
  puts "global route: $count gcells overflow (limit $::grt_max_overflow)"
  if {$count > $::grt_max_overflow} {
    write_db $::build/${stage}_overflow.odb
    error "global route overflows in $count gcells, over the limit of $::grt_max_overflow; see $report and ${stage}_overflow.odb"
  }
}
