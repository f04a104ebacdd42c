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
        if {[$inst getRegion] eq "NULL" && [regexp $pattern [$inst getName]]} {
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
# The channels are 94.7 um wide. Every unit with a region sits in a band above or below a macro
# column, so that the channels' crossings of the bands stay
# free for the buffers of the nets along them. The pacer trades about 256 nets of configuration,
# fullness and events with the register file, so both sit in the north band, the register file
# under the AHB-Lite pins and the pacer east of channel 2. The pacer keeps a street from the
# channel, where its nets from the register file cross the channel's own. The deskew unit sits in the gap among
# the stores, and the parameter rewrite with the framer, which takes its words. The stores' own
# logic is left to placement.
set gap_box [list [expr {$row2_top + $macro_halo}] [expr {$row1_y - $macro_halo}]]
set north_box [list [expr {$row1_top + $macro_halo}] $core_y1]
set south_box [list $core_y0 [expr {[dict get $row_y 1] - $macro_halo}]]
proc over_column {column {from 0.0} {to 1.0}} {
    global column_x macro_width
    list [expr {[lindex $column_x $column] + $from * $macro_width}] [expr {[lindex $column_x $column] + $to * $macro_width}]
}
set region [fence register_file [lindex [over_column 1] 0] [lindex $north_box 0] [lindex [over_column 1] 1] [lindex $north_box 1]]
fill_region $region {^u_regs\.}
set region [fence pacer [expr {[lindex [over_column 2] 0] + $pacer_inset}] [lindex $north_box 0] [lindex [over_column 2] 1] [lindex $north_box 1]]
fill_region $region {^u_pacer\.}
set region [fence deskew [lindex [over_column 1 0.5] 0] [lindex $gap_box 0] [lindex [over_column 1] 1] [lindex $gap_box 1]]
fill_region $region {^u_deskew\.}
set region [fence framer [lindex [over_column 3] 0] [lindex $gap_box 0] [expr {$core_x1 - $framer_region_width}] [lindex $gap_box 1]]
fill_region $region {^u_(framer|rewrite)\.}
