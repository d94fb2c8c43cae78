proc eco2_keep_start {} {
    save_snapshot eco2_start
}

proc eco2_back_to_start {} {
    restore_snapshot eco2_start
}

# no timing in this session, and antennas are cured by metal alone, which adds no cell
proc eco2_detailed_route {report bottom top} {
    detailed_route -output_drc $report -bottom_routing_layer $bottom -top_routing_layer $top -no_timing \
        -bridge_antennas -verbose 1
}

# fault count of the wiring and the faults one a line, each as KIND NET LAYER (X, Y)
proc eco2_wiring_faults {} {
    utl::teeStringBegin
    set count [check_wiring -verbose]
    return [list $count [utl::teeStringEnd]]
}

proc eco2_check_drc {report} {
    detailed_route -check_only -output_drc $report -verbose 1
}
