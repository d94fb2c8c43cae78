source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# save_image draws only inside a running view, which gui::show starts and closes again
proc draw_pictures {} {
    gui::clear_highlights -1
    gui::clear_selections
    gui::fit

    # cells only: wires, supplies and fill off, so that the clusters read
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/Fill cell" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Misc/Detailed view" visible true
    gui::set_display_controls "Misc/Highlight selected" visible true

    # SRAMs, then the spare cells
    select -type Inst -name *u_macro -highlight 0
    select -type Inst -name spare_* -highlight 1

    # save_image leaves out the view's scale bar, so a 50 um ruler under the die stands in for it
    lassign [ord::get_die_area] x0 y0 x1 y1
    gui::set_display_controls "Rulers" visible true
    gui::add_ruler $x0 [expr {$y0 - 6}] [expr {$x0 + 50}] [expr {$y0 - 6}] "length (um)"
    set area [list [expr {$x0 - 6}] [expr {$y0 - 14}] [expr {$x1 + 6}] [expr {$y1 + 6}]]
    save_image -width 800 -area $area $::env(PICTURE_SMALL)
    save_image -width 2400 -area $area $::env(PICTURE_LARGE)
}
gui::show draw_pictures false
