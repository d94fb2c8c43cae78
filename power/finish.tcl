set timing_corners {slow fast}
source flow/setup.tcl
read_db $layout_dir/power_recovery.odb
set ::clock_tree_built 1
read_sdc $sdc_func
source flow/rc.tcl

# the kit's LEF has no antenna rules, so this is expected to find nothing
check_antennas -report_file $layout_dir/antenna.rpt

filler_placement $filler_cells
global_connect
check_placement -verbose

write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog -remove_cells [list $tap_cell {*}$filler_cells] $layout_dir/final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/final.spef
read_spef $layout_dir/final.spef
report_worst_slack -max > $layout_dir/final.rpt
report_tns >> $layout_dir/final.rpt
report_worst_slack -min >> $layout_dir/final.rpt
report_checks -path_group feedback -path_delay max >> $layout_dir/final.rpt
report_checks -path_delay min -group_path_count 3 -format end >> $layout_dir/final.rpt
report_clock_latency >> $layout_dir/final.rpt
report_clock_skew >> $layout_dir/final.rpt
