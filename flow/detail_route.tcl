set timing_corners {slow fast}
source flow/setup.tcl
read_db $build/5_1_global_route.odb
hook_design_settings
set ::clock_tree_built 1
set ::lane_reserve 1
source flow/modes.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
source flow/sram_inputs.tcl

# DETAILED ROUTE
read_guides $build/5_1_global_route.guide
detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
hook_finish_route

# CHECKS
set route_violations [detailed_route_num_drvs]
puts "Routing: $route_violations violations after detailed routing"
check_antennas -report_file $build/reports/antenna_route.rpt

write_db $build/5_2_route.odb
write_def $build/5_2_route.def
