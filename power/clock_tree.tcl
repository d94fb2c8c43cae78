source flow/clock_tree.tcl

# An SRAM clock pin fed beside the nearest leaf came last of all sinks, about 10 ps after the registers' latest
# arrival mean, and its 50 ps hold window then took one to two hold buffers on each write data bit. Each SRAM's
# buffer is fed instead from the level of the tree and driven by the size that bring its pin nearest that mean,
# which keeps it inside the registers' spread.
set block [ord::get_db_block]
set db [ord::get_db]
set sum 0.0
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_name [get_property $pin clocks]] ne "clk" || [get_property [get_property $pin instance] ref_name] eq $sram_master} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
}
set target [expr {$sum / $count}]
foreach inst [$block getInsts] {
    if {![string match sram_clock_buffer_* [$inst getName]]} continue
    set input [$inst findITerm A]
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    set feeds {}
    set net [$input getNet]
    while {[llength $feeds] < $sram_clock_feed_levels && $net ne "NULL" && [llength [$net getBTerms]] == 0} {
        lappend feeds $net
        set driver [[$net getFirstOutput] getInst]
        if {![string match clkbuf* [$driver getName]] || [$driver findITerm A] eq "NULL"} break
        set net [[$driver findITerm A] getNet]
    }
    set best {}
    foreach feed $feeds {
        foreach master $sram_clock_buffers {
            $input disconnect
            $input connect $feed
            $inst swapMaster [$db findMaster $master]
            estimate_parasitics -placement
            set arrival [get_property $pin arrival_max_rise]
            if {![llength $best] || abs($arrival - $target) < abs([lindex $best 0] - $target)} {
                set best [list $arrival $feed $master]
            }
        }
    }
    lassign $best arrival feed master
    $input disconnect
    $input connect $feed
    $inst swapMaster [$db findMaster $master]
    puts [format "clock tree: %s as %s from %s, SRAM clock pin at %.1f ps against the registers' %.1f ps" \
        [$inst getName] $master [$feed getName] $arrival $target]
}
detailed_placement
estimate_parasitics -placement

# The chains were stitched by location before the tree existed, so most scan paths ran from one leaf to
# another, and more than a quarter of those needed hold buffers (1.5: 2,375 of 8,530). Each chain keeps its
# flops and its ends, and is stitched again leaf by leaf: a scan path within a leaf has never needed one.
set by_name [dict create]
foreach inst [$block getInsts] {
    dict set by_name [string map {\\ {}} [$inst getName]] $inst
}

# chains as the stitch wrote them
set chains {}
set chain_file [open $scan_chain_file r]
while {[gets $chain_file line] >= 0} {
    if {[string match "chain *" $line]} {
        lappend chains [list $line {}]
    } elseif {[string trim $line] ne ""} {
        set entry [lindex $chains end]
        lset chains end 1 [concat [lindex $entry 1] [list [dict get $by_name [string trim $line]]]]
    }
}
close $chain_file

# leaves west to east by the mean x of the chain's flops on them, and the flops of a leaf west to east
proc leaf_order {members} {
    set leaves [dict create]
    foreach inst $members {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list [lindex [$inst getLocation] 0] $inst]
    }
    set order {}
    dict for {leaf flops} $leaves {
        set sum 0.0
        foreach flop $flops {
            set sum [expr {$sum + [lindex $flop 0]}]
        }
        lappend order [list [expr {$sum / [llength $flops]}] [lmap flop [lsort -integer -index 0 $flops] { lindex $flop 1 }]]
    }
    set members {}
    foreach leaf [lsort -real -index 0 $order] {
        lappend members {*}[lindex $leaf 1]
    }
    return $members
}

set report [open $scan_chain_file w]
set transitions 0
set leaf_changes_before 0
foreach chain $chains {
    lassign $chain header members
    set scan_in [[[lindex $members 0] findITerm SI] getNet]
    set gate_input [[$block findInst "scan_out_gate_[lindex $header 1]"] findITerm A]
    set old_members $members
    set members [leaf_order $members]

    # a chain must not end on a synchronizer's first stage
    set last [expr {[llength $members] - 1}]
    for {set position $last} {$position >= 0} {incr position -1} {
        if {![string match *.stage1* [[lindex $members $position] getName]]} break
    }
    if {$position != $last} {
        set end [lindex $members $position]
        set members [lreplace $members $position $position]
        lappend members $end
    }

    foreach inst $members {
        [$inst findITerm SI] disconnect
    }
    [[lindex $members 0] findITerm SI] connect $scan_in
    for {set position 1} {$position < [llength $members]} {incr position} {
        [[lindex $members $position] findITerm SI] connect [[[lindex $members [expr {$position - 1}]] findITerm QN] getNet]
    }
    $gate_input disconnect
    $gate_input connect [[[lindex $members end] findITerm QN] getNet]

    foreach {list counter} [list $old_members leaf_changes_before $members transitions] {
        for {set position 1} {$position < [llength $list]} {incr position} {
            if {[[[lindex $list $position] findITerm CLK] getNet] ne [[[lindex $list [expr {$position - 1}]] findITerm CLK] getNet]} {
                incr $counter
            }
        }
    }
    puts $report $header
    foreach member $members {
        puts $report "  [string map {\\ {}} [$member getName]]"
    }
}
close $report

# buffers that drove only a scan input before the stitch now drive nothing
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch] || ![string match BUF* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && ([llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1)} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr removed
        set found 1
    }
}
puts "scan restitch: $leaf_changes_before scan paths between leaves before, $transitions after, $removed buffers removed"

estimate_parasitics -placement
report_worst_slack -min >> $layout_dir/clock_tree.rpt
write_db $layout_dir/clock_tree.odb
