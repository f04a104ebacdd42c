# Each lane's pins span the middle of its own column, clock first as in the port list.
set lane_pitch 12.0
foreach lane {0 1 2 3} {
    set names [concat lane${lane}_clk [port_bits lane${lane}_data*] [port_bits lane${lane}_ctrl*] lane${lane}_valid]
    set center [expr {[lindex $column_x $lane] + $macro_width / 2}]
    place_row $names [expr {$center - $lane_pitch * ([llength $names] - 1) / 2}] $lane_pitch $die_y1
    set lane_end [expr {$center + $lane_pitch * ([llength $names] - 1) / 2}]
}

# The merged output and AHB-Lite share the rest of the north edge, east of lane 3.
set names [concat [port_bits out_data*] out_valid out_ready out_sof out_eol]
lappend names hclk hresetn hsel {*}[port_bits haddr*] {*}[port_bits htrans*] hwrite {*}[port_bits hsize*] \
    {*}[port_bits hburst*] {*}[port_bits hprot*] {*}[port_bits hwdata*] hready hreadyout hresp {*}[port_bits hrdata*]
set x0 [expr {$lane_end + 2 * $lane_pitch}]
set pitch [expr {($core_x1 - $x0) / [llength $names]}]
place_row $names $x0 $pitch $die_y1

# Core, reset and test pins enter from the south, under the central channel.
set names [concat core_clk rst_n scan_clk test_mode scan_en [port_bits scan_in*] [port_bits scan_out*]]
set south_pitch 10.0
place_row $names [expr {($core_x0 + $core_x1) / 2 - $south_pitch * ([llength $names] - 1) / 2}] $south_pitch 0
