source flow/settings.tcl
set work_dir $::env(WORK_DIR)
set margin 20

# an empty trial top that holds the block and nothing else
set wrapper $work_dir/trial_top.v
set target [open $wrapper w]
puts $target "module trial_top ();\n  $design u_block ();\nendmodule"
close $target

read_lef $tech_lef
foreach lef $cell_lefs {
    if {![string match *fakeram* $lef]} {
        read_lef $lef
    }
}
read_lef $::env(VIEWS_LEF)
read_verilog $wrapper
link_design trial_top

set master [[ord::get_db] findMaster $design]
set tech_units [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set width [expr {[$master getWidth] / $tech_units}]
set height [expr {[$master getHeight] / $tech_units}]
initialize_floorplan -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list [expr {$margin / 2}] [expr {$margin / 2}] [expr {$width + 1.5 * $margin}] [expr {$height + 1.5 * $margin}]] \
    -site $site_name
source $platform_dir/openRoad/make_tracks.tcl
place_macro -macro_name u_block -location [list $margin $margin] -orientation R0

# the placed block, each pin's extent as placed and its shapes as drawn, in um from the block's lower left corner
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set instance [$block findInst u_block]
set box [$instance getBBox]
set output [open $::env(OUTPUT) w]
puts $output [join [list block [expr {[$box getDX] / $units}] [expr {[$box getDY] / $units}] \
    [$instance getPlacementStatus] [$instance getOrient]] \t]
foreach iterm [$instance getITerms] {
    set mterm [$iterm getMTerm]
    set extent [$iterm getBBox]
    puts $output [join [list pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] \
        [expr {([$extent xMin] - [$box xMin]) / $units}] [expr {([$extent yMin] - [$box yMin]) / $units}] \
        [expr {([$extent xMax] - [$box xMin]) / $units}] [expr {([$extent yMax] - [$box yMin]) / $units}]] \t]
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            puts $output [join [list shape [$mterm getName] [[$shape getTechLayer] getName] [expr {[$shape xMin] / $units}] \
                [expr {[$shape yMin] / $units}] [expr {[$shape xMax] / $units}] [expr {[$shape yMax] / $units}]] \t]
        }
    }
}
puts $output end
close $output
