set timing_corners {slow fast}
source flow/setup.tcl
set eco_dir $build_dir/eco1/layout
# one session a mode, func first, because a second constraint file would inherit the first one's ports
set mode $::env(REPAIR_MODE)
read_db $eco_dir/[expr {$mode eq "func" ? "route" : "repair_func"}].odb
set ::clock_tree_built 1
source flow/rc.tcl
set block [ord::get_db_block]
set route_args [list -bottom_routing_layer [lindex [split $routing_layers -] 0] -top_routing_layer [lindex [split $routing_layers -] 1]]
set extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]

# the start cells stay where they are while the new ones and the repair's buffers may move
set start_status [dict create]
set start_file [open $eco_dir/start_cells.txt]
foreach line [split [read $start_file] \n] {
    if {[llength $line] == 2} {
        dict set start_status {*}$line
    }
}
close $start_file
proc lock_start {} {
    global block start_status
    foreach inst [$block getInsts] {
        if {[dict exists $start_status [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
}
proc free_start {} {
    global block start_status
    foreach inst [$block getInsts] {
        if {[dict exists $start_status [$inst getName]]} {
            $inst setPlacementStatus [dict get $start_status [$inst getName]]
        }
    }
}

# the new clock leaves moved the arrivals under their parent net, so every path is repaired
proc worst_slacks {} {
    global eco_dir platform_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $eco_dir/repair.spef
    read_spef $eco_dir/repair.spef
    return [list [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::worst_slack_cmd min] 1]]
}
read_sdc [set sdc_$mode]
set before [worst_slacks]
lock_start
source $step_dir/eco_routed_repair.tcl
free_start
set after [worst_slacks]
set rpt [open $eco_dir/repair_$mode.rpt w]
puts $rpt "$mode before repair: setup [lindex $before 0] ps, hold [lindex $before 1] ps"
puts $rpt "$mode after repair: setup [lindex $after 0] ps, hold [lindex $after 1] ps"
close $rpt

write_db $eco_dir/repair_$mode.odb
