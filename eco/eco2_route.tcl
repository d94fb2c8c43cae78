source flow/setup.tcl
source $step_dir/eco2_route_steps.tcl
set eco_dir [expr {[info exists ::env(ECO2_LAYOUT)] ? $::env(ECO2_LAYOUT) : "$build_dir/eco2/layout"}]
set start_def $build_dir/spares/layout/final.def
set route_layers M2-M5
set attempts_max 6

set wires [list python3 eco/eco2_wires.py]
foreach lef [list $tech_lef {*}$cell_lefs] {
    lappend wires --lef $lef
}
proc wires {args} {
    if {[catch {exec {*}$::wires {*}$args 2>@1} output]} {
        puts $output
        error "eco route: [lindex $args 0] failed"
    }
    puts $output
}

# frozen shapes of 1.4, the lost branches, and the router's copy of the nets cut at V5
wires prepare --base $start_def --edit $eco_dir/edit.def --touched $eco_dir/touched_nets.txt \
    --upper $eco_dir/upper_shapes.rpt --stubs $eco_dir/route_stubs.rpt --pruned $eco_dir/route_pruned.def \
    --scratch $eco_dir/route_start.def

set routed {}
set lost_by {}
set new_pins {}
set file [open $eco_dir/touched_nets.txt]
foreach line [split [read $file] \n] {
    set words [regexp -all -inline {\S+} $line]
    lassign $words kind name
    if {$kind ni {new gained lost}} continue
    if {$name ni $routed} {
        lappend routed $name
    }
    foreach pin [lrange $words 2 end] {
        if {$kind eq "lost"} {
            dict set lost_by $pin $name
        } else {
            dict lappend new_pins $name $pin
        }
    }
}
close $file

# a net with a stub under V5 and nothing to gain stays held, since the router drops dead ends; one that
# gains pins is routed, with its stub cut off at V5 like its other parts
set stub_nets {}
set file [open $eco_dir/route_stubs.rpt]
foreach line [split [read $file] \n] {
    set name [lindex [regexp -all -inline {\S+} $line] 0]
    if {$name ne "" && ![string match #* $name]} {
        if {![dict exists $new_pins $name]} {
            set routed [lsearch -all -inline -exact -not $routed $name]
        }
        lappend stub_nets $name
    }
}
close $file

read_def $eco_dir/route_start.def
eco2_keep_start
set block [ord::get_db_block]
set cells [llength [$block getInsts]]

proc find_iterm {name} {
    set slash [string last / $name]
    set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        return NULL
    }
    return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
}

# every net that is not routed, clock and supply nets included, becomes special with its shapes as special
# wires, which the router neither moves nor reroutes; routed nets keep their own wires as regular wiring
proc hold {free} {
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set held 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getName] in $free} continue
        $net setSpecial
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set special [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] \
                    [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
        incr held
    }
    return $held
}

# whether a net has wire or vias above M5
proc reaches_above {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        set layer [expr {[$shape isVia] ? [[[$shape getTechVia] getTopLayer] getName] : [[$shape getTechLayer] getName]}]
        if {$layer ni {M1 M2 M3 M4 M5}} {
            return 1
        }
    }
    return 0
}

# held signal nets with wire or vias on M1 to M3 in a box and none above M5, nearest to its centre first
proc nets_near {x1 y1 x2 y2} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        set distances {}
        set above 0
        foreach special [$net getSWires] {
            foreach sbox [$special getWires] {
                if {[$sbox isVia]} {
                    set layer [[[$sbox getTechVia] getBottomLayer] getName]
                    set top [[[$sbox getTechVia] getTopLayer] getName]
                } else {
                    set layer [[$sbox getTechLayer] getName]
                    set top $layer
                }
                if {$top ni {M1 M2 M3 M4 M5}} {
                    set above 1
                    break
                }
                if {[$sbox xMax] < $x1 || [$sbox xMin] > $x2 || [$sbox yMax] < $y1 || [$sbox yMin] > $y2} continue
                if {$layer ni {M1 M2 M3}} continue
                lappend distances [expr {abs([$sbox xMin] + [$sbox xMax] - $x1 - $x2) \
                    + abs([$sbox yMin] + [$sbox yMax] - $y1 - $y2)}]
            }
        }
        if {!$above && [llength $distances] > 0} {
            lappend found [list [tcl::mathfunc::min {*}$distances] [$net getName]]
        }
    }
    return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# A pin that the held wiring shuts in stops the route (DRT-0073, DRT-1231), and a knot that the routed nets
# cannot open leaves violations. The net that lost such a pin is then routed too, and otherwise the two
# nearest held signal nets on M1 to M3 that have no wire above M5, and the route starts again. Released
# nets keep their wires where the router can; their moves are spliced and reported. Clock and supply nets
# stay held.
set released {}
set attempt 0
while 1 {
    incr attempt
    if {$attempt > 1} {
        eco2_back_to_start
    }
    set block [ord::get_db_block]
    set free [concat $routed $released]
    foreach name $free {
        if {[reaches_above [$block findNet $name]]} {
            error "eco route: net $name has wire above M5 in $eco_dir/route_start.def"
        }
    }
    set held [hold $free]
    puts "eco route: attempt $attempt, $held nets held as special wiring, [llength $free] nets routed\
        ([llength $released] of them released)"

    # M5 is the top layer, since the router takes M6 and M7 for new branches as soon as they are open to it;
    # the prepared copy holds no routed net with wire above M5, which it would route anew
    set_routing_layers -signal $route_layers
    global_route -allow_congestion
    utl::teeStringBegin
    set failed [catch {eco2_detailed_route $eco_dir/route_drc.rpt [lindex [split $routing_layers -] 0] \
        [lindex [split $route_layers -] 1]} message]
    set listing [utl::teeStringEnd]

    # places to open: the pins that were shut in, or the boxes of the violations left
    set places {}
    set more {}
    set violations 0
    set stuck {}
    if {$failed} {
        foreach line [split $listing \n] {
            if {![regexp {DRT-0073|DRT-1231} $line]} continue
            foreach word [regexp -all -inline {[^\s,;:()'"]+/[^\s,;:()'"]+} $line] {
                set iterm [find_iterm $word]
                if {$iterm eq "NULL"} continue
                if {[$iterm getNet] ne "NULL"} {
                    lappend stuck "[[$iterm getNet] getName] ($word)"
                }
                if {[dict exists $lost_by $word] && [dict get $lost_by $word] ni [concat $free $more $stub_nets]} {
                    lappend more [dict get $lost_by $word]
                    puts "eco route: $word shut in, its former net [dict get $lost_by $word] is released"
                    continue
                }
                set box [$iterm getBBox]
                lappend places [list $word [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    } else {
        set file [open $eco_dir/route_drc.rpt]
        set text [read $file]
        close $file
        set violations [regexp -all -line {^violation type:} $text]
        foreach {_ sources} [regexp -all -inline -line {^\s*srcs: (.*)$} $text] {
            foreach source $sources {
                if {[string match net:* $source] && [string range $source 4 end] in $free} {
                    lappend stuck [string range $source 4 end]
                }
            }
        }
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        foreach {_ x1 y1 x2 y2} [regexp -all -inline -line {^\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
            lappend places [list "violation at ($x1 $y1)" [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
                [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
        }
    }
    set places [lsort -unique $places]
    set stuck [lsort -unique $stuck]
    if {[llength $places] > 12} {
        error "eco route: no route on M1 to M5 at attempt $attempt, with [llength $places] places to open, for\
            [join $stuck {, }]; V5 and above stay closed, see $eco_dir/route_drc.rpt"
    }
    set margin 200
    foreach place $places {
        lassign $place what x1 y1 x2 y2
        set near {}
        foreach name [nets_near [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] {
            if {$name ni [concat $free $more] && [llength $near] < 2 && $name ni $stub_nets} {
                lappend near $name
            }
        }
        puts "eco route: $what, nets released there: $near"
        lappend more {*}$near
    }

    if {!$failed && $violations == 0} break
    if {[llength $more] == 0 || $attempt >= $attempts_max} {
        error "eco route: no route on M1 to M5 at attempt $attempt ([expr {$failed ? $message : "$violations violations"}])\
            for [join $stuck {, }], and no further net to release; V5 and above stay closed"
    }
    lappend released {*}$more
}
puts "eco route: router DRC count 0 after $attempt attempt(s)"
if {[llength [$block getInsts]] != $cells} {
    error "eco route: the router added [expr {[llength [$block getInsts]] - $cells}] cells"
}
write_def $eco_dir/route_routed.def

# only the new wiring goes into the edit's DEF
set file [open $eco_dir/route_released.txt w]
puts -nonewline $file [join [lmap name $released {string cat $name \n}] ""]
close $file
set file [open $eco_dir/route_free.txt w]
puts -nonewline $file [join [lmap name $free {string cat $name \n}] ""]
close $file
wires splice --base $start_def --edit $eco_dir/edit.def --pruned $eco_dir/route_pruned.def \
    --scratch $eco_dir/route_start.def \
    --routed $eco_dir/route_routed.def --touched $eco_dir/touched_nets.txt --released $eco_dir/route_released.txt \
    --free $eco_dir/route_free.txt --upper $eco_dir/upper_shapes.rpt --out $eco_dir/route.def \
    --rerouted $eco_dir/rerouted_nets.txt --report $eco_dir/route.rpt
set file [open $eco_dir/route.rpt a]
puts $file "\nrouter DRC count: 0, after $attempt attempt(s)"
close $file
wires check --edit $eco_dir/edit.def --result $eco_dir/route.def --touched $eco_dir/touched_nets.txt \
    --rerouted $eco_dir/rerouted_nets.txt --upper $eco_dir/upper_shapes.rpt
