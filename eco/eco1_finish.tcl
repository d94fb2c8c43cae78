set timing_corners {slow fast}
source flow/setup.tcl
set eco_dir $build_dir/eco1/layout
read_db $eco_dir/repair_shift.odb
set ::clock_tree_built 1
read_sdc $sdc_func
source flow/rc.tcl

check_antennas -report_file $eco_dir/antenna.rpt

# the edit's fill takes a name of its own, so that no start cell is seen to move
filler_placement -prefix ECO1_FILLER_ $filler_cells
global_connect
check_placement -verbose

write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells [list $tap_cell {*}$filler_cells] $eco_dir/final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/final.spef
read_spef $eco_dir/final.spef
report_worst_slack -max > $eco_dir/final.rpt
report_tns >> $eco_dir/final.rpt
report_worst_slack -min >> $eco_dir/final.rpt
report_checks -path_group feedback -path_delay max >> $eco_dir/final.rpt
report_checks -path_delay min -group_path_count 3 -format end >> $eco_dir/final.rpt
report_clock_latency >> $eco_dir/final.rpt
report_clock_skew >> $eco_dir/final.rpt
