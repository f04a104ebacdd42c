# SRAM INPUTS
# Sign-off's antenna check weighs all the met4 of a net against the gate area of one SRAM input,
# and met4 runs into din0 pins broke its limit more than tenfold. Nets into SRAM inputs therefore
# keep to met1 to met3, and only the way into the pin takes met4. The layers are not kept in the
# database, so every stage that routes sets them again.
set sram_input_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [string match clk* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend sram_input_nets [string map {[ \\[ ] \\]} [$net getName]] }
    }
}
set sram_input_nets [get_nets [lsort -unique $sram_input_nets]]
hook_net_layers $sram_input_nets met1-met3
puts "SRAM inputs: [llength $sram_input_nets] nets kept below met4"
