source flow/settings.tcl
source flow/patch_list.tcl

# LAYOUT
foreach name {CASE_DB CASE_TABLE CASE_LIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
read_db $::env(CASE_DB)
set block [ord::get_db_block]

# The nets of every pin that the test list moves, and the number of nets, before and after the
# refused lists.
set good_rows [read_patch_list $::env(CASE_LIST)]
proc connections {block rows} {
    set found [list [llength [$block getNets]]]
    foreach row $rows {
        if {[lindex $row 0] eq "clock"} continue
        set inst [$block findInst [lindex $row 1]]
        if {$inst eq "NULL"} { error "no instance [lindex $row 1] of the test list" }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            lappend found [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]
        }
    }
    return $found
}
set before [connections $block $good_rows]

# REFUSALS
set channel [open $::env(CASE_TABLE)]
set table [split [string trim [read $channel]] \n]
close $channel
set failures 0
set refused 0
foreach line $table {
    lassign [split $line \t] kind path expected
    set name [file tail $path]
    if {[catch {read_patch_list $path} rows]} {
        if {$kind eq "reader" && [string first $expected $rows] >= 0} {
            puts "refused as expected: $name: $rows"
            incr refused
        } else {
            puts "WRONG REASON: $name: $rows, expected [expr {$kind eq {reader} ? $expected : {no refusal by the reader}}]"
            incr failures
        }
        continue
    }
    if {$kind eq "reader"} {
        puts "NOT REFUSED: $name, expected $expected"
        incr failures
        continue
    }
    if {[catch {apply_patch_list $block $rows} message]} {
        if {[string first $expected $message] >= 0} {
            puts "refused as expected: $name: $message"
            incr refused
        } else {
            puts "WRONG REASON: $name: $message, expected $expected"
            incr failures
        }
    } else {
        puts "NOT REFUSED: $name, expected $expected"
        incr failures
    }
}
if {[connections $block $good_rows] ne $before} {
    puts "a refused list changed the database"
    incr failures
}

# TEST LIST
# The list that the refused ones were made from must apply.
if {[catch {apply_patch_list $block $good_rows} changed]} {
    puts "the test list was refused: $changed"
    incr failures
} elseif {[connections $block $good_rows] eq $before} {
    puts "the test list changed no pin"
    incr failures
}
if {$failures} {
    error "$failures patch lists were not handled as expected"
}
puts "Patch-list refusals: $refused of [llength $table] lists refused as expected, the test list applied ([llength $changed] nets changed)"
