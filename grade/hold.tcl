source grade/setup.tcl
# one session a mode, func first, because a second constraint file would inherit the first one's ports
set mode $::env(REPAIR_MODE)
read_db $grade_layout/[expr {$mode eq "func" ? "swap" : "hold_func"}].odb
source flow/rc.tcl
read_parasitics $build_dir/eco1/layout/final.spef
set ::clock_tree_built 1
read_sdc [set sdc_$mode]
set block [ord::get_db_block]

proc hold_by_corner {} {
    set figures {}
    foreach corner {slow typical fast} {
        set worst [get_property [lindex [find_timing_paths -path_delay min -corner $corner -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0] slack]
        set short [llength [find_timing_paths -path_delay min -corner $corner -slack_max $::routed_hold_margin -group_path_count 100000 -endpoint_path_count 1]]
        lappend figures [format "%s %.1f ps (%d below +%.0f)" $corner $worst $short $::routed_hold_margin]
    }
    set setup [get_property [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0] slack]
    return "hold [join $figures {, }]; setup at SS [format %.1f $setup] ps"
}
set before [hold_by_corner]

# every cell in the layout stays where it is, and only the new hold buffers are placed, in free sites.
# Sizing keeps each cell's footprint, so no neighbour has to move.
set status [dict create]
foreach inst [$block getInsts] {
    dict set status [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
# only endpoints below the margin are repaired, since the repair pads paths that meet it too
set short 0
foreach corner {slow typical fast} {
    incr short [llength [find_timing_paths -path_delay min -corner $corner -slack_max $routed_hold_margin -group_path_count 100000 -endpoint_path_count 1]]
}
global_route -start_incremental
if {$short > 0} {
    repair_timing -hold -hold_margin $routed_hold_margin -setup_margin 4 -match_cell_footprint
    detailed_placement
}
set new_insts {}
foreach inst [$block getInsts] {
    if {[dict exists $status [$inst getName]]} {
        $inst setPlacementStatus [dict get $status [$inst getName]]
    } else {
        lappend new_insts $inst
    }
}
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_connect
global_route -end_incremental
set after [hold_by_corner]

set rpt [open $grade_layout/hold_$mode.rpt w]
puts $rpt "$mode before repair: $before"
puts $rpt "$mode after repair: $after"
puts $rpt "$mode hold buffers: [llength $new_insts]"
foreach inst $new_insts {
    puts $rpt "  [$inst getName] [[$inst getMaster] getName]"
}
close $rpt
write_db $grade_layout/hold_$mode.odb
