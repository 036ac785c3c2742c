set design hakeon_iqc
set views $::env(VIEWS_DIR)
set corner $::env(CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty $lib }
read_verilog $views/$design.v
link_design $design
read_spef $views/${design}_$corner.spef
read_sdc $views/${design}_shift.sdc
puts "scan_en $corner shift: setup"
report_checks -from [get_ports scan_en] -path_delay max -format end -group_path_count 3 -digits 3
puts "scan_en $corner shift: hold"
report_checks -from [get_ports scan_en] -path_delay min -format end -group_path_count 3 -digits 3
report_checks -from [get_ports scan_en] -path_delay max -digits 3
