set timing_corners {slow fast}
source flow/setup.tcl
read_db $layout_dir/shift_hold.odb
set ::clock_tree_built 1
read_sdc $sdc_func
source flow/rc.tcl

detailed_route -output_drc $layout_dir/route_drc.rpt -bottom_routing_layer [lindex [split $routing_layers -] 0] \
    -top_routing_layer [lindex [split $routing_layers -] 1] -verbose 1

write_db $layout_dir/route.odb
