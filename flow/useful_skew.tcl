# ============================================================================
# useful_skew.tcl    Delay cells ahead of the clock pins of named registers
# ============================================================================

# Run R38's ECO rounds left setup missing only on the aligner's four gain
# shifts (u_capture_reader/u_aligner/shift_k*, 20 registers, -0.20 to
# -0.69 ns after round 0): each register takes gain_shift of the sum of
# two msb_index searches, about 7 ns of logic in 35 stages that sizing
# does not shorten, while the paths out of them had +0.34 ns and hold into
# them +0.45 ns at the fast corner. A delay cell ahead of their clock pins
# moves that slack across (unrouted trial, sg13g2_dlygate4sd3_1: -0.071 ns
# into them, -0.419 ns out of them), and the round's slow-stage step and
# sizing then work on the paths out of them, which run through chains of
# sg13g2_buf_1 (runs/r38_clock_root.rst, section 4).
#
# For each pattern, the clock pins of the registers that match it are
# grouped by the leaf net that clocks them, and each group gets one delay
# cell and one buffer ahead of it, placed at the mean of its registers. The leaf net is freed
# for the insertion only and held again, and the new net and cell are
# held, so that repair leaves them alone. The tree stage (flow/cts.tcl)
# runs it once the tree is built, ahead of its repair, and legalizes them.

set ::useful_skew_count 0

# The instance that drives the net on a pin
proc driver_instance {pin} {
  set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $drivers] != 1} {
    error "useful skew: [llength $drivers] drivers on the net of [get_full_name $pin]"
  }
  return [get_cells -of_objects [lindex $drivers 0]]
}

proc insert_useful_skew {patterns cell buffer} {
  if {[llength $patterns] == 0} {
    return 0
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inserted 0
  foreach pattern $patterns {
    set registers [get_cells -quiet $pattern]
    if {[llength $registers] == 0} {
      error "useful skew: no register matches $pattern"
    }
    set groups [dict create]
    foreach pin [get_pins -of_objects $registers -filter "name == CLK"] {
      dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
    }
    if {[dict size $groups] == 0} {
      error "useful skew: no clock pin on the registers of $pattern"
    }
    dict for {net_name pins} $groups {
      set x 0.0
      set y 0.0
      foreach pin $pins {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] inst_x inst_y
        set x [expr {$x + $inst_x}]
        set y [expr {$y + $inst_y}]
      }
      set x [expr {$x / [llength $pins] / $dbu}]
      set y [expr {$y / [llength $pins] / $dbu}]
      set net [get_nets $net_name]
      set db_net [sta::sta_to_db_net $net]
      set held [$db_net isDoNotTouch]
      $db_net setDoNotTouch 0
      # The delay cell's drive is weak, so a buffer drives the clock pins
      # (sign-off: clock-pin slew at most 150 ps at the typical corner), and
      # the delay cell drives that buffer alone.
      # insert_buffer may add a number to the names it is given, so each new
      # cell is found as the driver of the net it made.
      set name useful_skew_$::useful_skew_count
      set first [lindex $pins 0]
      insert_buffer -buffer_cell $buffer -net $net -load_pins $pins -location [list $x $y] \
        -buffer_name ${name}_drive -net_name ${name}_drive_net
      set drive [driver_instance $first]
      insert_buffer -buffer_cell $cell -net $net -load_pins [get_pins -of_objects $drive -filter "direction == input"] \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net
      set delay [driver_instance [get_pins -of_objects $drive -filter "direction == input"]]
      $db_net setDoNotTouch $held
      foreach new_cell [list $delay $drive] {
        set new_inst [sta::sta_to_db_inst $new_cell]
        if {[[$new_inst getMaster] getName] ni [list $cell $buffer]} {
          error "useful skew: [$new_inst getName] is not a new $cell or $buffer"
        }
        $new_inst setDoNotTouch 1
        foreach iterm [$new_inst getITerms] {
          if {[$iterm isOutputSignal]} {
            [$iterm getNet] setDoNotTouch 1
          }
        }
      }
      set name [get_full_name $delay]
      puts [format "useful skew: %s (%s) and %s (%s) ahead of %d clock pins of %s on %s at %.1f, %.1f um" \
              $name $cell [get_full_name $drive] $buffer [llength $pins] $pattern $net_name $x $y]
      incr ::useful_skew_count
      incr inserted
    }
  }
  return $inserted
}
