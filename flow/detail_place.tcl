source flow/setup.tcl
read_db $layout_dir/global_place.odb
read_sdc $sdc_func
source flow/rc.tcl

buffer_ports

# scan_en is constant in this mode, and repair leaves a constant net alone, so its buffer tree is built with the case lifted
set_max_fanout $scan_enable_fanout [get_ports $scan_enable_port]
unset_case_analysis [get_ports $scan_enable_port]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max > $layout_dir/place_timing.rpt
report_tns >> $layout_dir/place_timing.rpt
report_checks -path_group feedback -path_delay max -format full_clock_expanded >> $layout_dir/place_timing.rpt
report_checks -path_delay max -group_path_count 3 >> $layout_dir/place_timing.rpt

write_db $layout_dir/place.odb
write_def $layout_dir/place.def
