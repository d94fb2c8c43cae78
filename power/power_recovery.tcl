set timing_corners {slow fast}
source flow/setup.tcl
read_db $layout_dir/clock_chain.odb
set ::clock_tree_built 1
read_sdc $sdc_func
source flow/rc.tcl
source power/routed.tcl

# The clock tree, its delay chain, the clock gates, the registers and the spares are left as they are: a slower
# tree buffer or a smaller register moves the latency that the sensor receiver and the comparator are built
# to, and the spares must stay as the spare table lists them.
set block [ord::get_db_block]
set kept {}
foreach inst [$block getInsts] {
    set keep [expr {[[$inst getMaster] isSequential] || [string match spare_* [$inst getName]]}]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set keep 1
        }
    }
    if {$keep && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend kept $inst
    }
}
set kept_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend kept_nets $net
    }
}

proc recovery_report {title} {
    global layout_dir
    set report [open $layout_dir/power_recovery.rpt a]
    puts $report $title
    close $report
    report_worst_slack -max >> $layout_dir/power_recovery.rpt
    report_tns >> $layout_dir/power_recovery.rpt
    report_worst_slack -min >> $layout_dir/power_recovery.rpt
    report_design_area >> $layout_dir/power_recovery.rpt
}

extract_routed
file delete $layout_dir/power_recovery.rpt
recovery_report "before recovery"
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

proc changed_cells {masters} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        }
    }
    return $changed
}

# A round whose estimate leaves one end under its aim is taken back whole, and the estimate undershoots by up
# to a picosecond, so a round that changed nothing is tried again with a higher aim.
foreach recovery_margin $recovery_setup_margins {
    source $step_dir/power_recovery.tcl
    set changed [changed_cells $masters]
    if {[llength $changed]} break
}

# the nets of every changed cell are routed again
set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
detailed_placement
reroute_nets [dict values $nets] $layout_dir/power_recovery_drc.rpt
puts "power recovery: [llength $kept] cells and [llength $kept_nets] clock nets kept out, [llength $changed] cells changed at a setup aim of $recovery_margin ps, [dict size $nets] nets routed again"

extract_routed
recovery_report "after recovery, setup aim $recovery_margin ps"

# The recovery judges setup on the old wires, and the new routes of its cells took up to 11 ps from it (run
# tree-3), so setup is mended where it fell under the floor. Its swaps to LVT also left two inverters over
# the slew limit on a long wire (run patched-2), so the limits are mended too. Hold is mended only where it
# fell under the routed margin.
set route_args [list -bottom_routing_layer [lindex [split $routing_layers -] 0] -top_routing_layer [lindex [split $routing_layers -] 1]]
set extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
source $step_dir/power_recovery_setup.tcl
extract_routed
recovery_report "after setup and limit repair"
report_check_types -max_slew -max_capacitance -violators >> $layout_dir/power_recovery.rpt
if {[sta::worst_slack -min] < $routed_hold_margin} {
    source $step_dir/routed_hold.tcl
    extract_routed
    recovery_report "after hold repair"
}

report_clock_skew >> $layout_dir/power_recovery.rpt
set report [open $layout_dir/power_recovery.rpt a]
puts $report [format "mean clk arrival at the slow corner %.1f ps" [mean_clock_arrival clk slow]]
close $report

# the kept cells and nets are free again for later steps, as in every other layout
foreach inst $kept {
    $inst setDoNotTouch 0
}
foreach net $kept_nets {
    $net setDoNotTouch 0
}

write_db $layout_dir/power_recovery.odb
