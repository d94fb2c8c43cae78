set timing_corners {slow fast}
source flow/setup.tcl
set eco_dir $build_dir/eco1/layout
file mkdir $eco_dir
read_db $layout_dir/final.odb
set ::clock_tree_built 1
read_sdc $sdc_func
source flow/rc.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set report [open $eco_dir/edit.rpt w]

# the routed start keeps its place: every cell is locked while the new ones are legalized
remove_fillers
set start_status [dict create]
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}
global_route -start_incremental

# the new registers, the gates of the changed cones and the new inputs of the changed registers,
# as eco/cones.py found them in the netlist of the changed RTL
source $build_dir/eco1/cones.tcl
array set scan_master $scan_flop_map
set touched_nets [dict create]

# the database keeps the brackets of a register's name escaped, as reading the netlist left them
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}
proc find_inst {name} {
    global block
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        set inst [$block findInst $name]
    }
    return $inst
}

proc eco_net {reference} {
    global block touched_nets
    lassign $reference kind name pin
    switch $kind {
        new {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
            return $net
        }
        pin {
            set inst [find_inst $name]
            if {$inst eq "NULL"} {
                error "eco: no cell $name in the start layout"
            }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} {
                error "eco: $name/$pin is not connected"
            }
            dict set touched_nets [$net getName] 1
            return $net
        }
        port {
            # behind the port's own buffer where it has one
            set net [[$block findBTerm $name] getNet]
            set loads [$net getITerms]
            if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
            }
            dict set touched_nets [$net getName] 1
            return $net
        }
    }
    error "eco: unknown net reference $reference"
}

set new_insts {}
set new_flops {}
foreach entry $eco_registers {
    lassign $entry name master
    if {![info exists scan_master($master)]} {
        error "eco: register $name has no scan twin for $master"
    }
    set inst [odb::dbInst_create $block [$db findMaster $scan_master($master)] [db_name $name]]
    lappend new_insts $inst
    lappend new_flops $inst
}
foreach entry $eco_cells {
    lassign $entry name master
    set lib_master [$db findMaster $master]
    if {$lib_master eq "NULL"} {
        error "eco: no master $master"
    }
    lappend new_insts [odb::dbInst_create $block $lib_master $name]
}
foreach entry $eco_pins {
    lassign $entry name pin reference
    [[find_inst $name] findITerm $pin] connect [eco_net $reference]
}

# the changed registers take their new inputs, and the gates that fed only the old ones are removed
set removed {}
set dead_nets {}
foreach entry $eco_rewires {
    lassign $entry name pin reference
    set iterm [[find_inst $name] findITerm $pin]
    lappend dead_nets [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect [eco_net $reference]
}
while {[llength $dead_nets] > 0} {
    set net [$block findNet [lindex $dead_nets 0]]
    set dead_nets [lrange $dead_nets 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            incr loads
        }
    }
    if {$loads > 0} continue
    if {$driver ne ""} {
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] getType] eq "BLOCK"} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend dead_nets [[$iterm getNet] getName]
            }
        }
        lappend removed [list [$inst getName] [[$inst getMaster] getName]]
        odb::dbInst_destroy $inst
    }
    dict unset touched_nets [$net getName]
    odb::dbNet_destroy $net
}
foreach entry $removed {
    puts $report "removed [lindex $entry 0] [lindex $entry 1]"
}

# new cells start at the mean place of what they connect to, the rest of the patch following,
# and the register file's own place where nothing placed is near
proc place_of {inst} {
    global position
    if {[info exists position($inst)]} {
        return $position($inst)
    }
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set anchor_x 0
set anchor_y 0
set anchors 0
foreach inst [$block getInsts] {
    if {![string match {u_register_port.read_hold*} [$inst getName]]} continue
    lassign [place_of $inst] x y
    set anchor_x [expr {$anchor_x + $x}]
    set anchor_y [expr {$anchor_y + $y}]
    incr anchors
}
set anchor [list [expr {$anchor_x / $anchors}] [expr {$anchor_y / $anchors}]]
foreach inst $new_insts {
    set position($inst) $anchor
}
for {set round 0} {$round < 12} {incr round} {
    foreach inst $new_insts {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[llength [$net getITerms]] > 40} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                lassign [place_of $neighbour] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count > 0} {
            set position($inst) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
proc legalize_new {} {
    global block new_insts position
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    foreach inst $new_insts {
        if {[info exists position($inst)]} {
            set master [$inst getMaster]
            lassign $position($inst) x y
            $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
            unset position($inst)
        }
        $inst setPlacementStatus PLACED
    }
    detailed_placement
}
legalize_new

# clock leaves of their own: the new registers in groups of eight, each on a buffer of its nearest
# leaf's type, fed from that leaf's parent net and placed at the group's centre. Groups start from
# cutting the longer side and are then drawn together by a few rounds of nearest-centre assignment.
# Twelve sinks a leaf, over the new flops' wider spread, loaded a leaf with 9.8 fF and put the new
# flops 2 ps after the latest sink of 1.0; with eight they arrive within the spread of the 1.0 tree.
set eco_leaf_sinks 8
proc split_groups {flops limit} {
    set count [expr {([llength $flops] + $limit - 1) / $limit}]
    if {$count <= 1} {
        return [list $flops]
    }
    set xs [lmap flop $flops { lindex [place_of $flop] 0 }]
    set ys [lmap flop $flops { lindex [place_of $flop] 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -command [list compare_axis $axis] $flops]
    set first [expr {round([llength $sorted] * ($count / 2) / double($count))}]
    return [concat [split_groups [lrange $sorted 0 [expr {$first - 1}]] $limit] [split_groups [lrange $sorted $first end] $limit]]
}
proc compare_axis {axis first second} {
    return [expr {[lindex [place_of $first] $axis] - [lindex [place_of $second] $axis]}]
}
proc centre_of {insts} {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        lassign [place_of $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}
proc tighten_groups {groups limit} {
    for {set round 0} {$round < 10} {incr round} {
        set centres [lmap group $groups { centre_of $group }]
        set pairs {}
        foreach group $groups {
            foreach flop $group {
                lassign [place_of $flop] x y
                set index 0
                foreach centre $centres {
                    lappend pairs [list [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}] $flop $index]
                    incr index
                }
            }
        }
        set sizes [lrepeat [llength $groups] 0]
        set members [lrepeat [llength $groups] {}]
        set placed [dict create]
        foreach pair [lsort -integer -index 0 $pairs] {
            lassign $pair distance flop index
            if {[dict exists $placed $flop] || [lindex $sizes $index] >= $limit} continue
            dict set placed $flop 1
            lset sizes $index [expr {[lindex $sizes $index] + 1}]
            lset members $index [concat [lindex $members $index] [list $flop]]
        }
        set groups [lmap group $members { if {[llength $group] == 0} continue; set group }]
    }
    return $groups
}
set leaf_buffers {}
foreach net [$block getNets] {
    if {![string match clknet_leaf_*_clk [$net getName]] || [string match *cfg_clk [$net getName]]} continue
    lappend leaf_buffers [[$net getFirstOutput] getInst]
}
set clock_groups [split_groups $new_flops $eco_leaf_sinks]
set clock_groups [tighten_groups $clock_groups [tcl::mathfunc::max {*}[lmap group $clock_groups { llength $group }]]]

# no parent net takes more than half of the new leaves, so that the added load is shared; at a third,
# two leaves went to the parent of another branch and the skew rose to 110 ps
set parent_limit [expr {([llength $clock_groups] + 1) / 2}]
set parent_use [dict create]
set index 0
foreach group $clock_groups {
    lassign [centre_of $group] x y
    set nearest ""
    foreach leaf $leaf_buffers {
        set parent_name [[[$leaf findITerm A] getNet] getName]
        if {[dict exists $parent_use $parent_name] && [dict get $parent_use $parent_name] >= $parent_limit} continue
        lassign [place_of $leaf] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    set parent [[$nearest findITerm A] getNet]
    dict incr parent_use [$parent getName]
    set buffer [odb::dbInst_create $block [$nearest getMaster] "eco1_clock_leaf_$index"]
    set leaf_net [odb::dbNet_create $block "eco1_clock_$index"]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $leaf_net
    foreach flop $group {
        [$flop findITerm CLK] connect $leaf_net
    }
    dict set touched_nets [$parent getName] 1
    set position($buffer) [list $x $y]
    lappend new_insts $buffer
    puts $report "clock leaf eco1_clock_leaf_$index [[$nearest getMaster] getName] [llength $group] sinks, fed from [$parent getName] as [$nearest getName]"
    incr index
}
legalize_new

# scan: each half of the new registers goes into the clk chain whose link between two neighbouring
# flops lies nearest to it, a chain each, so that the chain lengths stay within the balance. A half is
# four whole clock groups and is stitched group after group, because a hop between two leaves on
# different parent nets took the worst hold of the first trial (+5.8 ps at FF).
set chains {}
set chain_file [open $scan_chain_file]
foreach line [split [read $chain_file] \n] {
    if {[regexp {^chain (\d+) clock (\S+) length (\d+) in (\S+) out (\S+) inversions (\d+)} $line -> number clock length in out inversions]} {
        lappend chains [dict create number $number clock $clock in $in out $out inversions $inversions members {}]
    } elseif {[string trim $line] ne ""} {
        set last [lindex $chains end]
        dict lappend last members [string trim $line]
        lset chains end $last
    }
}
close $chain_file

proc nearest_order {insts start} {
    set order {}
    set left $insts
    set here $start
    while {[llength $left] > 0} {
        lassign $here here_x here_y
        set closest ""
        foreach inst $left {
            lassign [place_of $inst] inst_x inst_y
            set distance [expr {abs($inst_x - $here_x) + abs($inst_y - $here_y)}]
            if {$closest eq "" || $distance < $closest_distance} {
                set closest $inst
                set closest_distance $distance
            }
        }
        lappend order $closest
        set left [lsearch -all -inline -not -exact $left $closest]
        set here [place_of $closest]
    }
    return $order
}

set group_centres [lmap group $clock_groups { centre_of $group }]
set xs [lmap centre $group_centres { lindex $centre 0 }]
set ys [lmap centre $group_centres { lindex $centre 1 }]
set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
set by_axis [lsort -integer -indices [lmap centre $group_centres { lindex $centre $axis }]]
set half_count [expr {([llength $clock_groups] + 1) / 2}]
set halves [list [lmap index [lrange $by_axis 0 [expr {$half_count - 1}]] { lindex $clock_groups $index }] \
    [lmap index [lrange $by_axis $half_count end] { lindex $clock_groups $index }]]
set used {}
foreach half_groups $halves {
    set half [concat {*}$half_groups]
    lassign [centre_of $half] x y
    set best ""
    foreach chain $chains {
        if {[dict get $chain clock] ne "clk" || [dict get $chain number] in $used} continue
        set members [dict get $chain members]
        for {set position_index 1} {$position_index < [llength $members]} {incr position_index} {
            set previous [find_inst [lindex $members [expr {$position_index - 1}]]]
            set next [find_inst [lindex $members $position_index]]
            lassign [place_of $previous] previous_x previous_y
            lassign [place_of $next] next_x next_y
            set distance [expr {abs(($previous_x + $next_x) / 2 - $x) + abs(($previous_y + $next_y) / 2 - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best [list [dict get $chain number] $position_index]
                set best_distance $distance
            }
        }
    }
    lassign $best number position_index
    lappend used $number
    set chain [lindex $chains $number]
    set members [dict get $chain members]
    set previous [find_inst [lindex $members [expr {$position_index - 1}]]]
    set next [find_inst [lindex $members $position_index]]

    # the groups nearest first from the flop before the link, and each group's flops in nearest order
    set order {}
    set here [place_of $previous]
    set groups_left $half_groups
    while {[llength $groups_left] > 0} {
        set closest ""
        foreach group $groups_left {
            lassign [centre_of $group] group_x group_y
            set distance [expr {abs($group_x - [lindex $here 0]) + abs($group_y - [lindex $here 1])}]
            if {$closest eq "" || $distance < $closest_distance} {
                set closest $group
                set closest_distance $distance
            }
        }
        set groups_left [lsearch -all -inline -not -exact $groups_left $closest]
        set order [concat $order [nearest_order $closest $here]]
        set here [place_of [lindex $order end]]
    }

    set into [$next findITerm SI]
    set link [$into getNet]
    dict set touched_nets [$link getName] 1
    $into disconnect
    [[lindex $order 0] findITerm SI] connect $link
    for {set flop_index 1} {$flop_index < [llength $order]} {incr flop_index} {
        [[lindex $order $flop_index] findITerm SI] connect [[[lindex $order [expr {$flop_index - 1}]] findITerm QN] getNet]
    }
    $into connect [[[lindex $order end] findITerm QN] getNet]
    set names [lmap flop $order { string map {\\ {}} [$flop getName] }]
    dict set chain members [concat [lrange $members 0 [expr {$position_index - 1}]] $names [lrange $members $position_index end]]
    dict set chain inversions [expr {[dict get $chain inversions] + [llength $order]}]
    lset chains $number $chain
    puts $report "scan chain $number: [llength $order] flops between [lindex $members [expr {$position_index - 1}]] and [lindex $members $position_index]"
}

# scan enable from the net of the nearest scan flop of the start layout
set scan_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SE] ne "NULL" && [lsearch -exact $new_flops $inst] < 0} {
        lappend scan_flops $inst
    }
}
foreach flop $new_flops {
    lassign [place_of $flop] x y
    set nearest ""
    foreach other $scan_flops {
        lassign [place_of $other] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $other
            set best $distance
        }
    }
    set enable [[$nearest findITerm SE] getNet]
    [$flop findITerm SE] connect $enable
    dict set touched_nets [$enable getName] 1
}

set chain_out [open $eco_dir/scan_chains.txt w]
foreach chain $chains {
    set inversions [dict get $chain inversions]
    set polarity [expr {$inversions % 2 ? "inverted" : "true"}]
    puts $chain_out "chain [dict get $chain number] clock [dict get $chain clock] length [llength [dict get $chain members]] in [dict get $chain in] out [dict get $chain out] inversions $inversions polarity $polarity"
    foreach member [dict get $chain members] {
        puts $chain_out "  $member"
    }
}
close $chain_out

# the start cells get their own status back, and the new ones stay free for repair
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        $inst setPlacementStatus [dict get $start_status [$inst getName]]
    }
}
foreach inst $new_insts {
    $inst setPlacementStatus PLACED
}
set start_out [open $eco_dir/start_cells.txt w]
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        puts $start_out "[$inst getName] [$inst getPlacementStatus]"
    }
}
close $start_out
global_connect

# the nets whose pins changed are routed again
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    puts $report "rerouted [$net getName]"
}
global_route -end_incremental

puts $report [format "new cells %d, removed cells %d, touched nets of the start %d" [llength $new_insts] [llength $removed] [dict size $touched_nets]]
close $report
puts [format "eco edit: %d new cells, %d removed, %d nets of the start touched" [llength $new_insts] [llength $removed] [dict size $touched_nets]]
write_db $eco_dir/edit.odb
