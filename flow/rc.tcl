source $platform_dir/setRC.tcl
# M5 has a third of the resistance of the platform's clock estimate, and the tree runs there
set_wire_rc -clock -layer M5
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_dont_use $dont_use_cells
