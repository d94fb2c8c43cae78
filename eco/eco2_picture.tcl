source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# the change's area: the spares that it uses, the nets that it made and the registers that it reaches
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set used {}
set file [open $::env(PICTURE_USED)]
foreach line [lrange [split [read $file] \n] 2 end] {
    if {$line ne ""} {
        lappend used [lindex [split $line ,] 0]
    }
}
close $file
set x_min 1e9
set y_min 1e9
set x_max -1e9
set y_max -1e9
foreach name $used {
    set box [[$block findInst $name] getBBox]
    set x_min [expr {min($x_min, [$box xMin] / double($dbu))}]
    set y_min [expr {min($y_min, [$box yMin] / double($dbu))}]
    set x_max [expr {max($x_max, [$box xMax] / double($dbu))}]
    set y_max [expr {max($y_max, [$box yMax] / double($dbu))}]
}
foreach net [$block getNets] {
    if {![string match eco2_* [$net getName]] || [$net getWire] eq "NULL"} continue
    set box [$net getTermBBox]
    set x_min [expr {min($x_min, [$box xMin] / double($dbu))}]
    set y_min [expr {min($y_min, [$box yMin] / double($dbu))}]
    set x_max [expr {max($x_max, [$box xMax] / double($dbu))}]
    set y_max [expr {max($y_max, [$box yMax] / double($dbu))}]
}
set margin 4.0

proc draw_picture {} {
    global x_min y_min x_max y_max margin used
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

    # used spares in the first highlight colour, the new nets' wires in the second
    foreach name $used {
        select -type Inst -name $name -highlight 0
    }
    select -type Net -name eco2_* -highlight 1
    set area [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] [expr {$x_max + $margin}] [expr {$y_max + $margin}]]
    save_image -area $area -width 1000 $::env(PICTURE_SMALL)
}
gui::show "draw_picture" false
puts [format "eco2 picture: area %.1f %.1f to %.1f %.1f um" $x_min $y_min $x_max $y_max]
