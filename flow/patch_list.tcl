# PATCH LIST
# The list is read by the same reader as the checks use, and turned into rows in file order of
# kind: spares, rewired pins, clock leaves.
source scripts/patch_list.tcl
proc read_patch_list {path} {
    set patch [patch_list::load $path $::spare_prefix]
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
# A net of the list is found by name. A clock leaf that the database lacks, as before the tree
# is built, is the net at the clock pin of the register that its clock row names. A new net is
# made only under the eco_ prefix. Every net that gains or loses a pin is returned, so that its
# wires can be routed again.
proc apply_patch_list {block rows} {
    set clock_registers {}
    foreach row $rows {
        if {[lindex $row 0] eq "clock"} { dict set clock_registers [lindex $row 1] [lindex $row 2] }
    }
    set changed {}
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
            $inst setDoNotTouch 0
        } else {
            set pins [lindex $row 2]
            if {[$inst isDoNotTouch]} { error "patch list: $name is marked do-not-touch" }
        }
        dict for {pin net_name} $pins {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} { error "patch list: $name has no pin $pin" }
            set net [$block findNet $net_name]
            if {$net eq "NULL" && [dict exists $clock_registers $net_name]} {
                set register [$block findInst [dict get $clock_registers $net_name]]
                if {$register eq "NULL"} { error "patch list: no register [dict get $clock_registers $net_name]" }
                set net [[$register findITerm CLK] getNet]
            }
            if {$net eq "NULL"} {
                if {![string match eco_* $net_name]} { error "patch list: no net $net_name" }
                set net [odb::dbNet_create $block $net_name]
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
    }
    return [lsort -unique $changed]
}
