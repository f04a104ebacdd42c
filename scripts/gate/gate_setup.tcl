# SESSION
# One mode and corner of a sign-off run's exported layout and parasitics, constrained as sign-off
# constrains it: the checkout's SDC read from its root, every clock propagated, on-chip variation,
# recovery and clock-gating checks on, and the parasitics read again after the SDC.
foreach name {GATE_RUN GATE_ROOT GATE_CORNER CORE_PERIOD_NS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
set run $::env(GATE_RUN)
set corner $::env(GATE_CORNER)
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set odb $run/layout/final.odb
set spef $run/parasitics/$corner.spef
foreach file [list $odb $spef] {
    if {![file readable $file]} { error "no file at $file" }
}

read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_db $odb
proc read_parasitics {spef} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
}
read_parasitics $spef

set ::clock_tree_built 1
set here [pwd]
cd $::env(GATE_ROOT)
read_sdc constraints/func.sdc
cd $here
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics $spef
