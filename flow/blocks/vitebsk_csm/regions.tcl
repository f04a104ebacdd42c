# Capture, packing and both ends of each elastic buffer stay in the north band under the lane's own
# pins, with the lane's clock mux, so that the lane clock tree stays short for the input hold window.
# Left out, the packing and read multiplexers sat in the channel mouth below and overflowed global
# routing there.
set band_bottom [expr {$row1_top + $macro_halo}]
foreach lane {0 1 2 3} {
    set region [odb::dbRegion_create $block lane${lane}_band]
    $region setRegionType INCLUSIVE
    set x0 [expr {[lindex $column_x $lane] - $channel / 2}]
    set x1 [expr {[lindex $column_x $lane] + $macro_width + $channel / 2}]
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($band_bottom * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($core_y1 * $dbu)}]
    set members 0
    foreach inst [$block getInsts] {
        if {[string match "u_lane${lane}_rx.*" [$inst getName]] || [string match "u_lane${lane}_clock_mux.*" [$inst getName]]} {
            $region addInst $inst
            incr members
        }
    }
    if {$members == 0} { error "no instance of lane $lane for its region" }
    incr members [add_region_cone $region $region_logic_depth]
    puts "Lane $lane region: $members instances"
}

# out_ready comes 5.8 ns into the cycle and reaches the output registers' load enable, the FIFO pop
# and the credit count. These stay at the top of channel 4, the free corner nearest the output
# pins. Without a region, placement drew them toward the read multiplexer in channel 3, up to
# 1,500 um from the pin.
set region [odb::dbRegion_create $block framer_output]
$region setRegionType INCLUSIVE
set x0 [expr {[lindex $column_x 3] + $macro_width + $macro_halo}]
set y1 [expr {$row1_top - $macro_halo}]
odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round(($y1 - $framer_region_height) * $dbu)}] \
    [expr {round(($x0 + $framer_region_width) * $dbu)}] [expr {round($y1 * $dbu)}]
set members 0
foreach inst [$block getInsts] {
    if {[regexp {^u_framer\.(out_\w+_q|pending_q|credit_q|fifo_(head|tail|count)_q)} [$inst getName]]} {
        $region addInst $inst
        incr members
    }
}
if {$members == 0} { error "no output register of the framer for its region" }
incr members [add_region_cone $region $region_logic_depth]
puts "Framer output region: $members instances"
