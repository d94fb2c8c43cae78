set corner $::env(CORNER)
set views_dir $::env(VIEWS_DIR)
set liberty_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# the block as integration reads it: its timing model in a top of its own, or flat with its parasitics
suppress_msg 1212
if {$::env(KIND) eq "model"} {
    read_liberty $views_dir/cuckoo_reg_$corner.lib
    read_verilog $::env(WRAPPER)
    link_design views_top
} else {
    foreach vt {LVT SLVT} {
        read_liberty $liberty_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        foreach group {SIMPLE AO OA} {
            read_liberty $liberty_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
        }
        read_liberty $::env(SEQ_LIBERTY_DIR)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    read_liberty $liberty_dir/fakeram_256x128.lib
    read_verilog $views_dir/cuckoo_reg.v
    link_design cuckoo_reg
    read_spef $views_dir/cuckoo_reg.spef
}

# every port budget zero and counted from the clock pin, so that slack gives the block's own figures
set period $::env(CLOCK_PERIOD_PS)
create_clock -name clk -period $period [get_ports clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {test_mode scan_en}]
set_input_transition $::env(INPUT_SLEW) [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {fit_valid fit_data*}]
set inputs [get_ports {trans_in_* refl_in_* fit_ready}]
set outputs [get_ports {trans_out_* refl_out_* fit_valid fit_data*}]
set_input_delay 0 -clock clk $inputs
set_output_delay 0 -clock clk $outputs

proc worst_slack {side args} {
    set ends [find_timing_paths -path_delay $side {*}$args]
    if {![llength $ends]} {
        return ""
    }
    return [expr {[[lindex $ends 0] slack] * 1e12}]
}

set output [open $::env(OUTPUT) w]
puts $output "period\t[get_property [get_clocks clk] period]"
foreach port [get_ports {trans_in_* refl_in_* fit_ready}] {
    set setup [worst_slack max -from $port]
    set hold [worst_slack min -from $port]
    puts $output [join [list input [get_full_name $port] \
        [expr {$setup eq "" ? "-" : $period - $setup}] [expr {$hold eq "" ? "-" : -$hold}]] \t]
}
foreach port [get_ports {trans_out_* refl_out_* fit_valid fit_data*}] {
    set late [worst_slack max -to $port]
    set early [worst_slack min -to $port]
    puts $output [join [list output [get_full_name $port] \
        [expr {$late eq "" ? "-" : $period - $late}] [expr {$early eq "" ? "-" : $early}]] \t]
}

# figures that pass an SRAM rest on its typical-only view
set cells [concat [get_fanout -from $inputs -flat -only_cells] [get_fanin -to $outputs -flat -only_cells]]
set macros [lsort -unique [lmap cell $cells { get_property $cell ref_name }]]
puts $output "sram\t[expr {"fakeram_256x128" in $macros}]"
puts $output end
close $output
