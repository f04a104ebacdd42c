source flow/settings.tcl

# LAYOUT
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(CHECK_SOURCE_DEF)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# A cell of the given master in front of an input pin, on a net of its own, placed on the pin.
proc insert_cell {iterm master name} {
    global block
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__$master] $name]
    set net [$iterm getNet]
    $iterm disconnect
    [$cell findITerm A] connect $net
    set cell_net [odb::dbNet_create $block ${name}_net]
    [$cell findITerm X] connect $cell_net
    $iterm connect $cell_net
    $cell setLocation {*}[lrange [$iterm getAvgXY] 1 2]
    $cell setPlacementStatus PLACED
    return $cell
}

proc sram_gate {macro pin} {
    global block
    set iterm [[$block findInst $macro] findITerm $pin]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match *sdlclkp* [[[$driver getInst] getMaster] getName]]} {
        error "$macro/$pin is not driven by a clock gate"
    }
    return [$driver getInst]
}

# SRAM PIN OFF THE TREE
set macro [$block findInst u_store1.u_bank1.u_macro]
if {$macro eq "NULL"} { error "no u_store1.u_bank1.u_macro" }
[$macro findITerm clk1] disconnect

# REGISTER ON THE PORT
# A core register is clocked from the core_clk pin itself, ahead of the mux and the tree.
set register [$block findInst u_core_reset_sync.sync_q\$_DFF_PN0_]
if {$register eq "NULL"} { error "no u_core_reset_sync.sync_q register" }
set clock_pin [$register findITerm CLK]
$clock_pin disconnect
$clock_pin connect [[$block findBTerm core_clk] getNet]

# LATE SRAM PIN
# A delay cell of about 0.8 ns at ss before the clock pin of the gate of one SRAM pin
set gate [sram_gate u_store0.u_bank0.u_macro clk0]
insert_cell [$gate findITerm CLK] clkdlybuf4s50_1 case_sram_delay

# LATE LANE REGISTER
# A clock buffer of about 0.2 ns before one lane 3 register, enough to pass release 1.6's skew but
# not the 0.5 ns limit. Where the block sets its own lane goal, the goal equals the limits and the
# buffer meets both, so there the register takes the 0.8 ns delay cell instead.
set register [$block findInst {u_lane3_rx.g_entry\[3\].entry_q\[16\]$_DFF_P_}]
if {$register eq "NULL"} { error "no u_lane3_rx.g_entry\[3\].entry_q\[16\] register" }
set lane_delay_cell [expr {[info exists lane_goal] ? "clkdlybuf4s50_1" : "clkbuf_2"}]
insert_cell [$register findITerm CLK] $lane_delay_cell case_lane_delay

# DISTANT SRAM GATE
# One SRAM gate moves 200 um along x, towards the middle of the die. The wire puts its SRAM pin about
# 0.2 ns late as well. The tree stage keeps the gate's site as FIRM, which forbids the move.
set gate [sram_gate u_store2.u_bank0.u_macro clk0]
$gate setPlacementStatus PLACED
lassign [$gate getLocation] x y
set step [expr {200 * $units}]
if {$x > [[$block getDieArea] xCenter]} { set step [expr {-$step}] }
$gate setLocation [expr {$x + $step}] $y

# SRAM GATE WITH A SECOND LOAD
set gate [sram_gate u_store3.u_bank1.u_macro clk0]
set load [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_1] case_gate_load]
[$load findITerm A] connect [[$gate findITerm GCLK] getNet]
$load setLocation {*}[$gate getLocation]
$load setPlacementStatus PLACED

write_def $::env(CHECK_DEF)
