source checks/layout_timing.tcl
set layout_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/layout"}]
set corner $::env(CORNER)
set output_path $::env(OUTPUT)

read_layout $corner $layout_dir
puts [format "clock clk period %.6f ps" [get_property [get_clocks clk] period]]
with_output_to_variable ignored {
    report_worst_slack -max
    report_worst_slack -min
}

# registers on the pixel ports
set port_role {}
foreach cell [get_fanout -from [get_ports {trans_in_* refl_in_*}] -endpoints_only -only_cells -flat] {
    dict set port_role [get_full_name $cell] input
}
foreach cell [get_fanin -to [get_ports {trans_out_* refl_out_*}] -startpoints_only -only_cells -flat] {
    dict set port_role [get_full_name $cell] output
}

# clock arrival at every register, clock gate and SRAM clock pin of clk
set output [open $output_path w]
puts $output "kind\tpin\tport\tearly_ps\tlate_ps"
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    switch -glob $master {
        SDFH* - DFF* {
            set kind register
        }
        ICG* {
            set kind gate
        }
        fakeram_* {
            set kind sram
        }
        default {
            continue
        }
    }
    set pin [get_pins -of_objects $cell -filter "name == [expr {$kind eq "sram" ? "clk" : "CLK"}]"]
    if {"clk" ni [lmap clock [get_property $pin clocks] { get_name $clock }]} continue
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
        lappend times [expr {$path eq "NULL" ? "none" : [format %.2f [sta::time_sta_ui [$path arrival]]]}]
    }
    set name [get_full_name $cell]
    set role [expr {[dict exists $port_role $name] ? [dict get $port_role $name] : "-"}]
    puts $output [join [list $kind [get_full_name $pin] $role {*}$times] "\t"]
}
close $output
