source flow/settings.tcl
set stage $::env(PICTURE_STAGE)

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# save_image draws only inside a running view, which gui::show starts and closes again
proc draw_pictures {stage} {
    gui::clear_highlights -1
    gui::clear_selections
    gui::fit

    # supplies, fill and names stay off, so that the cells and SRAMs read
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/Fill cell" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Instances/Pins" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Misc/Detailed view" visible true
    gui::set_display_controls "Misc/Highlight selected" visible true
    if {$stage eq "placed"} {
        gui::set_display_controls "Shape Types/Routing/*" visible false
    }

    # SRAMs
    select -type Inst -name *u_macro -highlight 0

    save_image -width 800 $::env(PICTURE_SMALL)
    save_image -width 2400 $::env(PICTURE_LARGE)
}
gui::show "draw_pictures $stage" false
