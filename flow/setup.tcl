source flow/settings.tcl
source $::env(LAYOUT_HOOKS)
set build $::env(FLOW_BUILD)
set_thread_count $thread_count

# LIBRARIES
# The SRAM's LEF is the run-time copy with gate areas on its inputs, so that antenna repair sees them.
read_lef $tech_lef
read_lef $cell_lef
read_lef $build/lib/$sram_master.lef
# Stages from the clock tree on name their corners, slow, fast or both. The SRAM has a typical view
# only, which serves every corner.
if {[info exists timing_corners]} {
    define_corners {*}[lmap corner $timing_corners { set ${corner}_corner }]
    foreach corner $timing_corners {
        read_liberty -corner [set ${corner}_corner] [set ${corner}_lib]
        read_liberty -corner [set ${corner}_corner] $build/lib/$sram_master.lib
    }
} else {
    read_liberty $slow_lib
    read_liberty $build/lib/$sram_master.lib
}

# PLACEMENT PADDING
# A tie cell that abuts some cells breaks the npc.2 rule, so every legalization keeps a site free on
# each side of it.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
