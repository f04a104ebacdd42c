# CLOCK PATHS
# The cells from a clock's mux to a sink, each with its kind and the late arrival at ss of the clock's
# rising source edge at its output. A path's stages are the mux, the tree, a tap, trims, an SRAM
# branch, the gate, the subtree beneath the gate, the leaf cell and the leaf wire.
proc clock_cell_kind {inst_name master below_gate} {
    if {[string match *clock_mux* $inst_name]} { return mux }
    if {[string match *sdlclkp* $master]} { return gate }
    if {[regexp {^core_(tap_)?trim|^lane_trim|^sram_clock_(eco_)?delay} $inst_name]} { return trim }
    if {[regexp {^core_gate_tap|^core_tap_(input|repeater)} $inst_name]} { return tap }
    if {[string match sram_clock_* $inst_name]} { return branch }
    if {[string match scan_clk_* $inst_name]} { return scan }
    if {$below_gate} { return subtree }
    return tree
}

# Gives a list of {cell master kind arrival} from the mux to the sink's driver, and the sink's own
# arrival last as {pin - wire arrival}.
proc clock_path_stages {pin_name clock} {
    set block [ord::get_db_block]
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} { error "no pin $pin_name" }
    set cells {}
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        lappend cells [list $inst [$driver getMTerm]]
        if {[string match *clock_mux* [$inst getName]]} break
        set iterm NULL
        foreach input [$inst getITerms] {
            set name [[$input getMTerm] getName]
            if {[$input isInputSignal] && $name in {A CLK A0}} {
                set iterm $input
                break
            }
        }
        if {$iterm eq "NULL"} break
    }
    set stages {}
    set below_gate 0
    foreach entry [lreverse $cells] {
        lassign $entry inst mterm
        set master [[$inst getMaster] getName]
        set kind [clock_cell_kind [$inst getName] $master $below_gate]
        if {$kind eq "gate"} { set below_gate 1 }
        set arrival [clock_late [get_pins [$inst getName]/[$mterm getName]] $clock]
        lappend stages [list [$inst getName] [regsub {^sky130_fd_sc_hd__} $master ""] $kind $arrival]
    }
    if {[llength $stages]} {
        set last [lindex $stages end]
        lset stages end 2 leaf
        if {[lindex $last 2] in {gate mux}} { lset stages end 2 [lindex $last 2] }
    }
    set arrival [clock_late [get_pins $pin_name] $clock]
    lappend stages [list $pin_name - wire $arrival]
    return $stages
}

# Lines that give each stage's delay and the sum by kind
proc clock_path_lines {pin_name clock indent} {
    set lines {}
    set previous 0.0
    set sums {}
    foreach stage [clock_path_stages $pin_name $clock] {
        lassign $stage name master kind arrival
        set delay [expr {$arrival - $previous}]
        set previous $arrival
        if {![dict exists $sums $kind]} { dict set sums $kind 0.0 }
        dict set sums $kind [expr {[dict get $sums $kind] + $delay}]
        lappend lines [format "%s%-8s %-12s %7.3f %7.3f  %s" $indent $kind $master $delay $arrival $name]
    }
    set split [join [lmap {kind delay} $sums { format "%s %.3f" $kind $delay }] ", "]
    lappend lines "${indent}by kind: $split"
    return $lines
}

# A cell with a connected output
proc driven {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 1 }
    }
    return 0
}

# The register clock pins beneath a cell of a tree, through its buffers, inverters, delay cells and
# gates, and the number of gates on the way
proc registers_beneath {inst_name} {
    set block [ord::get_db_block]
    set pins {}
    set gates 0
    set pending [list [$block findInst $inst_name]]
    while {[llength $pending]} {
        set pending [lassign $pending inst]
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach iterm [[$output getNet] getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                set master [[$load getMaster] getName]
                if {[regexp {clkbuf|clkinv|clkdlybuf|sdlclkp} $master]} {
                    if {[string match *sdlclkp* $master]} { incr gates }
                    lappend pending $load
                } elseif {[regexp {__(inv|buf|diode)_\d+$} $master] && ![driven $load]} {
                    # Antenna repair can hang a diode or a load cell with a free output on a tap net.
                    continue
                } else {
                    lappend pins [get_pins [$load getName]/[[$iterm getMTerm] getName]]
                }
            }
        }
    }
    list $pins $gates
}
