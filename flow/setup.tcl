source flow/settings.tcl
set build $::env(FLOW_BUILD)
set_thread_count $thread_count

# LIBRARIES
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $build/lib/$sram_master.lib
