source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# the swapped cells and the new buffers; a register's brackets stand as wildcards, since the
# layout keeps them escaped in its names
set swapped {}
set list [open $::env(PICTURE_SWAPS)]
foreach line [split [read $list] \n] {
    if {[llength $line] == 4} {
        lappend swapped [string map {[ * ] *} [lindex $line 1]]
    }
}
close $list

proc draw_picture {} {
    global swapped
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
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Misc/Highlight selected" visible true

    # swapped cells in the first highlight colour, the split buffers in the second
    foreach pattern $swapped {
        select -type Inst -name $pattern -highlight 0
    }
    select -type Inst -name split_buffer* -highlight 1
    save_image -width 800 $::env(PICTURE_SMALL)
}
gui::show "draw_picture" false
puts "grade picture: [llength $swapped] swapped cells"
