source flow/settings.tcl

# LAYOUT
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(CHECK_SOURCE_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# DEF names keep a backslash before each bus bracket, which the match leaves out.
proc find_one {name} {
    set found [lmap inst [[ord::get_db_block] getInsts] {
        if {[string map {\\ {}} [$inst getName]] eq $name} { set inst } else continue
    }]
    if {[llength $found] != 1} { error "[llength $found] instances are named $name" }
    return [lindex $found 0]
}

# MISSING BIT
# Bit 1 of the lane 2 read pointer takes a name outside the bus.
[find_one {u_lane2_rx.read_pointer_q[1]$_DFFE_PP0P_}] rename u_lane2_rx.read_pointer_spare

# DISTANT SYNCHRONIZER
# Bit 3 of the lane 1 write pointer synchronizer moves to the south-east corner of the core.
set die [$block getDieArea]
set flop [find_one {u_lane1_rx.u_wptr_sync.meta_q[3]$_DFF_PP0_}]
$flop setLocation [expr {[$die xMax] - round(60 * $dbu)}] [expr {[$die yMin] + round(20 * $dbu)}]
$flop setPlacementStatus PLACED

write_def $::env(CHECK_DEF)
