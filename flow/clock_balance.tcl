set timing_corners {slow fast}
source flow/setup.tcl
read_db $layout_dir/route.odb
set ::clock_tree_built 1
read_sdc $sdc_func
source flow/rc.tcl

# routing moves the tree's arrivals apart (the reflected buffer's capture registers and the SRAM clock pins
# came 8 to 9 ps after the mean), so the routed tree is evened out on extracted wires. Its rounds are
# judged by skew and must keep hold met, and hold is then mended where it fell.
set route_args [list -bottom_routing_layer [lindex [split $routing_layers -] 0] -top_routing_layer [lindex [split $routing_layers -] 1]]
set extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
source $step_dir/routed_clock_balance.tcl

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max > $layout_dir/clock_balance.rpt
report_worst_slack -min >> $layout_dir/clock_balance.rpt
report_clock_skew >> $layout_dir/clock_balance.rpt

write_db $layout_dir/clock_balance.odb
