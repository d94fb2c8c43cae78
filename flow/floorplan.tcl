source flow/setup.tcl

read_verilog $netlist
link_design $design
source flow/scan.tcl

# core size from the scan netlist
set block [ord::get_db_block]
set dbu [ord::microns_to_dbu 1.0]
set db [ord::get_db]
set kept_flops [reset_synchronizer_flops]
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $sram_master} {
        set sram_area [expr {$sram_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        continue
    }
    if {[dict exists $scan_flop_map [$master getName]] && [$inst getName] ni $kept_flops} {
        set master [$db findMaster [dict get $scan_flop_map [$master getName]]]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core_area [expr {($cell_area + $sram_area) / $target_utilization}]
set row_height 0.27
set site_width 0.054
set core_rows [expr {round(sqrt($core_area / $aspect_ratio) / $row_height)}]
if {[info exists max_core_rows] && $core_rows > $max_core_rows} {
    set core_rows $max_core_rows
}
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {round($core_height * $aspect_ratio / $site_width) * $site_width}]
if {[info exists frozen_core]} {
    lassign $frozen_core core_width core_height
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: scan cell area %.1f um2, SRAM area %.1f um2, core %.3f x %.3f um (%.1f um2), utilization %.2f%%, aspect %.3f" \
    $cell_area $sram_area $core_width $core_height [expr {$core_width * $core_height}] \
    [expr {100.0 * ($cell_area + $sram_area) / ($core_width * $core_height)}] [expr {$core_width / $core_height}]]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
read_sdc $sdc_func
source flow/rc.tcl

# SRAM row along the south edge
set pairs [sram_pair_names]
set sram_width [expr {[[$db findMaster $sram_master] getWidth] / double($dbu)}]
set sram_height [expr {[[$db findMaster $sram_master] getHeight] / double($dbu)}]
set pair_width [expr {2 * $sram_width + $sram_channel}]
set pair_count [llength $sram_pairs]
# the free width is shared out between the gaps, west of the first pair to east of the last, evenly unless
# the settings weight them
if {![info exists sram_gap_weights]} {
    set sram_gap_weights [lrepeat [expr {$pair_count + 1}] 1]
}
set weight_sum [tcl::mathop::+ {*}$sram_gap_weights]
set free_width [expr {$core_width - $pair_count * $pair_width}]
set y $core_margin
set x [expr {$core_margin + $free_width * [lindex $sram_gap_weights 0] / double($weight_sum)}]
foreach pair $pairs gap_weight [lrange $sram_gap_weights 1 end] {
    set gap [expr {$free_width * $gap_weight / double($weight_sum)}]
    lassign $pair west east
    set west_x [expr {round($x / $macro_grid) * $macro_grid}]
    set east_x [expr {round(($x + $sram_width + $sram_channel) / $macro_grid) * $macro_grid}]
    # the pins lie on the master's west edge, so the western SRAM is mirrored to face the channel
    place_macro -macro_name $west -location [list $west_x $y] -orientation MY -exact
    place_macro -macro_name $east -location [list $east_x $y] -orientation R0 -exact
    set x [expr {$x + $pair_width + $gap}]
}

# keep-outs
foreach pair $pairs {
    foreach name $pair side {west east} {
        set inst [$block findInst $name]
        set pin_side [expr {$side eq "west" ? "right" : "left"}]
        set halo [dict create left $sram_halo right $sram_halo bottom 0 top $sram_halo]
        dict set halo $pin_side $sram_halo_pin_side
        odb::dbBox_create $inst \
            [ord::microns_to_dbu [dict get $halo left]] [ord::microns_to_dbu [dict get $halo bottom]] \
            [ord::microns_to_dbu [dict get $halo right]] [ord::microns_to_dbu [dict get $halo top]]
        set box [$inst getBBox]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        odb::dbBlockage_create $block \
            [expr {$x0 - [ord::microns_to_dbu [dict get $halo left]]}] $y0 \
            [expr {$x1 + [ord::microns_to_dbu [dict get $halo right]]}] [expr {$y1 + [ord::microns_to_dbu [dict get $halo top]]}]
    }
}
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $sram_halo_pin_side -halo_width_y $sram_halo_pin_side

# pins
place_pin -pin_name clk -layer $pin_layer_vertical -location [list [expr {$die_width / 2}] $die_height] -force_to_die_boundary
foreach {edge patterns} $pin_groups {
    set names [lsort -dictionary [lmap port [get_ports $patterns] { get_full_name $port }]]
    set_io_pin_constraint -pin_names $names -region $edge:*
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

write_db $layout_dir/floorplan.odb
