source flow/settings.tcl
set grade_dir $build_dir/grade
set grade_layout $grade_dir/layout
set grade_work $grade_dir/work
file mkdir $grade_layout $grade_work

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}

# hold is repaired at all three corners. The sequential libraries are the run-time copies whose clock gate
# arcs carry no when condition, so that the registers behind the clock gates stay clocked in shift mode.
define_corners slow typical fast
foreach corner {slow typical fast} {
    foreach liberty [set ${corner}_liberty] {
        if {[string match *_SEQ_* $liberty]} {
            set liberty $::env(SEQ_LIBERTY_DIR)/[file tail $liberty]
        }
        read_liberty -corner $corner $liberty
    }
}

# the extracted parasitics of one layout, read for each corner
proc read_parasitics {spef} {
    foreach corner {slow typical fast} {
        read_spef -corner $corner $spef
    }
}
