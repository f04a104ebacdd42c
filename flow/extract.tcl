# EXTRACTION
# Each corner gets its own extraction, which every scene of that corner reads.
file mkdir $build/parasitics
foreach corner [list $slow_corner $fast_corner] rules [list $slow_extraction_rules $fast_extraction_rules] {
    extract_parasitics -ext_model_file $rules
    write_spef $build/parasitics/$corner.spef
}
foreach corner [list $slow_corner $fast_corner] {
    foreach scene [lmap scene [get_scenes *$corner] { get_name $scene }] {
        read_spef -corner $scene $build/parasitics/$corner.spef
    }
}
