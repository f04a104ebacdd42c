# PATCH LIST
namespace eval patch_list {}

# Words of one line: runs without blanks or quotes, or quoted texts. The line is not read as a Tcl
# list, which would take the backslashes out of the DEF names.
proc patch_list::words {text} {
    set words {}
    set rest [string trim $text]
    while {$rest ne ""} {
        if {[regexp {^"([^"]*)"(\s+|$)(.*)$} $rest -> word -> rest]} {
            lappend words $word
        } elseif {[regexp {^([^\s"]+)(\s+|$)(.*)$} $rest -> word -> rest]} {
            lappend words $word
        } else {
            return -code error "unparsed"
        }
    }
    return $words
}

# Spares by instance (island, cell, function, pins and line), rewired pins by instance and pin, and
# clock registers by net. With islands given, a spare of any other island is refused.
proc patch_list::load {path prefix {islands {}}} {
    if {![file readable $path]} { error "patch list $path cannot be read" }
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel
    set spares [dict create]
    set rewires [dict create]
    set clocks [dict create]
    set spare_pattern "^[string map {. \\.} $prefix]_(.+)_(\\d+)\$"
    set number 0
    foreach line $lines {
        incr number
        set where $path:$number
        set text [string trim $line]
        if {$text eq "" || [string index $text 0] eq "#"} continue
        if {[catch {words $text} words] || ![llength $words]} {
            error "$where: unparsed line: [string range $text 0 79]"
        }
        set kind [lindex $words 0]
        switch -exact -- $kind {
            spare {
                if {[llength $words] < 5} { error "$where: a spare row is 'spare INSTANCE CELL \"FUNCTION\" PIN=NET ...'" }
                lassign $words -> instance cell function
                if {![regexp $spare_pattern $instance -> island]} {
                    error "$where: $instance is not a spare, ${prefix}_<island>_<n>"
                }
                if {[llength $islands] && $island ni $islands} {
                    error "$where: $instance is in island $island, which is not a planned island"
                }
                if {[dict exists $spares $instance]} {
                    error "$where: $instance is listed again, first on line [dict get $spares $instance line]"
                }
                set pins [dict create]
                foreach word [lrange $words 4 end] {
                    if {![regexp {^([^=]+)=(.+)$} $word -> pin net]} {
                        error "$where: pin $word of $instance is not PIN=NET"
                    }
                    if {[dict exists $pins $pin]} { error "$where: pin $pin of $instance is listed twice" }
                    dict set pins $pin $net
                }
                dict set spares $instance [dict create island $island cell $cell function $function pins $pins line $number]
            }
            rewire {
                if {[llength $words] != 5} { error "$where: a rewire row is 'rewire INSTANCE PIN NET \"REASON\"'" }
                lassign $words -> instance pin net reason
                if {[regexp $spare_pattern $instance]} {
                    error "$where: $instance is a spare, whose pins its spare row lists"
                }
                if {[string first = $pin] >= 0} { error "$where: rewire takes PIN NET, not $pin" }
                if {[dict exists $rewires [list $instance $pin]]} {
                    error "$where: $instance $pin is rewired again, first on line [dict get $rewires [list $instance $pin] line]"
                }
                dict set rewires [list $instance $pin] [dict create net $net reason $reason line $number]
            }
            clock {
                if {[llength $words] != 3} { error "$where: a clock row is 'clock NET REGISTER'" }
                lassign $words -> net register
                if {[dict exists $clocks $net]} {
                    error "$where: clock net $net is listed again, first on line [dict get $clocks $net line]"
                }
                dict set clocks $net [dict create register $register line $number]
            }
            default {
                error "$where: unknown row kind $kind"
            }
        }
    }
    dict create spares $spares rewires $rewires clocks $clocks
}
