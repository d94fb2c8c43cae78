source flow/settings.tcl
set mode $::env(VIEW_MODE)
set views_dir $build_dir/views
set work_dir $build_dir/views_work
set corners {SS TT FF}

# all three corners in one session, so that each reference register lies near its clock's mean at every corner
define_corners {*}$corners
suppress_msg 1212
foreach {corner process} {slow SS typical TT fast FF} {
    foreach liberty [set ${corner}_liberty] {
        if {[string match *_SEQ_* $liberty]} {
            set liberty $work_dir/liberty/[file tail $liberty]
        }
        read_liberty -corner $process $liberty
    }
}
read_verilog $views_dir/$design.v
link_design $design
foreach process $corners {
    read_spef -corner $process $views_dir/$design.spef
}

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set written $work_dir/$design.$mode.sdc
write_sdc -no_timestamp -digits 4 $written

# reference registers of the port budgets, with their clock arrival midway between early and late
set source [open $written]
set body {}
foreach line [split [string trimright [read $source] \n] \n] {
    # the SRAM's one view is read for each corner, and write_sdc repeats its derates for each copy
    if {[string match set_timing_derate* $line] && $line in $body} continue
    lappend body $line
}
set body [join $body \n]
close $source
set references [lsort -unique [regexp -all -inline {\-clock \[get_clocks \{\S+\}\] -\S+ -add_delay -reference_pin \[get_pins \{\S+\}\]} $body]]
set lines {}
foreach reference $references {
    regexp {get_clocks \{(\S+)\}.*get_pins \{(\S+)\}} $reference -> clock pin
    if {[dict exists $lines $clock,$pin]} continue
    set means {}
    set arrivals {}
    foreach process $corners {
        lappend means [format %.1f [mean_clock_arrival $clock $process]]
        sta::redirect_string_begin
        report_arrival -scene $process -digits 3 [get_pins $pin]
        set report [sta::redirect_string_end]
        if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $report -> early late]} {
            error "no rising arrival of $clock at $pin at $process"
        }
        lappend arrivals [format %.1f [expr {($early + $late) / 2}]]
    }
    dict set lines $clock,$pin [format "#   %-8s %s, %s ps (mean %s ps)" $clock $pin [join $arrivals ", "] [join $means ", "]]
}
if {![dict size $lines]} {
    error "constraints/$mode.sdc sets no port budget against a reference register"
}

set target [open $views_dir/$design.$mode.sdc w]
puts $target "# $design constraints of mode $mode for the routed block, written by make views (flow/views_constraints.tcl)"
puts $target "# from constraints/$mode.sdc on the final netlist and its SPEF. Clocks are propagated, times are in ps and loads"
puts $target "# in fF, and the block is timed with on-chip variation."
puts $target "# The port budgets count from the clock arrival at the reference register of each clock (-reference_pin),"
puts $target "# the register nearest that clock's mean arrival at SS, TT and FF. Arrivals at SS, TT and FF:"
puts $target [join [dict values $lines] \n]
puts $target $body
close $target
