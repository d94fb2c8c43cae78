if {![info exists spare_grid] || [llength $spare_grid] == 0} {
    puts "spares: none"
    return
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [ord::microns_to_dbu 1.0]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_dbu [$site getWidth]
set row_dbu [$site getHeight]

# regions from the SRAM row: the north band above it, and the strips between the SRAMs' sides and the
# core's edges
set sram_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set box [$inst getBBox]
    lappend sram_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
}
set sram_boxes [lsort -integer -index 0 $sram_boxes]
if {[llength $sram_boxes] == 0} {
    error "spares: no $sram_master instances to find the regions from"
}
set sram_top [tcl::mathfunc::max {*}[lmap box $sram_boxes { lindex $box 3 }]]
set channel_pairs {}
foreach pair [sram_pair_names] {
    lappend channel_pairs [lindex $pair 0]
}
set regions {}
set north [list [$core xMin] $sram_top [$core xMax] [$core yMax]]
set rows [dict get $spare_grid north_rows]
set columns [dict get $spare_grid north_columns]
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + ($column + 0.5) * ([$core xMax] - [$core xMin]) / $columns}]
        set y [expr {$sram_top + ($row + 0.5) * ([$core yMax] - $sram_top) / $rows}]
        lappend regions [list "north_r${row}_c${column}" [expr {round($x)}] [expr {round($y)}]]
    }
}
set strip_west [$core xMin]
set strip_index 0
set gap_index 0
set channel_index 0
foreach box [concat $sram_boxes [list [list [$core xMax] 0 [$core xMax] 0 ""]]] {
    lassign $box west_edge - east_edge - name
    # a strip west of the western SRAM of a pair is a gap; one west of the eastern SRAM is that pair's channel
    if {$strip_index > 0 && [lindex $previous 4] in $channel_pairs} {
        set strip "channel$channel_index"
        incr channel_index
    } else {
        set strip "gap$gap_index"
        incr gap_index
    }
    set x [expr {($strip_west + $west_edge) / 2}]
    for {set k 0} {$k < [dict get $spare_grid strip_clusters]} {incr k} {
        set y [expr {[$core yMin] + ($k + 0.5) * ($sram_top - [$core yMin]) / [dict get $spare_grid strip_clusters]}]
        lappend regions [list "${strip}_$k" [expr {round($x)}] [expr {round($y)}]]
    }
    set strip_west $east_edge
    set previous $box
    incr strip_index
}

# obstacles: fixed cells and placement blockages
set obstacles {}
foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# rows by their lower edge
set row_spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# a cluster's cells, shared out over its rows widest first, each row to the one least filled
set cells {}
foreach {kind master_name count} $spare_cluster {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no master $master_name"
    }
    for {set i 0} {$i < $count} {incr i} {
        lappend cells [list $kind$i $master [$master getWidth]]
    }
}
set row_cells [lrepeat $spare_cluster_rows {}]
set row_widths [lrepeat $spare_cluster_rows 0]
foreach cell [lsort -integer -decreasing -index 2 $cells] {
    set least 0
    for {set r 1} {$r < $spare_cluster_rows} {incr r} {
        if {[lindex $row_widths $r] < [lindex $row_widths $least]} {
            set least $r
        }
    }
    lset row_cells $least [concat [lindex $row_cells $least] [list $cell]]
    lset row_widths $least [expr {[lindex $row_widths $least] + [lindex $cell 2]}]
}
set cluster_width [tcl::mathfunc::max {*}$row_widths]

# the cells of a cluster whose lower-left corner stands at x, y, as {name master x y orient}, or an empty list
# where a cell would leave the rows or touch an obstacle
proc spare_cluster_fits {x y nearby} {
    global row_cells row_spans row_dbu
    set placed {}
    for {set r 0} {$r < [llength $row_cells]} {incr r} {
        set row_y [expr {$y + $r * $row_dbu}]
        if {![dict exists $row_spans $row_y]} {
            return {}
        }
        set cell_x $x
        foreach cell [lindex $row_cells $r] {
            lassign $cell name master width
            set inside ""
            foreach span [dict get $row_spans $row_y] {
                lassign $span span_x0 span_x1 orient
                if {$cell_x >= $span_x0 && $cell_x + $width <= $span_x1} {
                    set inside $orient
                }
            }
            if {$inside eq ""} {
                return {}
            }
            foreach box $nearby {
                lassign $box x0 y0 x1 y1
                if {$cell_x < $x1 && $x0 < $cell_x + $width && $row_y < $y1 && $y0 < $row_y + $row_dbu} {
                    return {}
                }
            }
            lappend placed [list $name $master $cell_x $row_y $inside]
            set cell_x [expr {$cell_x + $width}]
        }
    }
    return $placed
}

# each cluster at the free legal sites nearest its grid point, fixed, so that detailed placement legalizes the
# other cells around it
set search [ord::microns_to_dbu 12.0]
set cluster_height [expr {$spare_cluster_rows * $row_dbu}]
set clusters {}
foreach region $regions {
    lassign $region region_name target_x target_y
    set nearby {}
    foreach box $obstacles {
        lassign $box x0 y0 x1 y1
        if {$x1 >= $target_x - $search - $cluster_width && $x0 <= $target_x + $search + $cluster_width &&
            $y1 >= $target_y - $search - $cluster_height && $y0 <= $target_y + $search + $cluster_height} {
            lappend nearby $box
        }
    }
    set origin_x [expr {[$core xMin] + round(($target_x - $cluster_width / 2.0 - [$core xMin]) / double($site_dbu)) * $site_dbu}]
    set origin_y [expr {[$core yMin] + round(($target_y - $cluster_height / 2.0 - [$core yMin]) / double($row_dbu)) * $row_dbu}]
    set candidates {}
    set steps_x [expr {$search / $site_dbu}]
    set steps_y [expr {$search / $row_dbu}]
    for {set dy -$steps_y} {$dy <= $steps_y} {incr dy} {
        for {set dx -$steps_x} {$dx <= $steps_x} {incr dx} {
            set x [expr {$origin_x + $dx * $site_dbu}]
            set y [expr {$origin_y + $dy * $row_dbu}]
            set distance [expr {abs($x + $cluster_width / 2.0 - $target_x) + abs($y + $cluster_height / 2.0 - $target_y)}]
            lappend candidates [list $distance $x $y]
        }
    }
    set placed {}
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate distance x y
        set placed [spare_cluster_fits $x $y $nearby]
        if {[llength $placed]} break
    }
    if {![llength $placed]} {
        error "spares: no free place within 12 um of $region_name"
    }
    lappend clusters [list $region_name $target_x $target_y $placed]
    foreach cell $placed {
        lassign $cell name master cell_x cell_y
        lappend obstacles [list $cell_x $cell_y [expr {$cell_x + [$master getWidth]}] [expr {$cell_y + $row_dbu}]]
    }
}

# the clusters nearest the centre of the cfg_clk registers take that clock for their flops
lassign $chain_clocks core_clock port_clock
set sum_x 0.0
set sum_y 0.0
set port_flops 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [$inst findITerm CLK] eq "NULL"} continue
    if {[clock_source [$inst findITerm CLK]] ne $port_clock} continue
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr port_flops
}
if {$port_flops == 0} {
    error "spares: no register on $port_clock"
}
set centre_x [expr {$sum_x / $port_flops}]
set centre_y [expr {$sum_y / $port_flops}]
set by_distance {}
set index 0
foreach cluster $clusters {
    lassign $cluster - x y
    lappend by_distance [list [expr {abs($x - $centre_x) + abs($y - $centre_y)}] $index]
    incr index
}
set port_clusters [lmap entry [lrange [lsort -real -index 0 $by_distance] 0 [expr {$spare_port_clock_clusters - 1}]] {
    lindex $entry 1
}]

# cells, ties and clocks. The gates and tie nets are dont_touch, out of the repair steps' reach. The flops
# are not, because the tree builder stops on a dont_touch sink; their clock pins join the port's net ahead of
# every clock gate, and the stitch that follows takes them into the chains of their clock.
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
set table [open $spare_table w]
puts $table "# spare cells: one line a cell, written by flow/spares.tcl; positions in um, lower-left corner"
puts $table "cluster,region,target_x,target_y,cell,kind,master,x,y,orient,clock"
set cell_count 0
set spare_area 0.0
set flop_counts [dict create $core_clock 0 $port_clock 0]
set index 0
foreach cluster $clusters {
    lassign $cluster region_name target_x target_y placed
    set prefix [format "spare_%02d" $index]
    set clock [expr {$index in $port_clusters ? $port_clock : $core_clock}]
    set clock_net [[$block findBTerm $clock] getNet]
    set low [odb::dbNet_create $block "${prefix}_low"]
    set inputs {}
    set tie ""
    foreach cell $placed {
        lassign $cell name master x y orient
        set inst [odb::dbInst_create $block $master "${prefix}_$name"]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        set spare_area [expr {$spare_area + $area}]
        incr cell_count
        set cell_clock ""
        if {[$master isSequential]} {
            [$inst findITerm CLK] connect $clock_net
            [$inst findITerm SE] connect $scan_enable_net
            [$inst findITerm D] connect $low
            # the output gets a net of its own, which the stitch takes to the next flop's scan input
            [$inst findITerm QN] connect [odb::dbNet_create $block "${prefix}_${name}_qn"]
            set cell_clock $clock
            dict incr flop_counts $clock
        } else {
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} continue
                if {[$iterm isInputSignal]} {
                    $iterm connect $low
                } elseif {[$iterm isOutputSignal] && [string match TIELO* [$master getName]]} {
                    $iterm connect $low
                    set tie $inst
                }
            }
            $inst setDoNotTouch 1
        }
        puts $table [format "%d,%s,%.3f,%.3f,%s,%s,%s,%.3f,%.3f,%s,%s" $index $region_name \
            [expr {$target_x / double($dbu)}] [expr {$target_y / double($dbu)}] [$inst getName] \
            [string trimright $name 0123456789] [$master getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
            $orient $cell_clock]
    }
    if {$tie eq ""} {
        error "spares: cluster $index has no tie-low cell"
    }
    $low setDoNotTouch 1
    incr index
}
close $table

# starting utilization with and without the spares: the scan netlist and the SRAMs, as the floorplan counts
# them, without taps and the buffers that timing-driven placement put in
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $tap_cell || [string match spare_* [$inst getName]] || [string match rebuffer* [$inst getName]]} continue
    set used [expr {$used + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts [format "spares: %d clusters, %d cells, %.1f um2; flops on %s %d, on %s %d (clusters %s); starting utilization %.2f%% without spares, %.2f%% with" \
    [llength $clusters] $cell_count $spare_area $core_clock [dict get $flop_counts $core_clock] \
    $port_clock [dict get $flop_counts $port_clock] [join $port_clusters ,] \
    [expr {100.0 * $used / $core_area}] [expr {100.0 * ($used + $spare_area) / $core_area}]]
global_connect
