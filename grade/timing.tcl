# one mode at SS, TT and FF on a routed netlist and its extracted parasitics
set mode $::env(TIMING_MODE)
set liberty_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set margin 5.0
suppress_msg 1212

define_corners SS TT FF
foreach corner {SS TT FF} {
    foreach vt {LVT SLVT} {
        read_liberty -corner $corner $liberty_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        foreach group {SIMPLE AO OA} {
            read_liberty -corner $corner $liberty_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
        }
        read_liberty -corner $corner $::env(SEQ_LIBERTY_DIR)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    read_liberty -corner $corner $liberty_dir/fakeram_256x128.lib
}
read_verilog $::env(TIMING_NETLIST)
link_design cuckoo_reg
foreach corner {SS TT FF} {
    read_spef -corner $corner $::env(TIMING_SPEF)
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

set output [open $::env(TIMING_REPORT) w]
puts $output "mode $mode, clk period [format %.3f [get_property [get_clocks clk] period]] ps, $::env(TIMING_NETLIST) with $::env(TIMING_SPEF)"
# a path list lasts only until the next search, so each figure is taken as soon as its paths are found
foreach corner {SS TT FF} {
    set setup [get_property [lindex [find_timing_paths -path_delay max -corner $corner -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0] slack]
    set setup_failing [llength [find_timing_paths -path_delay max -corner $corner -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
    set hold [get_property [lindex [find_timing_paths -path_delay min -corner $corner -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0] slack]
    set short {}
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
        lappend short [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    puts $output [format "%s %s setup %.1f ps, %d failing; hold %.1f ps, %d below +%.0f ps" $mode $corner \
        $setup $setup_failing $hold [llength $short] $margin]
    foreach end $short {
        puts $output [format "  short %s %s %.1f" $corner {*}$end]
    }
}
close $output
