source flow/setup.tcl
if {[info exists ::env(POWER_THREADS)] && $::env(POWER_THREADS) ne ""} {
    set_thread_count $::env(POWER_THREADS)
}
foreach name {POWER_STAGE POWER_ACTIVITY POWER_SCOPE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}

# STAGE
set stage $::env(POWER_STAGE)
set databases {place 3_place.odb cts 4_cts.odb global_route 5_1_global_route.odb final 6_final.odb}
if {![dict exists $databases $stage]} {
    error "no power stage $stage, only [join [dict keys $databases] {, }]"
}
set database $build/[dict get $databases $stage]
if {![file readable $database]} { error "no database at $database" }
read_db $database

# FUNCTIONAL MODE
if {$stage ne "place"} {
    set ::clock_tree_built 1
}
set mode func
source flow/constraints.tcl
# Before the tree is built the clocks are ideal. Their pins are then priced at the slew that the
# tree builder aims at, since the unbuffered nets would show tens of nanoseconds.
if {$stage eq "place"} {
    set_clock_transition $clock_max_slew [all_clocks]
}

# PARASITICS
switch $stage {
    place - cts { estimate_parasitics -placement }
    global_route { estimate_parasitics -global_routing }
    final {
        file mkdir $build/parasitics
        extract_parasitics -ext_model_file $slow_extraction_rules
        write_spef $build/parasitics/power_$slow_corner.spef
        read_spef $build/parasitics/power_$slow_corner.spef
    }
}

# ACTIVITY
# The dump names nets as the netlist does, and the pins of the kit cells that the RTL places: the
# clock muxes, clock gates and SRAMs. Power analysis derives every other pin from these.
set scope [string map {. /} $::env(POWER_SCOPE)]
read_vcd -scope $scope -nets $::env(POWER_ACTIVITY)

proc from_dump {pin} {
    expr {[lindex [get_property $pin activity] 2] eq "vcd"}
}

# The clock tree stage copies clock gates, which the RTL does not have. A copy shares the inputs of
# its gate, so its output takes the activity that the dump gives the gate. Power analysis would
# derive none through the gate's latch. Every activity is read before any is set, since each setting
# makes it derive them all again.
set gate_count 0
set copies {}
set missing {}
foreach gate [get_cells -quiet -filter "ref_name =~ *sdlclkp*" *] {
    set name [get_full_name $gate]
    if {[string match ${spare_prefix}_* $name]} continue
    incr gate_count
    set output [get_pins $name/GCLK]
    if {[from_dump $output]} continue
    set original [get_pins -quiet [regsub {_copy[0-9]+$} $name {}]/GCLK]
    if {$original eq "" || ![from_dump $original]} {
        lappend missing $name
        continue
    }
    lappend copies $output [lrange [get_property $original activity] 0 1]
}
foreach {output activity} $copies {
    lassign $activity density duty
    set_power_activity -pins $output -density [expr {$density * 1e-9}] -duty $duty
}
set copied [expr {[llength $copies] / 2}]

# ANNOTATED SHARE
# Register outputs and the outputs of the clock cells carry the activity that power analysis
# spreads, so those are counted. Spare cells are tied and left out.
set pin_count 0
set dumped 0
set clock_cells 0
foreach pin [get_pins -hierarchical *] {
    if {[get_nets -quiet -of_objects $pin] eq ""} continue
    incr pin_count
    incr dumped [from_dump $pin]
    # Clock muxes have more than one input, clock buffers and inverters one.
    if {[get_property $pin direction] ne "output" || [llength [get_property $pin clocks]] == 0} continue
    set inst [get_cells -of_objects $pin]
    set name [get_full_name $inst]
    if {[string match ${spare_prefix}_* $name] || [string match *sdlclkp* [get_property $inst ref_name]]} continue
    if {[llength [get_pins -quiet -of_objects $inst -filter "direction == input"]] < 2} continue
    incr clock_cells
    if {![from_dump $pin]} { lappend missing $name }
}
set register_count 0
set register_dumped 0
foreach pin [all_registers -output_pins] {
    if {[string match ${spare_prefix}_* [get_full_name $pin]] || [get_nets -quiet -of_objects $pin] eq ""} continue
    incr register_count
    incr register_dumped [from_dump $pin]
}
set register_share [expr {$register_count ? 100.0 * $register_dumped / $register_count : 0.0}]
set annotation [format "Activity: %d of %d pins from the dump (%.1f%%), %d of %d register outputs (%.1f%%), %d clock gates (%d copies) and %d clock muxes" \
    $dumped $pin_count [expr {100.0 * $dumped / max($pin_count, 1)}] $register_dumped $register_count $register_share \
    $gate_count $copied $clock_cells]
puts $annotation
# Below this share much of the activity would be derived from defaults rather than the workload.
set least_register_share 90.0
if {$register_share < $least_register_share} {
    error [format "only %.1f%% of register outputs have an activity from scope %s of %s, less than %.0f%%" \
        $register_share $scope $::env(POWER_ACTIVITY) $least_register_share]
}
if {[llength $missing]} {
    error "no activity from the dump at the output of [llength $missing] clock cells: [lrange $missing 0 9]"
}

# SRAM POWER BEYOND LIBERTY
# The specification's part of the sign-off settings adds a fixed power to each SRAM, which the
# total and the macro group carry as sign-off counts them.
set channel [open signoff/${design}.limits.toml]
set limits [read $channel]
close $channel
if {![regexp [format {macro_mw\s*=\s*\{[^\}]*\m%s\s*=\s*([0-9.]+)} $sram_master] $limits -> sram_extra_mw]} {
    error "no macro_mw for $sram_master in signoff/${design}.limits.toml"
}
set sram_count [llength [get_cells -quiet -filter "ref_name == $sram_master" *]]
set extra_mw [expr {$sram_count * $sram_extra_mw}]

# POWER
with_output_to_variable power_json { report_power -format json -digits 6 }
set groups {}
foreach {-> group internal switching leakage total} [regexp -all -inline \
        {"(\w+)": \{\s*"internal": ([-0-9.e+]+),\s*"switching": ([-0-9.e+]+),\s*"leakage": ([-0-9.e+]+),\s*"total": ([-0-9.e+]+)\s*\}} $power_json] {
    dict set groups $group [lmap watts [list $internal $switching $leakage $total] { expr {$watts * 1e3} }]
}
foreach group {Sequential Combinational Clock Macro Total} {
    if {![dict exists $groups $group]} { error "the power report has no group $group" }
}
lassign [dict get $groups Total] internal switching leakage total
set figures [list \
    power_mw [expr {$total + $extra_mw}] \
    internal_power_mw $internal \
    switching_power_mw $switching \
    leakage_power_mw $leakage \
    clock_power_mw [lindex [dict get $groups Clock] 3] \
    sequential_power_mw [lindex [dict get $groups Sequential] 3] \
    combinational_power_mw [lindex [dict get $groups Combinational] 3] \
    macro_power_mw [expr {[lindex [dict get $groups Macro] 3] + $extra_mw}]]

# REPORT
set parasitics [dict get {place "estimated from the placement" cts "estimated from the placement"
    global_route "estimated from the global routes" final "extracted from the routed wires"} $stage]
set lines [list "Power at $stage, $slow_corner, functional mode" \
    "Database: $database" \
    "Parasitics: $parasitics" \
    "Dump: $::env(POWER_ACTIVITY), scope $scope" \
    $annotation]
if {$stage eq "place"} {
    lappend lines [format "Clocks: ideal with %.2f ns transition, no clock trees yet" $clock_max_slew]
}
lappend lines [format "SRAMs: %d at %.1f mW each beyond Liberty, %.1f mW in power_mw and macro_power_mw" \
    $sram_count $sram_extra_mw $extra_mw] ""
lappend lines [format "%-24s %10s" figure mW]
foreach {figure value} $figures {
    lappend lines [format "%-24s %10.3f" $figure $value]
}
lappend lines "" [format "%-15s %10s %10s %10s %10s" group internal switching leakage total]
foreach group {Clock Sequential Combinational Macro} {
    lappend lines [format "%-15s %10.3f %10.3f %10.3f %10.3f" [string tolower $group] {*}[dict get $groups $group]]
}
set report $build/reports/${stage}_power.rpt
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [format "Power: %.2f mW at %s, %.2f mW of clock" [dict get $figures power_mw] $stage [dict get $figures clock_power_mw]]
