source grade/setup.tcl
read_db $grade_layout/route.odb
source flow/rc.tcl
set ::clock_tree_built 1
read_sdc $sdc_func

check_antennas -report_file $grade_layout/antenna.rpt

# the grade's fill takes a name of its own, so that no start cell is seen to move
filler_placement -prefix GRADE_FILLER_ $filler_cells
global_connect
check_placement -verbose

write_db $grade_layout/final.odb
write_def $grade_layout/final.def
write_verilog -remove_cells [list $tap_cell {*}$filler_cells] $grade_layout/final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $grade_layout/final.spef
read_parasitics $grade_layout/final.spef
set rpt [open $grade_layout/final.rpt w]
foreach corner {slow typical fast} {
    set setup [get_property [lindex [find_timing_paths -path_delay max -corner $corner -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0] slack]
    set hold [get_property [lindex [find_timing_paths -path_delay min -corner $corner -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0] slack]
    puts $rpt [format "func %s: setup %.1f ps, hold %.1f ps" $corner $setup $hold]
}
close $rpt
report_checks -path_group feedback -path_delay max -corner slow >> $grade_layout/final.rpt
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 1 >> $grade_layout/final.rpt
report_clock_skew >> $grade_layout/final.rpt
