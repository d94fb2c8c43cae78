# extraction and routes of a few nets on the routed database, for the stages after the routed hold repair
proc extract_routed {} {
    global layout_dir platform_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $layout_dir/routed.spef
    read_spef $layout_dir/routed.spef
}

proc reroute_nets {nets drc_report} {
    global layout_dir routing_layers
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route -output_drc $drc_report -bottom_routing_layer [lindex [split $routing_layers -] 0] \
        -top_routing_layer [lindex [split $routing_layers -] 1] -verbose 1
}
