# LEGALIZING
# Legalizing ignores the soft blockages that kept the placer out of the channel mouths, and cells
# pushed there crowd the routes into the channels. Each legalization therefore sees the mouths as
# hard blockages, which go again afterwards because taps lie under them.
proc legalize {} {
    set block [ord::get_db_block]
    set hard {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend hard [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    detailed_placement
    foreach blockage $hard {
        odb::dbBlockage_destroy $blockage
    }
}
