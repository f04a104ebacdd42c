# MODES
# Shift mode is timed beside the functional one at both corners, so that repair also covers the
# chains and the scan ports.
set_mode func
set mode func
source flow/constraints.tcl
set_mode shift
set sram_library [get_name [lindex [get_libs *$sram_master*] 0]]
set scene_names [lmap scene [get_scenes] { get_name $scene }]
foreach scene [lmap scene [get_scenes -modes func] { get_name $scene }] {
    if {"shift_$scene" in $scene_names} continue
    set cell_library [get_name [lindex [get_libs [expr {$scene eq $fast_corner ? "*$fast_corner" : "*$slow_corner"}]] 0]]
    define_scene shift_$scene -mode shift -liberty [list $cell_library $sram_library]
}
set mode shift
source flow/constraints.tcl
set_mode func
