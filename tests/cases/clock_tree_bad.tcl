source flow/settings.tcl

# LAYOUT
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(CHECK_SOURCE_DEF)
set block [ord::get_db_block]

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

write_def $::env(CHECK_DEF)
