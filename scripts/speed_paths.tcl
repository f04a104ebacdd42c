source flow/settings.tcl

# INPUTS
# A sign-off run's exported DEF and one corner's parasitics, timed at the core period that
# SPEED_PERIOD_NS gives, in one session for the one corner, as sign-off times it.
foreach name {SPEED_DEF SPEED_SPEF SPEED_LIB SPEED_PERIOD_NS SPEED_SLACK_NS SPEED_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
foreach name {SPEED_DEF SPEED_SPEF SPEED_LIB} {
    if {![file readable $::env($name)]} { error "$name: no file at $::env($name)" }
}
set ::env(CORE_PERIOD_NS) $::env(SPEED_PERIOD_NS)
set kit_sram_lib $kit_dir/sky130_sram_macros/lib/${sram_master}_TT_1p8V_25C.lib

# LAYOUT
read_liberty $::env(SPEED_LIB)
read_liberty $kit_sram_lib
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(SPEED_DEF)
read_spef $::env(SPEED_SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/func.sdc
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(SPEED_SPEF)

# ENDPOINTS
# Each endpoint under the slack bound gets its worst path, read from the full report: a cell's
# output pin carries the cell's delay and an input pin the wire's delay into it. The skew is the
# capture clock's network delay less the launch clock's, so a positive skew helps setup.
proc find_point {name} {
    # A macro's bus pin and a port match only unescaped, an instance name with brackets only escaped.
    foreach command {get_pins get_ports} {
        foreach pattern [list [string map {[ \\[ ] \\]} $name] $name] {
            if {[catch { $command -quiet $pattern } found]} continue
            if {[llength $found] == 1} { return [list $command $found] }
        }
    }
    error "path point $name is neither a pin nor a port"
}

proc pin_direction {name} {
    lassign [find_point $name] command found
    expr {$command eq "get_ports" ? "port" : [get_property $found direction]}
}

set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $::env(SPEED_SLACK_NS)]
file mkdir $::env(SPEED_OUT)
set table [open $::env(SPEED_OUT)/paths.tsv w]
set paths [open $::env(SPEED_OUT)/paths.rpt w]
puts $table [join {endpoint startpoint slack_ns depth cell_ns wire_ns launch_latency_ns capture_latency_ns skew_ns cells} \t]
# A later report moves the search, so the names are taken first.
# One path section of the full report: the slack, the launch and capture clock network delays
# (none on a path that ignores clock latency) and the cells after the startpoint.
proc parse_path {text} {
    set latencies {}
    set state before
    set cells {}
    set cell_delay 0.0
    set wire_delay 0.0
    set slack ""
    foreach line [split $text \n] {
        if {[regexp {^\s*(-?\d+\.\d+)\s+-?\d+\.\d+\s+clock network delay} $line -> delay]} {
            lappend latencies $delay
            continue
        }
        if {[regexp {^\s*(-?\d+\.\d+)\s+slack} $line -> slack]} continue
        if {[regexp {data arrival time} $line]} { set state after; continue }
        if {$state eq "after"} continue
        if {![regexp {^\s*(-?\d+\.\d+)\s+-?\d+\.\d+\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> delay name kind]} continue
        if {$state eq "before"} {
            # The startpoint: a register's clock pin, or a port after its outside delay.
            set state start
            if {$kind eq "in"} { set state data; set wire_delay $delay }
            continue
        }
        if {$state eq "start"} {
            # The register's own clock-to-output arc counts as cell delay, not as depth.
            set cell_delay [expr {$cell_delay + $delay}]
            set state data
            continue
        }
        if {$kind eq "in" || $kind eq "out" || [pin_direction $name] ne "output"} {
            set wire_delay [expr {$wire_delay + $delay}]
        } else {
            set cell_delay [expr {$cell_delay + $delay}]
            lappend cells $kind
        }
    }
    if {$slack eq "" || $state ne "after"} { return {} }
    set launch [expr {[llength $latencies] > 1 ? [lindex $latencies 0] : 0.0}]
    set capture [expr {[llength $latencies] > 1 ? [lindex $latencies 1] : 0.0}]
    list $slack [llength $cells] $cell_delay $wire_delay $launch $capture $cells
}

# A later report moves the search, so the names are taken first. A report to one endpoint holds a
# path for each of its groups, and the worst one is kept.
set names [lmap end $ends { list [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]] }]
foreach pair $names {
    lassign $pair endpoint startpoint
    set target [lindex [find_point $endpoint] 1]
    sta::redirect_string_begin
    report_checks -path_delay max -to $target -format full -fields {input} -digits 4
    set text [sta::redirect_string_end]
    set worst {}
    foreach section [lrange [split [string map [list Startpoint: \x01] $text] \x01] 1 end] {
        set parsed [parse_path $section]
        if {![llength $parsed]} { close $paths; error "unparsed path report for $endpoint" }
        if {![llength $worst] || [lindex $parsed 0] < [lindex $worst 0]} {
            set worst $parsed
            set worst_text "Startpoint:$section"
        }
    }
    if {![llength $worst]} { close $paths; error "no path reported to $endpoint" }
    puts $paths $worst_text
    lassign $worst slack depth cell_delay wire_delay launch capture cells
    puts $table [join [list $endpoint $startpoint $slack $depth [format %.4f $cell_delay] [format %.4f $wire_delay] \
        $launch $capture [format %.4f [expr {$capture - $launch}]] [join $cells ,]] \t]
}
close $table
close $paths
puts "speed paths: [llength $names] endpoints under $::env(SPEED_SLACK_NS) ns at $::env(SPEED_PERIOD_NS) ns"
