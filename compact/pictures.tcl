source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
# rc.tcl needs the command units, which come with the first liberty library
foreach liberty $slow_liberty {
    read_liberty $liberty
}
read_def $::env(PICTURE_DEF)
source flow/rc.tcl

# global route
set_global_routing_layer_adjustment $routing_layers $routing_adjustment
# a route that leaves overflow is the one most worth drawing, so congestion does not end the run here
tee -variable route_log {global_route -verbose -allow_congestion}
if {![regexp -line {^Total\s.*$} $route_log overflow]} {
    error "the global route printed no overflow total"
}
puts "global route overflow (resource, demand, usage, max H / max V / total overflow): $overflow"

# save_image draws only inside a running view, which gui::show starts and closes again
proc draw_pictures {} {
    gui::clear_highlights -1
    gui::clear_selections
    gui::fit

    # supplies, fill and names off
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/Fill cell" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Misc/Detailed view" visible true
    gui::set_display_controls "Misc/Highlight selected" visible true

    # SRAMs
    select -type Inst -name *u_macro -highlight 0

    # save_image leaves out the view's scale bar, so a 50 um ruler under the die stands in for it
    lassign [ord::get_die_area] x0 y0 x1 y1
    gui::set_display_controls "Rulers" visible true
    gui::add_ruler $x0 [expr {$y0 - 6}] [expr {$x0 + 50}] [expr {$y0 - 6}] "length (um)"

    # room on the right for the legend, which would cover the die's corner
    set area [list [expr {$x0 - 6}] [expr {$y0 - 14}] [expr {$x1 + 40}] [expr {$y1 + 6}]]

    # placement density
    gui::set_heatmap Placement ShowLegend 1
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    save_image -width 800 -area $area $::env(PICTURE_DENSITY)
    gui::set_display_controls "Heat Maps/Placement Density" visible false

    # routing congestion
    gui::set_heatmap Routing ShowLegend 1
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    save_image -width 800 -area $area $::env(PICTURE_CONGESTION)
}
gui::show draw_pictures false
