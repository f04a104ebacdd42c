# The nearest pin of a net among several, with its distance and place
proc nearest_net {nets x y} {
    set best_net NULL
    set best_distance inf
    set best_x 0
    set best_y 0
    foreach net $nets {
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found pin_x pin_y
            if {!$found} continue
            set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
            if {$distance < $best_distance} {
                set best_net $net
                set best_distance $distance
                set best_x $pin_x
                set best_y $pin_y
            }
        }
    }
    list $best_net $best_distance $best_x $best_y
}

# The first input or output pin of a cell
proc cell_pin {inst output} {
    foreach iterm [$inst getITerms] {
        if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} { return $iterm }
    }
}

# Moves a pin to another net, or off its net with NULL, also on a cell kept from repair
proc move_pin {iterm net} {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    if {$net ne "NULL"} { $iterm connect $net }
    $inst setDoNotTouch $kept
}

# The sizes that a clock gate, inverter or buffer of the tree may take in a trim
proc size_choices {master} {
    global core_gate_sizes core_tree_inverter_sizes core_tree_buffer_sizes
    set name [$master getName]
    foreach list [list $core_gate_sizes $core_tree_inverter_sizes $core_tree_buffer_sizes] {
        if {$name in $list} { return [lmap cell $list { [ord::get_db] findMaster $cell }] }
    }
    return [list $master]
}

# A clock cell at a place, from an input net to a new output net
proc add_clock_cell {master name input_net output_name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block $output_name]
    $net setSigType CLOCK
    if {$input_net ne "NULL"} { [$inst findITerm A] connect $input_net }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $net }
    }
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $net
}

# Takes a trial buffer out again and gives its loads back to its input net. The remover leaves
# buffers of clock nets in place.
proc undo_buffer {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    $inst setDoNotTouch 0
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm X] getNet]
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    # The input net's wires no longer reach the loads given back, so it is routed again.
    lappend ::touched_nets [$input_net getName]
    if {[$block findInst $name] ne "NULL"} { error "the trial buffer $name was not taken out" }
}

# Pads a clock input with the cell whose added delay, by the measure given, comes nearest short,
# each tried in place, where that leaves less than short. With late_limit, a cell that adds more than
# short and that much more is passed over. Gives the cell's name, or nothing.
set trim_index 0
proc pad_input {pin cells short measure prefix {late_limit ""}} {
    global trim_index
    set before [{*}$measure]
    set best ""
    set best_miss $short
    foreach cell $cells {
        set name ${prefix}$trim_index
        set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name $name -net_name ${name}_net]
        estimate_parasitics -placement
        set over [expr {[{*}$measure] - $before - $short}]
        set miss [expr {abs($over)}]
        undo_buffer [get_name $buffer]
        if {$late_limit ne "" && $over > $late_limit} continue
        if {$miss < $best_miss} {
            set best_miss $miss
            set best $cell
        }
    }
    if {$best eq ""} { return "" }
    set name ${prefix}$trim_index
    set buffer [insert_buffer -buffer_cell $best -load_pins $pin -buffer_name $name -net_name ${name}_net]
    set_dont_touch $buffer
    incr trim_index
    return [get_name $buffer]
}

# The late arrival at ss of a clock's rising source edge at a pin, in the mode loaded. The input of an
# inverter carries that edge as a falling one.
proc clock_late {pin clock} {
    global slow_corner
    with_output_to_variable text { report_arrival -scene $slow_corner -digits 4 $pin }
    if {![regexp [format {\(%s \^\) r \S+:(\S+) f \S+:(\S+)} $clock] $text -> rise fall]} {
        error "no edge of $clock at [get_full_name $pin]"
    }
    if {[string is double -strict $rise]} { return $rise }
    if {[string is double -strict $fall]} { return $fall }
    error "no arrival of the rising edge of $clock at [get_full_name $pin]"
}
