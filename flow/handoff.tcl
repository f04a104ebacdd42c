# One corner a session, HANDOFF_CORNER slow or fast. With several corners loaded, the fast model
# took the slow corner's clock-to-output and hid hold misses from the level above.
set timing_corners $::env(HANDOFF_CORNER)
source flow/setup.tcl
read_db $build/6_final.odb
hook_design_settings
set ::clock_tree_built 1
set corner [set ${timing_corners}_corner]
set handoff $build/handoff
file mkdir $handoff

# CONSTRAINTS BY MODE
# Both modes are written as the timer resolved them, so the level above needs no helper procedures.
source flow/modes.tcl
foreach scene [lmap scene [get_scenes] { get_name $scene }] {
    read_spef -corner $scene $build/parasitics/final_$corner.spef
}
if {$timing_corners eq "slow"} {
    foreach mode_name {func shift} {
        write_sdc -mode $mode_name -map_hpins -no_timestamp $handoff/vitebsk_csm_$mode_name.sdc
    }
}

# TIMING MODEL
# The model is written in functional mode from the SDC without its driving cells, since a driving
# cell on the clock port would be counted into every arc.
set_mode func
set channel [open constraints/func.sdc]
set functional [read $channel]
close $channel
set model_sdc $handoff/model_$corner.sdc
set channel [open $model_sdc w]
puts $channel [regsub -all -line {^set_driving_cell .*$} $functional ""]
close $channel
read_sdc $model_sdc
file delete $model_sdc
write_timing_model -corner $corner -library_name vitebsk_csm_$corner $handoff/vitebsk_csm_$corner.lib

# ABSTRACT
if {$timing_corners eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff/vitebsk_csm.lef
}
