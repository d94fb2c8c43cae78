set timing_corners {slow fast}
source flow/setup.tcl
set eco_dir $::env(ECO2_LAYOUT)
read_db $eco_dir/route.odb
set ::clock_tree_built 1
read_sdc $sdc_func
source flow/rc.tcl

# the fill and every cell are 1.4's, so the layout is written as it stands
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
foreach net {eco2_sel eco2_load eco2_load_n eco2_count0 eco2_count_keep eco2_count_clear eco2_upper_load eco2_read4
        eco2_control_next eco2_line_next eco2_control_hold_n} {
    report_checks -through [get_nets $net] -path_delay max >> $eco_dir/final.rpt
    report_checks -through [get_nets $net] -path_delay min >> $eco_dir/final.rpt
}
report_clock_latency >> $eco_dir/final.rpt
report_clock_skew >> $eco_dir/final.rpt
