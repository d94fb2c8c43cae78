source checks/layout_timing.tcl
set layout_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/layout"}]
set design_file [expr {[info exists ::env(DESIGN_FILE)] ? $::env(DESIGN_FILE) : "design.json"}]

if {[catch {
    set design_period [exec python3 checks/design_period.py $design_file clk]
    read_layout SS $layout_dir
    set period [get_property [get_clocks clk] period]

    # every loaded net has parasitics
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set unannotated 0
    foreach line [lrange [split $annotation "\n"] 1 end] {
        set pin [get_pins -quiet [string trim $line]]
        if {[llength $pin] != 1} continue
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] == 1 && [llength [get_pins -quiet -of_objects $net]] > 1} {
            incr unannotated
        }
    }

    if {![info exists ::feedback_registers] || [llength $::feedback_registers] == 0} {
        error "constraints/func.sdc defines no feedback registers"
    }
    with_output_to_variable endpoint_report {
        report_checks -path_group feedback -group_path_count 100000 -endpoint_path_count 1 -format end -digits 1
    }
    set slacks {}
    foreach line [split $endpoint_report "\n"] {
        if {[regexp {^(\S+) \(\S+\)\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+) \((MET|VIOLATED)\)$} $line -> pin slack]} {
            dict set slacks $pin $slack
        }
    }
    if {[dict size $slacks] == 0} {
        error "the feedback path group holds no paths"
    }
    with_output_to_variable worst_path {
        report_checks -path_group feedback -group_path_count 1 -fields {slew cap fanout} -digits 1
    }
    if {![regexp {Startpoint: (\S+)} $worst_path -> start_point] || ![regexp {Endpoint: (\S+)} $worst_path -> end_point]
        || ![regexp {\n\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)} $worst_path -> worst_slack]} {
        error "unparsed path report"
    }
} message]} {
    puts "feedback timing cannot run: $message"
    puts FAIL
    exit 1
}

set failing 0
set total_negative 0.0
dict for {pin slack} $slacks {
    if {$slack < 0} {
        incr failing
        set total_negative [expr {$total_negative + $slack}]
    }
}
puts $worst_path
puts "feedback path group at SS, $layout_dir/final.v with $layout_dir/final.spef"
puts [format "clock clk period %.3f ps, design file %s %.3f ps" $period $design_file $design_period]
puts [format "%-26s %s" "registers in the group" [llength $::feedback_registers]]
set data_pins [llength [lsearch -all [dict keys $slacks] */D]]
puts [format "%-26s %s (%s D, %s others)" "endpoint pins" [dict size $slacks] $data_pins [expr {[dict size $slacks] - $data_pins}]]
puts [format "%-26s %s ps" "worst setup slack" $worst_slack]
puts [format "%-26s %s" "failing endpoint pins" $failing]
puts [format "%-26s %.1f ps" "total negative slack" $total_negative]
puts [format "%-26s %s" "worst path from" $start_point]
puts [format "%-26s %s" "worst path to" $end_point]
puts [format "%-26s %s" "loaded nets without RC" $unannotated]
set period_differs [expr {abs($period - $design_period) > 0.001}]
if {$period_differs} {
    puts "the constraints time clk at a period other than the design file's"
}
if {$worst_slack < 0 || $unannotated > 0 || $period_differs} {
    puts FAIL
    exit 1
}
puts PASS
