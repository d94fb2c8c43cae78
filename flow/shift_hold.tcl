set timing_corners {slow fast}
source flow/setup.tcl
read_db $layout_dir/global_route.odb
set ::clock_tree_built 1
read_sdc $sdc_shift
source flow/rc.tcl

# shift paths the functional mode leaves out: scan_in to the first flops, and the reset pins in test_mode
global_route -congestion_report_file $layout_dir/congestion.rpt
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -congestion_report_file $layout_dir/congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max > $layout_dir/shift_hold.rpt
report_worst_slack -min >> $layout_dir/shift_hold.rpt
report_checks -path_delay min -group_path_count 3 -format end >> $layout_dir/shift_hold.rpt

write_db $layout_dir/shift_hold.odb
