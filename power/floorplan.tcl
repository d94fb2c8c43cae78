source flow/floorplan.tcl

# The chip takes release 1.6 in release 1.5's place, so every signal pin is placed as in 1.5's abstract. The
# pin placer follows the netlist, and the patched netlist moved 700 of the 721 pins.
set lef [open $::env(POWER_PIN_LEF) r]
set pins {}
set pin ""
while {[gets $lef line] >= 0} {
    if {[regexp {^  PIN (\S+)$} $line -> name]} {
        set pin $name
        set layer ""
    } elseif {$pin ne "" && [regexp {^\s+USE (POWER|GROUND) ;} $line]} {
        set pin ""
    } elseif {$pin ne "" && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    } elseif {$pin ne "" && $layer ne "" && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
        lappend pins [list $pin $layer [expr {$x1 - $x0}] [expr {$y1 - $y0}] [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
        set pin ""
    }
}
close $lef

# place_pin fixes every pin, so each keeps the status that the flow's pin placement gave it
set block [ord::get_db_block]
set dbu [ord::microns_to_dbu 1.0]
foreach entry $pins {
    lassign $entry name layer width height x y
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "pins: $name of $::env(POWER_PIN_LEF) is no port of the netlist"
    }
    set status [[lindex [$bterm getBPins] 0] getPlacementStatus]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    foreach bpin [$bterm getBPins] {
        $bpin setPlacementStatus $status
    }
}

# every signal pin where 1.5 has it, and no other
set moved {}
set placed 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr placed
}
foreach entry $pins {
    lassign $entry name layer width height x y
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {abs($centre_x - $x) > 0.0005 || abs($centre_y - $y) > 0.0005} {
        lappend moved "$name at $centre_x $centre_y, not $x $y"
    }
}
if {[llength $moved] || $placed != [llength $pins]} {
    error "pins: [llength $pins] in $::env(POWER_PIN_LEF), $placed signal ports, [llength $moved] placed elsewhere: [lrange $moved 0 4]"
}
puts "pins: [llength $pins] signal pins placed as in $::env(POWER_PIN_LEF)"

write_db $layout_dir/floorplan.odb
