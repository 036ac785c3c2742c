source $::env(FLOW_DIR)/load.tcl
read_db $::build/14_eco.odb
# tie_supplies as written in eco_signoff.tcl, taken from the file
set file [open $::env(FLOW_DIR)/eco_signoff.tcl]
set all [read $file]
close $file
set start [string first "proc tie_supplies" $all]
set end [string first "\n\}\n" $all $start]
eval [string range $all $start [expr {$end + 2}]]
if {[catch {tie_supplies "bad input (VSS left out of ECO_SUPPLY_PINS)"} message]} {
  puts "tie_supplies failed as it should: $message"
} else {
  puts "tie_supplies passed a bad input"
}
