set timing_corners {slow fast}
source flow/setup.tcl
read_db $layout_dir/clock_balance.odb
set ::clock_tree_built 1
read_sdc $sdc_shift
source flow/rc.tcl

# the routed tree moved the shift paths' clocks too
set route_args [list -bottom_routing_layer [lindex [split $routing_layers -] 0] -top_routing_layer [lindex [split $routing_layers -] 1]]
set extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
source $step_dir/routed_hold.tcl

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max > $layout_dir/route_shift_hold.rpt
report_worst_slack -min >> $layout_dir/route_shift_hold.rpt

write_db $layout_dir/route_shift_hold.odb
