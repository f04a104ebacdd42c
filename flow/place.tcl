source flow/setup.tcl
read_db $build/3_2_scan.odb
hook_design_settings
source flow/constraints.tcl
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# HIGH-FANOUT NETS
# The resets reach thousands of registers. Each net of more loads than the threshold, clocks aside,
# gets a tree by location from its driver.
source flow/fanout_tree.tcl
source flow/legalize.tcl
set dbu [$block getDefUnits]
set wide_nets {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set inst [$driver getInst]
    if {[is_repeater $inst] || [regexp {clock_mux|sdlclkp} "[$inst getName] [[$inst getMaster] getName]"]} continue
    lassign [repeated_loads $net] loads inverted_loads
    if {[llength $loads] + [llength $inverted_loads] > $fanout_tree_threshold} {
        lappend wide_nets $net
    }
}
foreach net $wide_nets {
    set box [[[$net getFirstOutput] getInst] getBBox]
    build_fanout_tree $net fanout[lsearch $wide_nets $net] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]
}

# TIE CELLS
# Synthesis gives each constant one tie cell for the whole die, whose weak output then broke the
# slew limit on a net across the die. Each load gets a tie cell of its own beside it.
foreach tie_pin $tie_pins {
    repair_tie_fanout -separation $tie_separation $tie_pin
}

# PORT BUFFERS
# Every port that switches gets a buffer of its own between it and the logic.
buffer_ports -inputs -outputs
global_connect

# GRAY BUSES
# With the guard on, repair leaves the pointer buses of the elastic buffers unbuffered, so that
# every bit keeps its own short wire between the two ends of the buffer. Each synchronizer bit is
# tied straight to its pointer register, and the register's other loads, the buffer's own logic and
# the scan link, move behind a buffer of their own.
if {$gray_bus_guard} {
    set synchronizer_bits {}
    foreach inst [$block getInsts] {
        if {[regexp {^(u_lane\d_rx)\.u_(w|r)ptr_sync\.meta_q\\?\[(\d)\\?\]} [$inst getName] -> rx side bit]} {
            dict set synchronizer_bits $rx.$side.$bit [$inst findITerm D]
        }
    }
    set guarded 0
    foreach inst [$block getInsts] {
        if {![regexp {^(u_lane\d_rx)\.(w|r)\w+_pointer_q\\?\[(\d)\\?\](\$\S*)?$} [$inst getName] -> rx side bit]} continue
        if {![dict exists $synchronizer_bits $rx.$side.$bit]} { error "no synchronizer bit for [$inst getName]" }
        set sync [dict get $synchronizer_bits $rx.$side.$bit]
        set net [[$inst findITerm Q] getNet]
        set old_net [$sync getNet]
        if {$old_net ne $net} {
            $sync disconnect
            $sync connect $net
            # Buffers left without a load on the old branch go.
            while {$old_net ne "NULL" && $old_net ne $net && [llength [$old_net getITerms]] == 1} {
                set driver [[$old_net getFirstOutput] getInst]
                if {![regexp {__(buf|inv|clkbuf)_} [[$driver getMaster] getName]]} break
                set upstream [[$driver findITerm A] getNet]
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $old_net
                set old_net $upstream
            }
        }
        set others [lmap iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || $iterm eq $sync} continue
            set iterm
        }]
        if {[llength $others]} {
            set split [odb::dbInst_create $block [[ord::get_db] findMaster $gray_bus_split_buffer] gray_split$guarded]
            set split_net [odb::dbNet_create $block gray_split_net$guarded]
            [$split findITerm A] connect $net
            [$split findITerm X] connect $split_net
            foreach iterm $others {
                $iterm disconnect
                $iterm connect $split_net
            }
            $split setLocation {*}[$inst getLocation]
            $split setPlacementStatus PLACED
        }
        incr guarded
    }
    if {$guarded != 32} { error "the Gray-bus guard found $guarded pointer bits, not 32" }
    foreach net [gray_bus_nets] { $net setDoNotTouch 1 }
    global_connect
    puts "Gray buses: $guarded pointer nets kept from repair"
}

# REPAIR
# Timing repair also sizes and removes buffers on paths that meet, so slew and load are repaired again after it.
estimate_parasitics -placement
with_test_ports_free { repair_design }
repair_timing -setup -setup_margin $setup_margin
with_test_ports_free { repair_design }

# DETAILED PLACEMENT
# Legalizing and the swaps of improve_placement move cells far from some loads, so limits are repaired
# once more on the legal placement and the new buffers are legalized.
if {$region_join} { join_regions }
detailed_placement
improve_placement
estimate_parasitics -placement
with_test_ports_free { repair_design }
if {$region_join} { join_regions }
detailed_placement
check_placement

# RESULTS
estimate_parasitics -placement
source flow/report_timing.tcl
write_db $build/3_place.odb
write_def $build/3_place.def
write_verilog $build/3_place.v

# CHECKS
source flow/checks.tcl
source flow/check_chains.tcl
