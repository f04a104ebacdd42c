source flow/setup.tcl
read_db $build/3_place.odb
hook_design_settings
set block [ord::get_db_block]
set mode shift
source flow/constraints.tcl

# SHIFT MODE
estimate_parasitics -placement
source flow/checks.tcl
report_checks -path_delay min_max -group_path_count 5 -endpoint_path_count 1 -digits 3 > $build/reports/shift_timing.rpt
puts "Shift mode: constraints read and timed"
