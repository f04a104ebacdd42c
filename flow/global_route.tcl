set timing_corners {slow fast}
source flow/setup.tcl
read_db $build/4_cts.odb
hook_design_settings
set block [ord::get_db_block]
set ::clock_tree_built 1
set ::lane_reserve 1
source flow/modes.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/legalize.tcl

# LAYER ADJUSTMENTS
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

source flow/sram_inputs.tcl

# GLOBAL ROUTE
global_route -congestion_report_file $build/reports/congestion.rpt -verbose

# REPAIR
# Wires are now estimated from their routes, so setup and hold are repaired once more at both
# corners, and the changed nets are routed again.
estimate_parasitics -global_routing
global_route -start_incremental
with_test_ports_free { repair_design -slew_margin $route_slew_margin }
repair_timing -setup -setup_margin $setup_margin {*}$hook_setup_options
with_gray_buses_open { repair_timing -hold -hold_margin $hold_margin {*}$hook_hold_options }
# The slack beyond the setup margin goes to smaller cells, for area and power.
repair_timing -recover_power 100 -setup_margin $setup_margin
legalize
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt
check_placement

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
check_placement
check_antennas -report_file $build/reports/antenna_global_route.rpt

# RESULTS
estimate_parasitics -global_routing
set stage global_route
source flow/report_timing.tcl
source flow/report_clocks.tcl
write_guides $build/5_1_global_route.guide
write_db $build/5_1_global_route.odb
write_def $build/5_1_global_route.def
