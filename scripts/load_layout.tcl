source flow/settings.tcl
set_thread_count $thread_count

# LIBRARIES
# Both corners are timed in one session. The SRAM has a typical view only, which serves both, and
# the flow's run-time copies of its views are read.
set sram_dir $::env(FLOW_BUILD)/lib
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_dir/$sram_master.lef
define_corners $slow_corner $fast_corner
foreach corner [list $slow_corner $fast_corner] lib [list $slow_lib $fast_lib] {
    read_liberty -corner $corner $lib
    read_liberty -corner $corner $sram_dir/$sram_master.lib
}

# LAYOUT
foreach name {CHECK_DEF CHECK_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
set layout $::env(CHECK_DEF)
set report_file $::env(CHECK_REPORT)
if {![file readable $layout]} { error "no layout at $layout" }
file mkdir [file dirname $report_file]
read_def $layout
set block [ord::get_db_block]

# MODES
# Shift mode gets a scene at each corner beside the functional ones. A constraint that matches
# nothing stops the report, as it stops the flow.
set ::clock_tree_built 1
set sram_library [get_name [lindex [get_libs *$sram_master*] 0]]
foreach mode {func shift} {
    set_mode $mode
    if {$mode eq "shift"} {
        foreach corner [list $slow_corner $fast_corner] {
            define_scene shift_$corner -mode shift -liberty [list [get_name [lindex [get_libs *$corner] 0]] $sram_library]
        }
    }
    with_output_to_variable sdc_messages { read_sdc constraints/$mode.sdc }
    if {[regexp {\[(WARNING|ERROR) STA-} $sdc_messages]} {
        puts -nonewline $sdc_messages
        error "constraints/$mode.sdc names objects that the layout lacks"
    }
}
set_mode func
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# PARASITICS
# A routed layout is extracted with the kit's maximum RC rules for the slow corner and its minimum
# RC rules for the fast one, as sign-off does. A layout without wires gets the placement estimate.
set routed_nets 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { incr routed_nets }
}
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
if {$routed_nets == 0 && [info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED) eq "1"} {
    error "$layout has no routing, and this report is made from the routed layout"
}
set spef_base [file rootname $report_file]
set routed_spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set estimated {}
if {$routed_nets == 0 && $routed_spef ne ""} {
    # A patched copy of a routed layout, without its wires, is timed as a metal-only fix would be.
    # CHECK_SPEF names the routed layout's SPEF at the slow and the fast corner. The nets whose pins
    # differ from it, which the fix would route again, are cut out of it and keep the placement
    # estimate, like new nets. Names are compared without their escapes.
    if {[llength $routed_spef] != 2} {
        error "CHECK_SPEF names [llength $routed_spef] files, not the SPEF of the slow and the fast corner"
    }
    set layout_terms [dict create]
    foreach net [$block getNets] {
        set terms [lmap iterm [$net getITerms] { string map {\\ {}} "[[$iterm getInst] getName]:[[$iterm getMTerm] getName]" }]
        foreach bterm [$net getBTerms] { lappend terms [string map {\\ {}} [$bterm getName]] }
        dict set layout_terms [string map {\\ {}} [$net getName]] [lsort $terms]
    }
    estimate_parasitics -placement
    foreach {corner rules} [list $slow_corner max $fast_corner min] spef $routed_spef {
        if {![file readable $spef]} { error "no SPEF at $spef" }
        set channel [open $spef]
        set text [read $channel]
        close $channel
        set start [string first "\n*D_NET " $text]
        if {$start < 0} { error "$spef has no nets" }
        set names [dict create]
        foreach {-> index name} [regexp -all -line -inline {^(\*\d+) (\S+)$} [string range $text 0 $start]] {
            dict set names $index [string map {\\ {}} $name]
        }
        set kept {}
        set estimated {}
        foreach section [lrange [split [string map [list "\n*D_NET " \x01] [string range $text $start end]] \x01] 1 end] {
            regexp {^\S+} $section name
            if {[dict exists $names $name]} { set name [dict get $names $name] }
            set terms {}
            foreach {-> term} [regexp -all -line -inline {^\*[IP] (\S+)} $section] {
                if {[regexp {^(\*\d+)(:.*)?$} $term -> index pin] && [dict exists $names $index]} {
                    set term [dict get $names $index]$pin
                }
                lappend terms [string map {\\ {}} $term]
            }
            if {[dict exists $layout_terms $name] && [dict get $layout_terms $name] eq [lsort $terms]} {
                lappend kept "*D_NET $section"
            } else {
                lappend estimated $name
            }
        }
        set channel [open ${spef_base}_$rules.spef w]
        puts -nonewline $channel [string range $text 0 $start][join $kept \n]
        close $channel
        foreach scene [get_scenes *$corner] {
            read_spef -corner [get_name $scene] ${spef_base}_$rules.spef
        }
    }
    set parasitics "routed layout's SPEF ([join [lmap spef $routed_spef { file tail $spef }] {, }]) less [llength $estimated] nets whose pins differ, which keep the placement estimate like new nets"
} elseif {$routed_nets == 0} {
    estimate_parasitics -placement
    set parasitics "placement estimate (the layout has no routing)"
} else {
    foreach {corner rules} [list $slow_corner max $fast_corner min] {
        set rules_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
        if {![file readable $rules_file]} { error "no extraction rules at $rules_file" }
        extract_parasitics -ext_model_file $rules_file
        write_spef ${spef_base}_$rules.spef
        foreach scene [get_scenes *$corner] {
            read_spef -corner [get_name $scene] ${spef_base}_$rules.spef
        }
    }
    set parasitics "extracted from $routed_nets routed nets (kit rules: max RC at $slow_corner, min RC at $fast_corner)"
}
if {$routed_nets > 0 || $routed_spef ne ""} {
    # Unused outputs, such as each SRAM's dout0 and spare carry outputs, have no wires, so only a
    # driver with loads must be annotated. The estimate skips nets that a mode holds constant, so a
    # net cut out of the SPEF may stay bare when both modes hold it, such as a leaf of the scan
    # enable tree or the tie net of a spare island.
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation -> bare partial]} {
        error "unreadable parasitic annotation report"
    }
    set missing {}
    set held 0
    foreach line [split $annotation \n] {
        if {![regexp {^\s+(\S+)$} $line -> name]} continue
        set pattern [string map {[ \\[ ] \\] * \\* ? \\?} $name]
        set pin [get_pins -quiet $pattern]
        if {![llength $pin]} { set pin [get_ports -quiet $pattern] }
        if {![llength $pin]} { error "unannotated driver $name is neither a pin nor a port" }
        set net [get_nets -quiet -of_objects $pin]
        if {$net in {"" NULL} || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} continue
        if {[string map {\\ {}} [get_full_name $net]] in $estimated} {
            set values {}
            foreach mode {func shift} {
                set_mode $mode
                with_output_to_variable constant { report_constant $pin }
                if {![regexp -line {^\S+ ([01X])( |$)} $constant -> value]} { error "unreadable constant report of $name" }
                lappend values $value
            }
            set_mode func
            if {"X" ni $values} {
                incr held
                continue
            }
        }
        lappend missing $name
    }
    if {[llength $missing] || $partial > 0} {
        error "[llength $missing] loaded drivers and $partial partly extracted drivers lack parasitics, for example [lindex $missing 0]"
    }
    puts "Parasitics: $bare drivers without parasitics, [expr {$held ? "$held of them loaded but held constant in both modes" : "none of them loaded"}]"
}
puts "Parasitics: $parasitics"

# CLOCK ARRIVALS
# Early and late arrival of the rising edge of a clock at a pin, in one scene.
proc clock_arrivals {pin clock scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
    set pattern [format {\(%s \^\) r (\S+):(\S+) f (\S+):(\S+)} $clock]
    if {![regexp $pattern $text -> rise_early rise_late fall_early fall_late]} {
        return {}
    }
    list $rise_early $rise_late $fall_early $fall_late
}
