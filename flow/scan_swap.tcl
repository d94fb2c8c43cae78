source flow/setup.tcl
read_db $layout_dir/power_grid.odb
source flow/scan.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set kept_flops [reset_synchronizer_flops]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $scan_flop_map $name] || [$inst getName] in $kept_flops} continue
    # swapMaster needs equal pin counts, so the scan twin is a new instance under the old name
    set flop_name [$inst getName]
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_flop_map $name]] "$flop_name.scan"]
    foreach pin {D CLK QN} {
        [$twin findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$twin findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $twin rename $flop_name
    incr swapped
}
puts "scan swap: $swapped flops swapped, [llength $kept_flops] reset synchronizer flops kept: $kept_flops"
global_connect

write_db $layout_dir/scan_swap.odb
