source flow/setup.tcl
source $step_dir/eco2_route_steps.tcl
set eco_dir [expr {[info exists ::env(ECO2_LAYOUT)] ? $::env(ECO2_LAYOUT) : "$build_dir/eco2/layout"}]

read_def $eco_dir/route.def

# the only faults allowed are the dead ends of the stubs that the route stage listed
set stub_nets {}
set file [open $eco_dir/route_stubs.rpt]
foreach line [split [read $file] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    lappend stub_nets [lindex [regexp -all -inline {\S+} $line] 0]
}
close $file
lassign [eco2_wiring_faults] faults listing
set listed 0
set unexpected 0
foreach {_ kind net} [regexp -all -inline -line {^(\w+) (\S+) M\d+ \([-\d.]+, [-\d.]+\)$} $listing] {
    incr listed
    if {$kind ne "DeadEnd" || $net ni $stub_nets} {
        incr unexpected
    }
}
if {$listed != $faults} {
    error "eco route: $faults wiring faults counted and $listed listed"
}
puts "eco route: wiring faults $faults, $unexpected of them not at a listed stub"
if {$unexpected > 0} {
    error "eco route: opens, dead ends or loose shapes in $eco_dir/route.def"
}

# the check counts dead ends among its violations; those of the listed stubs are let stand
eco2_check_drc $eco_dir/route_check_drc.rpt
set file [open $eco_dir/route_check_drc.rpt]
set text [read $file]
close $file
set violations 0
set stubs 0
foreach {_ type sources} [regexp -all -inline -line {^violation type: (.*)\n\s*srcs: (.*)$} $text] {
    set nets [regexp -all -inline {\S+} [regsub -all {net:} $sources ""]]
    if {$type eq "DeadEnd" && [llength $nets] == 1 && [lindex $nets 0] in $stub_nets} {
        incr stubs
    } else {
        incr violations
    }
}
if {[regexp -all -line {^violation type:} $text] != $violations + $stubs} {
    error "eco route: unparsed entries in $eco_dir/route_check_drc.rpt"
}
puts "eco route: DRC count of the whole layout $violations, besides $stubs dead ends of the listed stubs"
if {$violations > 0} {
    error "eco route: $violations violations in $eco_dir/route.def, see $eco_dir/route_check_drc.rpt"
}

# a database read from DEF holds the supply pins first, where 1.4's holds them last, and the abstract lists
# pins in the database's order: they are made again, so that the abstract stays 1.4's
set block [ord::get_db_block]
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    set io [$bterm getIoType]
    set sig [$bterm getSigType]
    set special [$bterm isSpecial]
    set pins {}
    foreach bpin [$bterm getBPins] {
        set boxes [lmap box [$bpin getBoxes] {
            list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }]
        lappend pins [list [$bpin getPlacementStatus] $boxes]
    }
    odb::dbBTerm_destroy $bterm
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType $io
    $bterm setSigType $sig
    if {$special} {
        $bterm setSpecial
    }
    foreach pin $pins {
        lassign $pin status boxes
        set bpin [odb::dbBPin_create $bterm]
        $bpin setPlacementStatus $status
        foreach box $boxes {
            odb::dbBox_create $bpin {*}$box
        }
    }
}

write_db $eco_dir/route.odb
