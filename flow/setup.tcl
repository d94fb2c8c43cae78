source flow/settings.tcl
# steps that use the router's own commands
set step_dir $::env(FLOW_STEP_DIR)
file mkdir $layout_dir

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
# stages from the clock tree on repair hold at the fast corner too
if {[info exists timing_corners] && $timing_corners eq {slow fast}} {
    define_corners slow fast
    foreach corner $timing_corners {
        foreach liberty [set ${corner}_liberty] {
            read_liberty -corner $corner $liberty
        }
    }
} else {
    foreach liberty $slow_liberty {
        read_liberty $liberty
    }
}
