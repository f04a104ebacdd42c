# BANDS
set row2_top [expr {[dict get $row_y 1] + $macro_height}]
set north_band [list $row1_top $core_y1]
set gap_band [list $row2_top $row1_y]
set south_band [list $core_y0 [dict get $row_y 1]]
proc band_middle {band} {
    expr {([lindex $band 0] + [lindex $band 1]) / 2.0}
}
proc span_pitch {count span} {
    global lane_pin_margin
    expr {min(10.0, floor(($span - 2 * $lane_pin_margin) / ($count - 1) * 10) / 10.0)}
}

proc fence {name x0 y0 x1 y1} {
    global block dbu
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    return $region
}
proc fill_region {region pattern} {
    global block region_logic_depth
    set members 0
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            $region addInst $inst
            incr members
        }
    }
    if {$members == 0} { error "no instance matches $pattern for region [$region getName]" }
    incr members [add_region_cone $region $region_logic_depth]
    puts "Region [$region getName]: $members instances"
}

# LANE RECEIVERS
# Each receiver, both ends of its elastic buffer and its clock mux stand at the lane's own pins on the
# west edge, so that the lane tree stays short for the input hold window. Lanes 1 and 2 share the
# gap with a street between them for the islands and buffers of the gap.
set gap_middle [band_middle $gap_band]
set lane_boxes [list \
    [list $core_x0 [expr {$row1_top + $macro_halo}] [expr {$core_x0 + $lane_region_width}] $core_y1] \
    [list $core_x0 [expr {$gap_middle + $lane_street / 2}] [expr {$core_x0 + 2 * $lane_region_width}] [expr {$row1_y - $macro_halo}]] \
    [list $core_x0 [expr {$row2_top + $macro_halo}] [expr {$core_x0 + 2 * $lane_region_width}] [expr {$gap_middle - $lane_street / 2}]] \
    [list $core_x0 $core_y0 [expr {$core_x0 + $lane_region_width}] [expr {[dict get $row_y 1] - $macro_halo}]]]
foreach lane {0 1 2 3} {
    set region [fence lane${lane}_band {*}[lindex $lane_boxes $lane]]
    fill_region $region "^u_lane${lane}_(rx|clock_mux)\\."
}

# FRAMER OUTPUT
# out_ready comes 5.8 ns into the cycle and reaches the output registers' load enable, the FIFO pop
# and the credit count, which stand at the east end of the gap beside the output pins.
set region [fence framer_output [expr {$core_x1 - $framer_region_width}] [expr {$gap_middle - $framer_region_height / 2}] \
    $core_x1 [expr {$gap_middle + $framer_region_height / 2}]]
fill_region $region {^u_framer\.(out_\w+_q|pending_q|credit_q|fifo_(head|tail|count)_q)}

# UNITS IN THE BANDS
# The channels are 94.7 um wide and keep the SRAMs' own registers and drivers. The framer, the pacer
# with the parameter rewrite and the deskew unit sit in the gap, between the lane receivers and the
# output pins, each above a macro column so that the channels' crossings of the gap stay free for
# the buffers of the nets along them. The register file sits under the AHB-Lite pins.
set gap_box [list [expr {$row2_top + $macro_halo}] [expr {$row1_y - $macro_halo}]]
set region [fence framer [lindex $column_x 3] [lindex $gap_box 0] [expr {$core_x1 - $framer_region_width}] [lindex $gap_box 1]]
fill_region $region {^u_framer\.}
set region [fence pacer [lindex $column_x 2] [lindex $gap_box 0] [expr {[lindex $column_x 2] + $macro_width}] [lindex $gap_box 1]]
fill_region $region {^u_(pacer|rewrite)\.}
set region [fence deskew [expr {[lindex $column_x 1] + $macro_width / 2}] [lindex $gap_box 0] \
    [expr {[lindex $column_x 1] + $macro_width}] [lindex $gap_box 1]]
fill_region $region {^u_deskew\.}
set region [fence register_file [expr {$die_x1 / 2 - $register_region_width / 2}] [expr {$row1_top + $macro_halo}] \
    [expr {$die_x1 / 2 + $register_region_width / 2}] $core_y1]
fill_region $region {^u_regs\.}
