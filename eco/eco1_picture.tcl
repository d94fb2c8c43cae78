source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# the edit's area: its new registers, gates and clock leaves, with some of the layout around them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set new_patterns {eco1_* u_register_file.captured_* u_fit_queue.last_line*}
set x_min 1e9
set y_min 1e9
set x_max -1e9
set y_max -1e9
foreach inst [$block getInsts] {
    set name [$inst getName]
    set new 0
    foreach pattern $new_patterns {
        if {[string match $pattern $name]} {
            set new 1
        }
    }
    if {!$new} continue
    set box [$inst getBBox]
    set x_min [expr {min($x_min, [$box xMin] / double($dbu))}]
    set y_min [expr {min($y_min, [$box yMin] / double($dbu))}]
    set x_max [expr {max($x_max, [$box xMax] / double($dbu))}]
    set y_max [expr {max($y_max, [$box yMax] / double($dbu))}]
}
set margin 6.0

proc draw_picture {} {
    global x_min y_min x_max y_max margin new_patterns
    gui::clear_highlights -1
    gui::clear_selections
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/Fill cell" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Misc/Highlight selected" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible false

    # new cells in the first highlight colour
    foreach pattern $new_patterns {
        select -type Inst -name $pattern -highlight 0
    }
    set area [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] [expr {$x_max + $margin}] [expr {$y_max + $margin}]]
    save_image -area $area -width 800 $::env(PICTURE_SMALL)
}
gui::show "draw_picture" false
puts [format "eco picture: area %.1f %.1f to %.1f %.1f um" $x_min $y_min $x_max $y_max]
