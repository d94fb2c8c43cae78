set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set gate_master [[ord::get_db] findMaster $scan_out_gate_cell]

# scan flops by clock, west to east
set flops [dict create]
foreach clock $chain_clocks {
    dict set flops $clock {}
}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || ![[$inst getMaster] isSequential]} continue
    set clock [clock_source [$inst findITerm CLK]]
    if {![dict exists $flops $clock]} {
        error "scan stitch: [$inst getName] is clocked from '$clock'"
    }
    set location [$inst getLocation]
    dict lappend flops $clock [list [lindex $location 0] [lindex $location 1] $inst]
}

# chains 0 to 7 on clk, in bands from south to north; chain 8 on cfg_clk
lassign $chain_clocks core_clock port_clock
set core_flops [lsort -real -index 1 [dict get $flops $core_clock]]
set band_size [expr {int(ceil([llength $core_flops] / double($core_chain_count)))}]
set chains {}
for {set chain 0} {$chain < $core_chain_count} {incr chain} {
    set band [lrange $core_flops [expr {$chain * $band_size}] [expr {($chain + 1) * $band_size - 1}]]
    lappend chains [list $core_clock [lmap entry [lsort -real -index 0 $band] { lindex $entry 2 }]]
}
lappend chains [list $port_clock [lmap entry [lsort -real -index 0 [dict get $flops $port_clock]] { lindex $entry 2 }]]

set report [open $scan_chain_file w]
set index 0
foreach chain $chains {
    lassign $chain clock members

    # a chain must not end on a synchronizer's first stage
    set last [expr {[llength $members] - 1}]
    for {set position $last} {$position >= 0} {incr position -1} {
        if {![string match *.stage1* [[lindex $members $position] getName]]} break
    }
    if {$position < 0} {
        error "scan stitch: chain $index holds only first synchronizer stages"
    }
    if {$position != $last} {
        set end [lindex $members $position]
        set members [lreplace $members $position $position]
        lappend members $end
    }

    # scan_in, then each QN to the next SI, then scan_out
    set scan_in [[$block findBTerm "scan_in\[$index\]"] getNet]
    [[lindex $members 0] findITerm SI] connect $scan_in
    for {set position 1} {$position < [llength $members]} {incr position} {
        set previous [[[lindex $members [expr {$position - 1}]] findITerm QN] getNet]
        [[lindex $members $position] findITerm SI] connect $previous
    }
    set tail [[[lindex $members end] findITerm QN] getNet]
    set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]

    # the chain's end reaches the port through an AND with scan_en, so that scan_out stays 0 in
    # functional mode as the RTL ties it, and is never unknown after reset
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
    set gated [odb::dbNet_create $block "scan_out_gated_$index"]
    [$gate findITerm A] connect $tail
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect $gated

    # each flop passes SI to QN inverted, and so may the port driver
    set inversions [llength $members]
    foreach iterm [$out_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        if {[string match INV* [[[$iterm getInst] getMaster] getName]]} {
            incr inversions
        }
        # the RTL ties scan_out low behind a port buffer, which now takes the chain's end
        set buffer_input [[$iterm getInst] findITerm A]
        set tie_net [$buffer_input getNet]
        $buffer_input disconnect
        $buffer_input connect $gated
        $gate setLocation {*}[[$iterm getInst] getLocation]
        $gate setPlacementStatus PLACED
        if {[llength [$tie_net getITerms]] == 1} {
            set tie [[lindex [$tie_net getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }
    }

    set polarity [expr {$inversions % 2 ? "inverted" : "true"}]
    puts $report "chain $index clock $clock length [llength $members] in scan_in\[$index\] out scan_out\[$index\] inversions $inversions polarity $polarity"
    foreach member $members {
        puts $report "  [string map {\\ {}} [$member getName]]"
    }
    incr index
}
close $report
puts "scan stitch: [llength $chains] chains, lengths [lmap chain $chains { llength [lindex $chain 1] }]"

# the output gates are new cells, so they join the supply nets here
global_connect
