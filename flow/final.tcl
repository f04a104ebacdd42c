source flow/setup.tcl
read_db $build/5_3_eco.odb
hook_design_settings
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# FILL
filler_placement $fill_cells
global_connect
check_placement

# CHECKS
set stage final
source flow/check_chains.tcl
set antenna_violations [check_antennas -report_file $build/reports/antenna_final.rpt]
drt::check_drc -output_file $build/reports/final_drc.rpt
set channel [open $build/reports/final_drc.rpt]
set drc_markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
set wiring_faults [hook_wiring_faults]
foreach net {VDD VSS} {
    check_power_grid -net $net
}
check_name_clashes

# RESULTS
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $build/6_final.v
puts "Final: $drc_markers DRC markers, $antenna_violations antenna violations, $wiring_faults wiring faults"
