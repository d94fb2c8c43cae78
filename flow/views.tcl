source flow/settings.tcl
set process $::env(VIEW_CORNER)
set corner [dict get {SS slow TT typical FF fast} $process]
set views_dir $build_dir/views

# one corner a session: with several loaded, every model would get the slow corner's clock-to-output
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach liberty [set ${corner}_liberty] {
    read_liberty $liberty
}
read_db $layout_dir/final.odb
read_spef $layout_dir/final.spef

# the model is written without the ports' driving cells, whose delay would otherwise count into every arc
set source [open $sdc_func]
set lines [split [read $source] \n]
close $source
file mkdir $build_dir/views_work
set model_sdc $build_dir/views_work/model_$process.sdc
set target [open $model_sdc w]
puts $target [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
close $target
set ::clock_tree_built 1
read_sdc $model_sdc

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${design}_$process $views_dir/${design}_$process.lib
