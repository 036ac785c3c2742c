# Probe: routed and extracted delay on the worst routed paths, with each
# input net's routed length, its pins' bounding box and its capacitance
source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
load_stage $::env(GAP_STAGE)
set_propagated_clock [all_clocks]
set spef $::env(GAP_SPEF)
if {![file exists $spef]} {
  restore_cut_resistance
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
  adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
  write_spef $spef
}
if {$::env(GAP_MODE) eq "placement"} {
  estimate_parasitics -placement
} else {
  read_spef -corner slow $spef
}
proc netinfo {netname} {
  set net [[ord::get_db_block] findNet $netname]
  if {$net eq "NULL"} { return "net $netname not in odb" }
  set len -1
  set wire [$net getWire]
  if {$wire ne "NULL"} { catch {set len [expr {[$wire getLength] / 1000.0}]} }
  set hp -1
  catch {
    set box [$net getTermBBox]
    set hp [expr {([$box dx] + [$box dy]) / 1000.0}]
  }
  return [format "routed %.0f hpwl %.0f" $len $hp]
}
set paths [find_timing_paths -path_delay max -scenes slow -group_path_count $::env(GAP_PATHS) -endpoint_path_count 1 -sort_by_slack]
foreach path $paths {
  puts [format "PATH slack %.3f end %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  set prev 0
  foreach pt [get_property $path points] {
    set pin [get_property $pt pin]
    set arr [get_property $pt arrival]
    set info ""
    if {[get_property $pin direction] eq "input"} {
      set info [netinfo [get_full_name [get_nets -of_objects $pin]]]
    }
    puts [format "  %7.3f %+6.3f %-62s %s" $arr [expr {$arr - $prev}] [get_full_name $pin] $info]
    set prev $arr
  }
}
