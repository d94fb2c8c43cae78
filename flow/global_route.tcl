set timing_corners {slow fast}
source flow/setup.tcl
read_db $layout_dir/clock_tree.odb
set ::clock_tree_built 1
read_sdc $sdc_func
source flow/rc.tcl

set_global_routing_layer_adjustment $routing_layers $routing_adjustment
global_route -congestion_report_file $layout_dir/congestion.rpt

# setup at the slow corner, then hold at both corners
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# routes of the cells that repair moved
global_route -congestion_report_file $layout_dir/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max > $layout_dir/global_route.rpt
report_tns >> $layout_dir/global_route.rpt
report_worst_slack -min >> $layout_dir/global_route.rpt
report_checks -path_group feedback -path_delay max >> $layout_dir/global_route.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $layout_dir/global_route.rpt

write_db $layout_dir/global_route.odb
