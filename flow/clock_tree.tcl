set timing_corners {slow fast}
source flow/setup.tcl
read_db $layout_dir/place.odb
read_sdc $sdc_func
source flow/rc.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# the SRAM clock pins leave the clock net, so that the tree builder makes no macro tree for them
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set pin [$inst findITerm clk]
    lappend sram_clock_pins $pin
    $pin disconnect
}

# the clock enters at the middle of the north edge and runs on M5 to M7
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
    -sink_clustering_size $clock_sink_cluster_size -sink_clustering_max_diameter $clock_sink_cluster_diameter \
    -max_sink_slew $clock_sink_slew

# latency chain on the trunk, in the rows below the clk pin, ahead of the root buffer; stages are added
# one at a time until the estimated mean arrival at the slow corner reaches its target
set clock_port [$block findBTerm clk]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set step [ord::microns_to_dbu 1.08]
set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set y [expr {[[$block getCoreArea] yMax] - $step}]
set ::clock_tree_built 1
estimate_parasitics -placement
set mean [mean_clock_arrival clk slow]
set stage_delay 27.0
set stages 0
puts [format "clock tree: mean arrival %.1f ps without the latency chain" $mean]
# a layout whose chain was sized from its routed mean names its stages, from the clk pin to the tree
if {[info exists clock_delay_chain]} {
    set chain_masters [lreverse $clock_delay_chain]
}
while {[info exists chain_masters] ? $stages < [llength $chain_masters] :
        $stages < $clock_delay_stages_max && $mean + $stage_delay / 2 < $clock_mean_estimate_target} {
    set net [$clock_port getNet]
    set tree_inputs [$net getITerms]
    set master [expr {[info exists chain_masters] ? [lindex $chain_masters $stages] : $clock_delay_buffer}]
    set buffer [odb::dbInst_create $block [$db findMaster $master] "clock_delay_buffer_$stages"]
    $buffer setLocation [expr {$x + $stages * $step}] $y
    $buffer setPlacementStatus PLACED
    set chain_net [odb::dbNet_create $block "clock_delay_$stages"]
    $chain_net setSigType CLOCK
    foreach iterm $tree_inputs {
        $iterm disconnect
        $iterm connect $chain_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $chain_net
    incr stages
    estimate_parasitics -placement
    set previous $mean
    set mean [mean_clock_arrival clk slow]
    set stage_delay [expr {$mean - $previous}]
    puts [format "clock tree: mean arrival %.1f ps behind %d stages, the last of %s" $mean $stages $master]
}

# leaf nets of the register tree that no clock gate lies behind
proc behind_gate {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 1
        }
        set inst [$driver getInst]
        if {[$inst findITerm GCLK] ne "NULL"} {
            return 1
        }
        set net [[$inst findITerm A] getNet]
    }
    return [expr {$net eq "NULL"}]
}
set leaves {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} continue
    set net [[$inst findITerm CLK] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [dict exists $leaves [$net getName]] || [behind_gate $net]} continue
    dict set leaves [$net getName] [list $net [[$driver getInst] getLocation]]
}

# the SRAM clock pin loads 25 fF, more than a leaf can take beside its registers, so each SRAM gets a buffer of
# its own, fed from the net above the nearest leaf and placed above its clock pin
set index 0
foreach pin $sram_clock_pins {
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    set best 0
    dict for {name entry} $leaves {
        lassign $entry net location
        set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $net
            set best $distance
        }
    }
    set parent [[[$nearest getFirstOutput] getInst] findITerm A]
    set buffer [odb::dbInst_create $block [$db findMaster $sram_clock_buffer] "sram_clock_buffer_$index"]
    $buffer setLocation $x [expr {[[[$pin getInst] getBBox] yMax] + [ord::microns_to_dbu $sram_halo]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [$parent getNet]
    set clock_net [odb::dbNet_create $block "sram_clock_$index"]
    $clock_net setSigType CLOCK
    [$buffer findITerm Y] connect $clock_net
    $pin connect $clock_net
    puts "clock tree: [[$pin getInst] getName] on [$buffer getName], fed from [[$parent getNet] getName]"
    incr index
}
global_connect
detailed_placement

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -placement
source $step_dir/clock_tree_repair.tcl
repair_timing -setup
detailed_placement
check_placement -verbose

report_worst_slack -max > $layout_dir/clock_tree.rpt
report_tns >> $layout_dir/clock_tree.rpt
report_worst_slack -min >> $layout_dir/clock_tree.rpt
report_clock_latency >> $layout_dir/clock_tree.rpt
report_clock_skew >> $layout_dir/clock_tree.rpt
report_checks -path_group feedback -path_delay max >> $layout_dir/clock_tree.rpt
set report [open $layout_dir/clock_tree.rpt a]
puts $report [format "mean clk arrival at the slow corner %.1f ps" [mean_clock_arrival clk slow]]
close $report

write_db $layout_dir/clock_tree.odb
