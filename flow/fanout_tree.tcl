# NETLIST HELPERS
proc is_repeater {inst} {
    expr {![is_spare $inst] && [regexp {__(clk)?(buf|inv|dlygate|clkdlybuf|dlymetal)[a-z0-9]*_[0-9]+$} [[$inst getMaster] getName]]}
}
# Spare cells carry no function, so clock, scan and repair work passes over them.
proc is_spare {inst} {
    string match "${::spare_prefix}_*" [$inst getName]
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}
proc place_at {inst x y} {
    set dbu [[ord::get_db_block] getDefUnits]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}
proc centre_of {iterms} {
    set dbu [[ord::get_db_block] getDefUnits]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}

# A netlist reader refuses a cell that has the name of a net, so every stage that adds cells ends
# with this check.
proc check_name_clashes {} {
    set block [ord::get_db_block]
    set net_names {}
    foreach net [$block getNets] {
        dict set net_names [$net getName] 1
    }
    set clashes [lmap inst [$block getInsts] {
        if {[dict exists $net_names [$inst getName]]} { $inst getName } else continue
    }]
    if {[llength $clashes]} {
        error "[llength $clashes] cells have the name of a net: [lrange $clashes 0 4]"
    }
}

# The loads reached from a net through repeaters, as {plain inverted repeaters}.
proc repeated_loads {net} {
    set loads {}
    set inverted_loads {}
    set repeaters {}
    set pending [list $net 0]
    while {[llength $pending]} {
        set pending [lassign $pending net inverted]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                lappend repeaters $inst
                lappend pending [output_net $inst] [expr {$inverted ^ [regexp {inv_[0-9]+$} [[$inst getMaster] getName]]}]
            } elseif {$inverted} {
                lappend inverted_loads $iterm
            } else {
                lappend loads $iterm
            }
        }
    }
    list $loads $inverted_loads $repeaters
}

# FANOUT TREES
# Repair strings buffers along a net of thousands of loads, one after the other, so such nets get
# a tree by location instead. The repeaters already on the net are taken off, loads behind an odd
# number of its inverters share one new inverter, leaf buffers drive clusters of nearby loads, and
# each level above groups a few buffers of the one below in bins twice as wide, so that no net of
# the tree spans much more than its bin. The root sits at (x, y).
proc build_fanout_tree {root_net name x y} {
    global fanout_tree_loads fanout_tree_branches fanout_tree_bin fanout_tree_buffers fanout_tree_inverter
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    lassign [repeated_loads $root_net] loads inverted_loads repeaters
    foreach iterm [concat $loads $inverted_loads] {
        $iterm disconnect
    }
    foreach inst $repeaters {
        set net [output_net $inst]
        odb::dbInst_destroy $inst
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }

    # The inverted loads get a tree of their own below the inverter.
    if {[llength $inverted_loads]} {
        set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $fanout_tree_inverter] ${name}_inverter]
        set net [odb::dbNet_create $block ${name}_inverted_net]
        foreach iterm $inverted_loads {
            $iterm connect $net
        }
        place_at $inverter $x $y
        build_fanout_tree $net ${name}_inverted $x $y
        [$inverter findITerm Y] connect $net
        lappend loads [$inverter findITerm A]
    }

    set level 0
    set bin $fanout_tree_bin
    set limit $fanout_tree_loads
    while {[llength $loads] > $limit} {
        incr level
        set master [[ord::get_db] findMaster [lindex $fanout_tree_buffers [expr {min($level, [llength $fanout_tree_buffers]) - 1}]]]
        set bins {}
        foreach iterm $loads {
            lassign [centre_of [list $iterm]] load_x load_y
            dict lappend bins [list [expr {int($load_x / $bin)}] [expr {int($load_y / $bin)}]] [list $load_x $load_y $iterm]
        }
        set drivers {}
        foreach key [lsort [dict keys $bins]] {
            set members [lsort -real -index 0 [lsort -real -index 1 [dict get $bins $key]]]
            for {set first 0} {$first < [llength $members]} {incr first $limit} {
                set group [lmap member [lrange $members $first [expr {$first + $limit - 1}]] { lindex $member 2 }]
                set index [llength $drivers]
                set buffer [odb::dbInst_create $block $master ${name}_tree_${level}_$index]
                set net [odb::dbNet_create $block ${name}_net_${level}_$index]
                foreach iterm $group {
                    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
                    $iterm connect $net
                }
                [$buffer findITerm X] connect $net
                place_at $buffer {*}[centre_of $group]
                lappend drivers [$buffer findITerm A]
            }
        }
        set loads $drivers
        set bin [expr {$bin * 2}]
        set limit $fanout_tree_branches
    }

    set root [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $fanout_tree_buffers end]] ${name}_tree_root]
    set net [odb::dbNet_create $block ${name}_root_net]
    foreach iterm $loads {
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        $iterm connect $net
    }
    [$root findITerm A] connect $root_net
    [$root findITerm X] connect $net
    place_at $root $x $y
    puts "Fanout tree $name: [llength $repeaters] repeaters taken off, $level levels under one root"
}
