# MUX-D SWAP
# Every flop becomes its mux-D twin of the same drive. SCE joins the scan enable port, and
# SCD loops to the flop's own Q until the chains are stitched after the first placement.
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sky130_fd_sc_hd__(df[a-z]+)_([0-9]+)$} [$master getName] -> kind drive]} continue
    set twin [[ord::get_db] findMaster sky130_fd_sc_hd__s${kind}_$drive]
    if {$twin eq "NULL"} { error "[$master getName] has no mux-D twin" }

    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    if {![dict exists $nets Q]} {
        dict set nets Q [odb::dbNet_create $block ${name}_scan_q]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    [$scan_flop findITerm SCD] connect [dict get $nets Q]
    incr swapped
}
puts "Scan: $swapped flops swapped for mux-D flops"
