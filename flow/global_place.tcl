source flow/setup.tcl
read_db $layout_dir/scan_swap.odb
read_sdc $sdc_func
source flow/rc.tcl
source flow/scan.tcl

global_placement -timing_driven -density $placement_density -pad_left $placement_padding -pad_right $placement_padding

source flow/scan_stitch.tcl

write_db $layout_dir/global_place.odb
write_def $layout_dir/global_place.def
write_verilog -remove_cells $tap_cell $layout_dir/global_place.v
