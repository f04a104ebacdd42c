# One corner a session, HANDOFF_CORNER slow, typical or fast. With several corners loaded, the fast
# model took the slow corner's clock-to-output and hid hold misses from the level above.
set timing_corners $::env(HANDOFF_CORNER)
# The flow times ss and ff only, so the typical library is named here for the hand-off alone.
set typical_corner tt_025C_1v80
set typical_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$typical_corner.lib
source flow/setup.tcl

# SPEED GRADE
# HANDOFF_GRADE 100 or 86 picks the core period of the constraints and port timing. The Liberty
# model, the abstract and the typical SPEF come from the session of the layout's first grade alone,
# HANDOFF_FIRST_GRADE (100 MHz where a layout has both), since the model's arcs and checks do not
# depend on the period, so one model is read with either grade's SDC.
set grade $::env(HANDOFF_GRADE)
set grade_periods {100 10.0 86 11.574}
if {![dict exists $grade_periods $grade]} { error "HANDOFF_GRADE is $grade, not 100 or 86" }
set ::env(CORE_PERIOD_NS) [dict get $grade_periods $grade]
set first_grade [expr {$grade eq ([info exists ::env(HANDOFF_FIRST_GRADE)] ? $::env(HANDOFF_FIRST_GRADE) : "100")}]
read_db $build/6_final.odb
hook_design_settings
set ::clock_tree_built 1
set corner [set ${timing_corners}_corner]
set handoff $build/handoff
file mkdir $handoff

# PARASITICS
# The slow and fast corners take the final report's extraction. The typical one is extracted here
# with the kit's nominal rules.
if {$timing_corners eq "typical"} {
    set spef $handoff/vitebsk_csm_$corner.spef
    if {$first_grade} {
        extract_parasitics -ext_model_file $extraction_rules_dir/rules.openrcx.sky130A.nom.calibre
        write_spef $spef
    }
} else {
    set spef $build/parasitics/final_$corner.spef
}

# CONSTRAINTS BY MODE
# Both modes are written as the timer resolved them, so the level above needs none of the procedures that the constraints call.
# The flow defines shift scenes at ss and ff only, so the other sessions load the functional mode alone.
if {$timing_corners eq "slow"} {
    source flow/modes.tcl
} else {
    set_mode func
    set mode func
    source flow/constraints.tcl
}
foreach scene [lmap scene [get_scenes] { get_name $scene }] {
    read_spef -corner $scene $spef
}
if {$timing_corners eq "slow"} {
    write_sdc -mode func -map_hpins -no_timestamp $handoff/vitebsk_csm_func_$grade.sdc
    if {$first_grade} {
        write_sdc -mode shift -map_hpins -no_timestamp $handoff/vitebsk_csm_shift.sdc
    }
}
set_mode func

# CLOCK TREES
# As in the clock-tree report: insertion is the latest late arrival of the rising edge at a
# register or SRAM clock pin, and skew is that less the earliest early arrival, derates included.
# The mean is the arrival that the port budgets count from.
proc rising_edge_arrival {pin clock scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
    if {![regexp [format {\(%s \^\) r (\S+):(\S+)} $clock] $text -> early late]} {
        error "no rising edge of $clock at [get_full_name $pin] in $scene"
    }
    list $early $late
}
set lines [list "Hand-off timing at $corner, core_clk at $::env(CORE_PERIOD_NS) ns" "Parasitics: [file tail $spef]" \
    "Constraints: constraints/func.sdc, functional mode. Times in ns, derates included." "" \
    [format "%-10s %6s  %8s  %9s  %6s  %6s" clock sinks earliest insertion skew mean]]
foreach clock {core_clk lane0_clk lane1_clk lane2_clk lane3_clk hclk} {
    set sinks [all_registers -clock $clock -clock_pins]
    if {![llength $sinks]} { error "$clock has no sinks" }
    set earliest {}
    set latest {}
    foreach pin $sinks {
        lassign [rising_edge_arrival $pin $clock $corner] early late
        lappend earliest $early
        lappend latest $late
    }
    set insertion [tcl::mathfunc::max {*}$latest]
    lappend lines [format "%-10s %6d  %8.3f  %9.3f  %6.3f  %6.3f" $clock [llength $sinks] \
        [tcl::mathfunc::min {*}$earliest] $insertion [expr {$insertion - [tcl::mathfunc::min {*}$earliest]}] \
        [mean_clock_arrival $clock $corner]]
}

# PORT SLACK
# Worst setup and hold slack of the paths from each group of inputs and into each group of outputs.
set interfaces {
    "lane 0 inputs"   from {lane0_data* lane0_ctrl* lane0_valid}
    "lane 1 inputs"   from {lane1_data* lane1_ctrl* lane1_valid}
    "lane 2 inputs"   from {lane2_data* lane2_ctrl* lane2_valid}
    "lane 3 inputs"   from {lane3_data* lane3_ctrl* lane3_valid}
    "merged outputs"  to   {out_data* out_valid out_sof out_eol}
    "out_ready"       from {out_ready}
    "AHB inputs"      from {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}
    "hresetn"         from {hresetn}
    "AHB outputs"     to   {hreadyout hresp hrdata*}
    "rst_n"           from {rst_n}
}
lappend lines "" [format "%-16s %9s  %-66s %9s  %s" interface "setup" "worst setup path" "hold" "worst hold path"]
foreach {name side ports} $interfaces {
    set figures {}
    foreach delay {max min} {
        set worst ""
        foreach path [find_timing_paths -$side [get_ports $ports] -path_delay $delay -group_path_count 1000 \
                -endpoint_path_count 1 -scenes $corner] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"]
            }
        }
        if {$worst eq ""} {
            lappend figures [format %9s none] "no timed path"
        } else {
            lappend figures [format %9.3f [lindex $worst 0]] [lindex $worst 1]
        }
    }
    lappend lines [format "%-16s %s  %-66s %s  %s" $name {*}$figures]
}
set channel [open $handoff/timing_${corner}_$grade.rpt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

# SPARE CLOCK SOURCES
# The net of the routed trees that each spare clock gate takes its clock from, with its lead
if {$first_grade && $timing_corners eq "slow"} {
    source flow/clock_edits.tcl
    set stage handoff
    source flow/spare_clocks.tcl
    file copy -force $build/reports/handoff_spare_clocks.rpt $handoff/spare_clocks.rpt
}
if {!$first_grade} { exit }

# TIMING MODEL
# The model gets a mode of its own, read from the functional SDC without its driving cells, so that
# its arcs start at the block's pins and the level above adds its own drivers.
set channel [open constraints/func.sdc]
set functional [read $channel]
close $channel
set model_sdc $handoff/model_$corner.sdc
set channel [open $model_sdc w]
puts $channel [regsub -all -line {^set_driving_cell .*$} $functional ""]
close $channel
set cell_library [get_name [lindex [get_libs *$corner] 0]]
set sram_library [get_name [lindex [get_libs *$sram_master*] 0]]
set_mode model
define_scene model_$corner -mode model -liberty [list $cell_library $sram_library]
read_sdc $model_sdc
read_spef -corner model_$corner $spef
file delete $model_sdc
write_timing_model -scene model_$corner -library_name vitebsk_csm_$corner $handoff/vitebsk_csm_$corner.lib

# ABSTRACT
if {$timing_corners eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff/vitebsk_csm.lef
}
