set timing_corners {slow fast}
source flow/setup.tcl
read_db $layout_dir/route_shift_hold.odb
set ::clock_tree_built 1
read_sdc $sdc_func
source flow/rc.tcl
source power/routed.tcl

# The routed mean moved by 14 to 26 ps more than the placement estimate when the chain changed (runs patched-2,
# final-3 and final-4), so each stage of the chain is sized again on the routed tree: every choice of sizes is
# timed on the extracted wires, and the one whose mean lies nearest the aim is routed.
set block [ord::get_db_block]
set db [ord::get_db]
set chain {}
foreach inst [$block getInsts] {
    if {[string match clock_delay_buffer_* [$inst getName]]} {
        lappend chain $inst
    }
}
extract_routed
set choices {{}}
foreach inst $chain {
    set longer {}
    foreach choice $choices {
        foreach master $clock_chain_choices {
            lappend longer [concat $choice [list $master]]
        }
    }
    set choices $longer
}
set best {}
foreach choice $choices {
    foreach inst $chain master $choice {
        $inst swapMaster [$db findMaster $master]
    }
    set mean [mean_clock_arrival clk slow]
    if {![llength $best] || abs($mean - $clock_mean_aim) < abs([lindex $best 0] - $clock_mean_aim)} {
        set best [list $mean $choice]
    }
}
lassign $best mean choice
set chain_nets {}
foreach inst $chain master $choice {
    $inst swapMaster [$db findMaster $master]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend chain_nets [$iterm getNet]
        }
    }
}
detailed_placement
reroute_nets [lsort -unique $chain_nets] $layout_dir/clock_chain_drc.rpt
extract_routed
set chain_line [format "delay chain: %s, routed mean %.1f ps (%.1f ps as timed before its route)" [join $choice ", "] \
    [mean_clock_arrival clk slow] $mean]
puts $chain_line

set report [open $layout_dir/clock_chain.rpt w]
puts $report $chain_line
close $report
report_worst_slack -max >> $layout_dir/clock_chain.rpt
report_worst_slack -min >> $layout_dir/clock_chain.rpt
report_clock_skew >> $layout_dir/clock_chain.rpt

write_db $layout_dir/clock_chain.odb
