source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_db $layout_dir/final.odb

# each layer in use is one obstruction over the whole block, beside the signal pins and the M9 supply pins
write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
