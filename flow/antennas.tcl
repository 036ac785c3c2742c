# ============================================================================
# antennas.tcl    Antenna repair with the clock network held
# ============================================================================

# Antenna diodes may hang on clock nets: a diode changes no buffering, and
# the router's jumpers and diodes must reach every long net. R14's global
# routing stopped with ODB-0373 when repair_antennas met a clock net held by
# protect_clock_network, so the nets (not the clock gates) are released for
# the repair and held again after it.
proc repair_antennas_held {args} {
  set released {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend released $net
    }
  }
  set failed [catch {repair_antennas {*}$args} message options]
  foreach net $released {
    $net setDoNotTouch 1
  }
  puts "antenna repair: [llength $released] held nets released and held again"
  if {$failed} {
    return -options $options $message
  }
}
