# CONSTRAINED ENDPOINTS
with_output_to_variable setup_messages {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
# A spare flop's clock pin is tied low and has no clock by design. Only those pins are taken
# off the list of unclocked register pins.
set kept_lines {}
set unclocked_header ""
set spare_clock_pins 0
foreach line [split $setup_messages \n] {
    if {[regexp {unclocked register/latch pins} $line]} {
        set unclocked_header $line
        continue
    }
    if {$unclocked_header ne "" && [regexp {^\s+(\S+)$} $line -> pin]} {
        if {[string match "${spare_prefix}_*/CLK" $pin]} {
            incr spare_clock_pins
            continue
        }
        if {[lsearch -exact $kept_lines $unclocked_header] < 0} { lappend kept_lines $unclocked_header }
    } else {
        set unclocked_header ""
    }
    lappend kept_lines $line
}
set setup_messages [join $kept_lines \n]
puts "Constraints: $spare_clock_pins tied-off spare clock pins have no clock"
puts -nonewline $setup_messages
if {[string trim $setup_messages] ne ""} {
    error "the timing set-up is not clean"
}

# CROSSINGS
# A setup or recovery path from one clock to another must be bounded by a maximum delay, and no
# hold or removal check may remain on it.
set clock_names [lmap clock [all_clocks] { get_name $clock }]
set unbounded 0
foreach launch $clock_names {
    foreach capture $clock_names {
        if {$launch eq $capture} continue
        foreach side {max min} {
            with_output_to_variable crossing_report {
                report_checks -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $side \
                    -group_path_count 1 -endpoint_path_count 1
            }
            foreach path [lrange [split [string map {Startpoint: \x01} $crossing_report] \x01] 1 end] {
                if {$side eq "max" && [string match "*max_delay*" $path]} continue
                puts "Unbounded $side path from $launch to $capture:\nStartpoint:$path"
                incr unbounded
            }
        }
    }
}
if {$unbounded > 0} {
    error "$unbounded paths between clocks lack a delay bound"
}

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr unconnected
        }
    }
}
if {$unconnected > 0} {
    error "$unconnected supply pins are unconnected"
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}
