source flow/setup.tcl
if {[info exists ::env(PLACEMENT_FROM)] && $::env(PLACEMENT_FROM) ne ""} {
    # a layout that shares another's flow up to global placement goes on from that placement, before its stitch
    read_db $::env(PLACEMENT_FROM)
    read_sdc $sdc_func
    source flow/rc.tcl
    source flow/scan.tcl
    puts "global placement: from $::env(PLACEMENT_FROM)"
} else {
    read_db $layout_dir/scan_swap.odb
    read_sdc $sdc_func
    source flow/rc.tcl
    source flow/scan.tcl

    global_placement -timing_driven -density $placement_density -pad_left $placement_padding -pad_right $placement_padding

    # the placement before spares and the stitch, from which another layout may go on
    write_db $layout_dir/global_place_cells.odb
}

source flow/spares.tcl
source flow/scan_stitch.tcl

write_db $layout_dir/global_place.odb
write_def $layout_dir/global_place.def
write_verilog -remove_cells $tap_cell $layout_dir/global_place.v
