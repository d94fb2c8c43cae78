source grade/setup.tcl
set eco_dir $grade_layout
file mkdir $eco_dir/route_check
read_db $eco_dir/hold_shift.odb
source flow/rc.tcl
set ::clock_tree_built 1
read_sdc $sdc_func
set block [ord::get_db_block]

# wires of the start stay where they are sound; the router connects the new pins and the new nets.
# A route that stops on the pins of a net that the edit never touched is taken up again with that
# net's wires removed as well, at most three times.
set attempts 0
while 1 {
    incr attempts
    if {![catch {detailed_route -output_drc $eco_dir/route_drc.rpt -bottom_routing_layer [lindex [split $routing_layers -] 0] \
        -top_routing_layer [lindex [split $routing_layers -] 1] -verbose 1} message]} break
    puts "grade route: attempt $attempts stopped: $message"
    set nets {}
    foreach word [regexp -all -inline {[^\s,;:()'"]+} $message] {
        set net [$block findNet $word]
        if {$net eq "NULL"} {
            set inst [$block findInst [lindex [split $word /] 0]]
            if {$inst eq "NULL"} continue
            set iterm [$inst findITerm [lindex [split $word /] end]]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
        }
        lappend nets $net
    }
    if {$attempts >= 3 || [llength $nets] == 0} {
        error "grade route: the route stopped and no net to route again was found in: $message"
    }
    foreach net [lsort -unique $nets] {
        puts "grade route: wires of [$net getName] removed"
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
puts "grade route: routed in $attempts attempt(s)"

write_db $eco_dir/route.odb

# the routed layout as the timing sessions of each mode read it
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/route_check/final.spef
write_verilog -remove_cells [list $tap_cell {*}$filler_cells] $eco_dir/route_check/final.v
