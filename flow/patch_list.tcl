# PATCH LIST
# The list is read by the same reader as the checks use, and turned into rows in file order of
# kind: spares, rewired pins, clock leaves.
source scripts/patch_list.tcl
proc read_patch_list {path} {
    set patch [patch_list::load $path $::spare_prefix $::spare_islands]
    set rows {}
    dict for {instance spare} [dict get $patch spares] {
        lappend rows [list spare $instance [dict get $spare cell] [dict get $spare pins]]
    }
    dict for {key rewire} [dict get $patch rewires] {
        lassign $key instance pin
        lappend rows [list rewire $instance [dict create $pin [dict get $rewire net]]]
    }
    dict for {net clock} [dict get $patch clocks] {
        lappend rows [list clock $net [dict get $clock register]]
    }
    return $rows
}

# CONNECTIONS
# A net of the list is found by name. A clock net that the database lacks, as before the tree
# is built, is the net at the clock pin of the register that its clock row names. That register
# is on the net or beneath it in the tree, as for a spare clock gate fed from a net above the
# leaves. A new net is made only under the eco_ prefix. Every row is checked before any pin is
# moved, so that a list refused on one row leaves the database as it was.
proc clock_nets_above {net} {
    set names {}
    while {$net ne "NULL" && [llength $names] < 64} {
        lappend names [$net getName]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {clkbuf|clkinv|clkdlybuf|__buf_|__inv_} [[[$driver getInst] getMaster] getName]]} break
        set net NULL
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
    return $names
}

proc patch_list_moves {block rows} {
    set clock_registers {}
    foreach row $rows {
        if {[lindex $row 0] ne "clock"} continue
        lassign $row -> net_name register_name
        set register [$block findInst $register_name]
        if {$register eq "NULL"} { error "patch list: no register $register_name of the clock row of $net_name" }
        set clock_pin [$register findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
            error "patch list: register $register_name of the clock row of $net_name has no clock net"
        }
        set net [$block findNet $net_name]
        if {$net ne "NULL" && $net_name ni [clock_nets_above [$clock_pin getNet]]} {
            error "patch list: register $register_name of the clock row of $net_name is on [[$clock_pin getNet] getName]"
        }
        dict set clock_registers $net_name [$clock_pin getNet]
    }

    set moves {}
    foreach row $rows {
        lassign $row kind name
        if {$kind eq "clock"} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "patch list: no instance $name" }
        if {$kind eq "spare"} {
            set cell sky130_fd_sc_hd__[lindex $row 2]
            set pins [lindex $row 3]
            if {![string match "${::spare_prefix}_*" $name]} { error "patch list: $name is not a spare" }
            if {[[$inst getMaster] getName] ne $cell} { error "patch list: $name is a [[$inst getMaster] getName], not a $cell" }
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && ![dict exists $pins $pin]} {
                    error "patch list: pin $pin of $name is not listed"
                }
            }
        } else {
            set pins [lindex $row 2]
            if {[$inst isDoNotTouch]} { error "patch list: $name is marked do-not-touch" }
        }
        dict for {pin net_name} $pins {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} { error "patch list: $name has no pin $pin" }
            set net [$block findNet $net_name]
            if {$net eq "NULL" && [dict exists $clock_registers $net_name]} {
                set net [dict get $clock_registers $net_name]
            }
            if {$net eq "NULL" && ![string match eco_* $net_name]} { error "patch list: no net $net_name" }
            lappend moves [list $kind $inst $iterm $net_name $net]
        }
    }

    # DRIVERS
    # Every new net needs exactly one driver among the listed pins, and an output moved onto a net
    # must not meet a driver that stays there.
    set moved {}
    set drivers {}
    set new_loads {}
    foreach move $moves {
        lassign $move kind inst iterm net_name net
        dict set moved $iterm 1
        if {[$iterm isOutputSignal]} {
            dict lappend drivers $net_name "[$inst getName] [[$iterm getMTerm] getName]"
        } elseif {$net eq "NULL"} {
            dict incr new_loads $net_name
        }
    }
    foreach move $moves {
        lassign $move kind inst iterm net_name net
        if {$net ne "NULL"} continue
        if {![dict exists $drivers $net_name]} { error "patch list: new net $net_name has no driver in the list" }
        if {![dict exists $new_loads $net_name]} { error "patch list: new net $net_name has no load in the list" }
    }
    dict for {net_name names} $drivers {
        if {[llength $names] > 1} { error "patch list: net $net_name gets [llength $names] drivers, [join $names {, }]" }
        set net [$block findNet $net_name]
        if {$net eq "NULL" && [dict exists $clock_registers $net_name]} { set net [dict get $clock_registers $net_name] }
        if {$net eq "NULL"} continue
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && ![dict exists $moved $other]} {
                error "patch list: [lindex $names 0] would drive $net_name, which [[$other getInst] getName] [[$other getMTerm] getName] drives"
            }
        }
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                error "patch list: [lindex $names 0] would drive $net_name, which port [$port getName] drives"
            }
        }
    }
    return $moves
}

# The checks alone, for a stage that must refuse a list before it starts.
proc check_patch_list {block rows} {
    patch_list_moves $block $rows
    return
}

# Every net that gains or loses a pin is returned, so that its wires can be routed again.
proc apply_patch_list {block rows} {
    set moves [patch_list_moves $block $rows]
    set changed {}
    foreach move $moves {
        lassign $move kind inst iterm net_name net
        if {$kind eq "spare"} { $inst setDoNotTouch 0 }
        if {$net eq "NULL"} {
            set net [$block findNet $net_name]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
        }
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            if {[$old getName] eq [$net getName]} continue
            if {[string match "${::spare_prefix}_*_low" [$old getName]]} { $old setDoNotTouch 0 }
            lappend changed [$old getName]
            $iterm disconnect
        }
        $iterm connect $net
        lappend changed [$net getName]
    }
    return [lsort -unique $changed]
}
