source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
# a Liberty file sets the units in which the platform gives its layer values
read_liberty $liberty_dir/fakeram_256x128.lib
read_def $layout_dir/final.def
source $platform_dir/setRC.tcl

# the platform has one set of rules with one model, which sign-off takes at SS, TT and FF alike
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/views/$design.spef
