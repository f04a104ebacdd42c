# SPARE CLOCK SOURCES
# A spare clock gate adds 0.33 to 0.43 ns at ss, so a register bank behind it must take the gate's
# clock from a net of its clock's tree that leads the registers' median by about that much, and not
# from a leaf net. For each spare gate this lists the nearest net that carries the rising edge with a
# lead in the gate's delay range, on the core tree, or on its lane's tree in a lane band, in the
# functional mode at ss.
set dbu [[ord::get_db_block] getDefUnits]
proc spare_sources {mux clock} {
    global sram_master spare_gate_lead_min spare_gate_lead_max
    set arrivals [lsort -real [lmap pin [all_registers -clock $clock -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $sram_master} continue
        clock_late $pin $clock
    }]]
    set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
    set sources {}
    set pending [list [list [[[[ord::get_db_block] findInst $mux.u_cell] findITerm X] getNet] 0]]
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net inverted
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![$iterm isInputSignal] || ![regexp {clkbuf|clkinv} $master] || [regexp {^(core_|sram_clock_)} [$inst getName]]} continue
            set output [cell_pin $inst 1]
            set flipped [expr {$inverted ^ [string match *clkinv* $master]}]
            lappend pending [list [$output getNet] $flipped]
            if {$flipped} continue
            set lead [expr {$median - [clock_late [get_pins [$inst getName]/[[$output getMTerm] getName]] $clock]}]
            if {$lead >= $spare_gate_lead_min && $lead <= $spare_gate_lead_max} {
                lappend sources [list [$output getNet] $lead $median]
            }
        }
    }
    return $sources
}
set source_sets [dict create core [spare_sources u_core_clock_mux core_clk]]
foreach lane {0 1 2 3} {
    dict set source_sets lane$lane [spare_sources u_lane${lane}_clock_mux lane${lane}_clk]
}

set spare_lines {}
foreach gate [[ord::get_db_block] getInsts] {
    if {![regexp "^${spare_prefix}_(\[a-z0-9\]+)_\\d+\$" [$gate getName] -> island] ||
        ![string match *sdlclkp* [[$gate getMaster] getName]]} continue
    set tree [expr {[regexp {^(lane\d)[we]$} $island -> lane] ? $lane : "core"}]
    lassign [[$gate findITerm CLK] getAvgXY] found x y
    set best ""
    set best_distance inf
    foreach entry [dict get $source_sets $tree] {
        lassign $entry net lead median
        lassign [nearest_net [list $net] $x $y] found distance pin_x pin_y
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list [$net getName] $lead $median $pin_x $pin_y]
        }
    }
    if {$best eq ""} {
        lappend spare_lines [format "Spare clock: %s of island %s has no net of the %s tree with a lead of %.2f to %.2f ns" \
            [$gate getName] $island $tree $spare_gate_lead_min $spare_gate_lead_max]
        continue
    }
    lassign $best name lead median pin_x pin_y
    lappend spare_lines [format "Spare clock: %s of island %s at %.0f %.0f um takes %s of the %s tree at %.0f %.0f um, %.0f um away, lead %.3f ns on the registers' median %.3f ns" \
        [$gate getName] $island [expr {$x / $dbu}] [expr {$y / $dbu}] $name $tree [expr {$pin_x / $dbu}] \
        [expr {$pin_y / $dbu}] [expr {$best_distance / $dbu}] $lead $median]
}
if {![llength $spare_lines]} { error "no spare clock gate in the layout" }
set channel [open $build/reports/${stage}_spare_clocks.rpt w]
foreach line $spare_lines {
    puts $channel $line
    puts $line
}
close $channel
