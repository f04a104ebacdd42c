source flow/setup.tcl
read_db $build/2_floorplan.odb
hook_design_settings
source flow/constraints.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_routing_layers -signal $signal_layers -clock $clock_layers

# CHANNEL MOUTHS
# Every route between band N and the channels passes the channel mouths. The soft blockages keep
# cells out of the mouths themselves, and partial blockages around them keep the cells near them
# sparse. They serve the placer alone and go again afterwards, because taps lie under them.
set partial_blockages {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    set margin [expr {round($mouth_margin * $dbu)}]
    set partial [odb::dbBlockage_create $block [$box xMin] [expr {[$box yMin] - $margin}] \
        [$box xMax] [expr {[$box yMax] + $margin}]]
    $partial setMaxDensity $mouth_density
    lappend partial_blockages $partial
}

# GLOBAL PLACEMENT
# A block that sets global_place_resize_overflow keeps the placer's own repair passes only at or under
# that overflow, and 0 leaves the netlist to the placement stage's repairs.
set resize_options {}
if {[info exists global_place_resize_overflow]} {
    set resize_options [list -keep_resize_below_overflow $global_place_resize_overflow]
}
global_placement -timing_driven -density $place_density {*}$resize_options

foreach blockage $partial_blockages {
    odb::dbBlockage_destroy $blockage
}
write_db $build/3_1_global_place.odb
write_def $build/3_1_global_place.def
