source grade/setup.tcl
read_db $build_dir/eco1/layout/final.odb
source flow/rc.tcl
read_parasitics $build_dir/eco1/layout/final.spef
set ::clock_tree_built 1
read_sdc $sdc_func
set block [ord::get_db_block]
set report [open $grade_layout/swap.rpt w]
puts $report "clk period [format %.3f [get_property [get_clocks clk] period]] ps, func at SS on the extracted parasitics of release 1.1"

# the router's extraction reads setup about 5 ps short of sign-off's, and the hold buffers load the paths
# that they tap, so the swaps aim above zero
set setup_target 8.0
set slvt_limit 28.0
# an SLVT cell is 15 to 20% faster than its LVT twin at SS
set swap_gain 0.15
# cells with less hold slack than this through them are swapped only when nothing else closes the path
set hold_reserve 20.0
set rounds 8

foreach register $feedback_registers {
    dict set feedback_names [get_full_name $register] 1
}

proc path_class {start end} {
    global feedback_names
    set end_cell [lindex [split $end /] 0]
    set start_cell [lindex [split $start /] 0]
    if {[dict exists $feedback_names [join [lrange [split $end /] 0 end-1] /]]} {
        return "feedback group"
    }
    if {[string first / $start] < 0 || [string first / $end] < 0} {
        return "ports"
    }
    if {[string match *.u_macro* $start]} {
        return "SRAM read"
    }
    if {[string match u_image.u_resampler.product_* $end]} {
        return "resampler product"
    }
    if {[string match u_image.u_resampler.* $end]} {
        return "resampler, other"
    }
    if {[string match u_measure.u_peak_finder.* $end]} {
        return "peak finder"
    }
    return "other"
}

# failing endpoints with their stages: each stage is cell, master, delay and hold slack through it.
# Cells are kept as objects, since their names hold brackets that a name search reads as patterns.
# A path list lasts only until the next search, so everything is read out at once.
proc failing_paths {limit} {
    set result {}
    foreach path [find_timing_paths -path_delay max -corner slow -slack_max $limit -sort_by_slack \
        -group_path_count 5000 -endpoint_path_count 1] {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        set stages {}
        set previous ""
        set pins {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            # a path that starts at a register's output has no point for its clock pin, so that stage
            # counts no delay
            if {[get_property $pin direction] eq "output"} {
                set cell [get_cells -of_objects $pin]
                lappend stages [list $cell [get_property $cell ref_name] \
                    [expr {$previous eq "" ? 0.0 : $arrival - $previous}] [get_property $pin slack_min] $pin]
            }
            lappend pins $pin
            set previous $arrival
        }
        lappend result [list $start $end [get_property $path slack] $stages $pins]
    }
    return $result
}

proc class_table {title paths} {
    global report
    set classes [dict create]
    foreach path $paths {
        lassign $path start end slack
        set class [path_class $start $end]
        if {![dict exists $classes $class]} {
            dict set classes $class [list 0 $slack]
        }
        lassign [dict get $classes $class] count worst
        dict set classes $class [list [incr count] [expr {min($worst, $slack)}]]
    }
    puts $report "$title"
    foreach class {"resampler product" "resampler, other" "peak finder" "SRAM read" "ports" "feedback group" "other"} {
        if {[dict exists $classes $class]} {
            lassign [dict get $classes $class] count worst
            puts $report [format "  %-20s %4d endpoints, worst %7.1f ps" $class $count $worst]
        } else {
            puts $report [format "  %-20s %4d endpoints" $class 0]
        }
    }
}

proc slvt_share {} {
    global block
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || ![string match *_ASAP7_75t_* $master]} continue
        incr cells
        if {[string match *_ASAP7_75t_SL $master]} {
            incr slvt
        }
    }
    return [list $slvt $cells [expr {100.0 * $slvt / $cells}]]
}

# hold in both modes at SS, TT and FF, one session a mode, on the netlist as it stands
proc time_hold {tag} {
    global grade_work build_dir tap_cell filler_cells
    set netlist $grade_work/$tag.v
    write_verilog -remove_cells [list $tap_cell {*}$filler_cells] $netlist
    set sessions {}
    foreach mode {func shift} {
        set rpt $grade_work/${tag}_$mode.rpt
        file delete $rpt
        lappend sessions $rpt [open "|env TIMING_MODE=$mode TIMING_NETLIST=$netlist TIMING_SPEF=$build_dir/eco1/layout/final.spef TIMING_REPORT=$rpt $::env(GRADE_STA) grade/timing.tcl 2>@1" r]
    }
    set lines {}
    foreach {rpt channel} $sessions {
        read $channel
        if {[catch {close $channel} message] || ![file exists $rpt]} {
            error "hold timing of $tag stopped: $message"
        }
        set file [open $rpt]
        foreach line [split [read $file] \n] {
            if {[regexp {^(func|shift) (SS|TT|FF) setup} $line]} {
                lappend lines $line
            }
        }
        close $file
    }
    if {[llength $lines] != 6} {
        error "hold timing of $tag gave [llength $lines] of 6 mode and corner lines"
    }
    return $lines
}

# before: the failing paths by class and the worst ones in full
set before [failing_paths 0]
class_table "failing endpoints at 1.000 ns before the swaps: [llength $before]" $before
puts $report ""
puts $report "worst paths before the swaps"
close $report
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 3 -digits 1 -fields {slew cap fanout} >> $grade_layout/swap.rpt
set report [open $grade_layout/swap.rpt a]
foreach line [time_hold round0] {
    puts $report "before: $line"
}

# rounds: on each path below the target the LVT cells with the most delay are swapped first, those with
# little hold slack after the rest, and the launching register only where nothing else closes the path
set swapped [dict create]
set swap_list [open $grade_layout/swapped_cells.txt w]
for {set round 1} {$round <= $rounds} {incr round} {
    set paths [failing_paths $setup_target]
    if {[llength $paths] == 0} break
    set chosen [dict create]
    foreach path $paths {
        lassign $path start end slack stages
        set need [expr {$setup_target - $slack}]
        set gained 0.0
        set candidates {}
        set launch {}
        foreach stage $stages {
            lassign $stage cell master delay hold
            if {[dict exists $chosen $cell]} {
                set gained [expr {$gained + $swap_gain * $delay}]
                continue
            }
            if {![string match *_ASAP7_75t_L $master] || [dict exists $swapped $cell]} continue
            set twin [string range $master 0 end-1]SL
            if {[get_lib_cells -quiet */$twin] eq ""} continue
            if {[string match *DFF* $master] || [string match SDF* $master]} {
                set launch [list $cell $twin $delay]
                continue
            }
            lappend candidates [list $cell $twin $delay [expr {$hold < $hold_reserve ? 1 : 0}]]
        }
        foreach candidate [lsort -integer -index 3 [lsort -real -decreasing -index 2 $candidates]] {
            if {$gained >= $need} break
            lassign $candidate cell twin delay
            dict set chosen $cell $twin
            set gained [expr {$gained + $swap_gain * $delay}]
        }
        if {$gained < $need && $launch ne ""} {
            lassign $launch cell twin delay
            dict set chosen $cell $twin
        }
    }
    if {[dict size $chosen] == 0} break
    dict for {cell twin} $chosen {
        set master [get_property $cell ref_name]
        replace_cell $cell [lindex [get_lib_cells */$twin] 0]
        dict set swapped $cell $round
        puts $swap_list "$round [get_full_name $cell] $master $twin"
    }
    lassign [slvt_share] slvt cells share
    set worst [get_property [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0] slack]
    set failing [llength [find_timing_paths -path_delay max -corner slow -slack_max 0 -group_path_count 5000 -endpoint_path_count 1]]
    puts $report [format "round %d: %d paths under +%.0f ps, %d cells swapped, SLVT %d of %d cells (%.2f%%), worst setup at SS %.1f ps, %d failing" \
        $round [llength $paths] $setup_target [dict size $chosen] $slvt $cells $share $worst $failing]
    foreach line [time_hold round$round] {
        puts $report "  round $round: $line"
    }
    flush $report
    if {$share > $slvt_limit} {
        error "swap: SLVT share [format %.2f $share]% is over $slvt_limit%"
    }
}

# paths that the swaps cannot close, where every cell is already SLVT: the capturing register takes its
# SLVT twin where the paths that it starts have hold slack to spare, and otherwise the net of the path with
# the most loads is split, its loads with setup slack to spare moved behind a new buffer in a free site
set split_reserve 25.0
# a capturing register that starts paths with this much hold slack may take its SLVT twin
set capture_reserve 12.0
set start_status [dict create]
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}
remove_fillers
global_route -start_incremental
set split_buffers {}
set split_nets [dict create]
set captures 0
set unit [$block getDbUnitsPerMicron]
for {set pass 1} {$pass <= 6} {incr pass} {
    set paths [failing_paths $setup_target]
    if {[llength $paths] == 0} break
    set changed 0
    foreach path $paths {
        lassign $path start end slack stages pins
        set capture [get_cells -of_objects [lindex $pins end]]
        set master [get_property $capture ref_name]
        set output [lindex [get_pins -of_objects $capture -filter "direction == output"] 0]
        if {[string match *_ASAP7_75t_L $master] && ![dict exists $swapped $capture]
            && [get_property $output slack_min] >= $capture_reserve} {
            set twin [string range $master 0 end-1]SL
            replace_cell $capture [lindex [get_lib_cells */$twin] 0]
            dict set swapped $capture split$pass
            puts $swap_list "split$pass [get_full_name $capture] $master $twin"
            incr captures
            incr changed
            continue
        }
        set heaviest ""
        set most 3
        foreach stage $stages {
            set driver [lindex $stage 4]
            set net [get_nets -of_objects $driver]
            if {[dict exists $split_nets [get_full_name $net]]} continue
            set loads [get_pins -of_objects $net -filter "direction == input"]
            if {[llength $loads] > $most} {
                set most [llength $loads]
                set heaviest $driver
            }
        }
        if {$heaviest eq ""} continue
        set net [get_nets -of_objects $heaviest]
        set on_path [lindex $pins [expr {[lsearch -exact $pins $heaviest] + 1}]]
        set moved {}
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            if {$load eq $on_path} continue
            set worst [find_timing_paths -through $load -path_delay max -corner slow -group_path_count 1]
            if {[llength $worst] == 0 || [get_property [lindex $worst 0] slack] >= $split_reserve} {
                lappend moved $load
            }
        }
        dict set split_nets [get_full_name $net] 1
        if {[llength $moved] < 2} continue
        set sum_x 0
        set sum_y 0
        foreach load $moved {
            set location [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation]
            incr sum_x [lindex $location 0]
            incr sum_y [lindex $location 1]
        }
        set x [expr {$sum_x / double([llength $moved]) / $unit}]
        set y [expr {$sum_y / double([llength $moved]) / $unit}]
        set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins $moved -location [list $x $y] \
            -buffer_name split_buffer -net_name split_net]
        lappend split_buffers $buffer
        puts $report [format "split %d: %s, %d of %d loads behind %s" $pass [get_full_name $net] [llength $moved] \
            [expr {$most}] [get_full_name $buffer]]
        incr changed
    }
    if {$changed == 0} break
}
close $swap_list

# the new buffers are legalized with every other cell held, and the nets whose loads moved routed again
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
set new_insts {}
foreach buffer $split_buffers {
    set inst [sta::sta_to_db_inst $buffer]
    $inst setPlacementStatus PLACED
    lappend new_insts $inst
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        $inst setPlacementStatus [dict get $start_status [$inst getName]]
    }
}
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_connect
global_route -end_incremental
set start_out [open $grade_layout/start_cells.txt w]
dict for {name status} $start_status {
    if {![string match *FILLER* $name]} {
        puts $start_out "$name $status"
    }
}
close $start_out
puts $report [format "capturing registers swapped %d, split buffers %d" $captures [llength $split_buffers]]

set after [failing_paths $setup_target]
class_table "endpoints under +[format %.0f $setup_target] ps after [dict size $swapped] swaps: [llength $after]" $after
puts $report "worst setup at SS after the swaps"
close $report
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 1 -digits 1 >> $grade_layout/swap.rpt
write_db $grade_layout/swap.odb
set worst [get_property [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0] slack]
puts [format "swap: %d cells swapped, %d split buffers, %d endpoints under +%.0f ps, worst setup at SS %.1f ps" \
    [dict size $swapped] [llength $split_buffers] [llength $after] $setup_target $worst]
if {$worst < 0} {
    error "swap: setup at SS stays at [format %.1f $worst] ps"
}
