source flow/setup.tcl
set start $::env(ECO2_START)
set eco_dir $::env(ECO2_LAYOUT)
file mkdir $eco_dir
read_db $start
set block [ord::get_db_block]

# the patch, spare by spare: pin, then the net that it takes. A net is named by a register and pin it
# reaches ({reg REGISTER PIN}), by a pin of the gate that drives a register's pin
# ({gate REGISTER PIN GATE_PIN}), by a spare's own pin ({spare SPARE PIN}) or is new ({new NAME})
set current_line {u_solver.current_line[%d]$_DFFE_PP_}
set line_count {u_solver.line_count[%d]$_SDFFE_PP0P_}
set load_line [format $current_line 3]
set hold_line [format $current_line 1]
set first_line [format $current_line 0]
set count1 [format $line_count 1]
set count4 [format $line_count 4]
set count15 [format $line_count 15]
set spare_map [subst -nocommands {
    spare_17_flop0 "CONTROL bit 4 (SWATH_LINES)" {
        D  {new eco2_control_next}
    }
    spare_17_flop1 "SWATH_LINES sampled at line acceptance" {
        D  {new eco2_line_next}
    }
    spare_16_or0 "SWATH_LINES held or cleared by rst_n" {
        A  {gate u_register_file.sample_shift[2]\$_SDFFE_PP1P_ D C}
        B  {spare spare_17_flop0 QN}
        Y  {new eco2_control_hold_n}
    }
    spare_16_aoi0 "SWATH_LINES written from wdata bit 4 or held" {
        A1 {gate u_register_file.sample_shift[0]\$_SDFFE_PP0P_ D B2}
        A2 {reg u_register_port.access_wdata[4]\$_DFFE_PP_ QN}
        B1 {gate u_register_file.sample_shift[0]\$_SDFFE_PP0P_ D A1}
        B2 {new eco2_control_hold_n}
        Y  {new eco2_control_next}
    }
    spare_16_aoi1 "line copy of SWATH_LINES loaded at acceptance or held" {
        A1 {gate u_measure.u_framing.tracked_sample_shift[0]\$_DFFE_PP_ D A1}
        A2 {spare spare_17_flop0 QN}
        B1 {gate u_measure.u_framing.tracked_sample_shift[0]\$_DFFE_PP_ D B2}
        B2 {spare spare_17_flop1 QN}
        Y  {new eco2_line_next}
    }
    spare_16_oai0 "read data bit 4 with SWATH_LINES at the CONTROL address" {
        A1 {spare spare_17_flop0 QN}
        A2 {gate u_register_file.sample_shift[0]\$_SDFFE_PP0P_ D A1 A}
        B1 {gate u_register_port.read_hold[4]\$_DFFE_PP_ D A2 A}
        B2 {gate u_register_port.read_hold[4]\$_DFFE_PP_ D A2 A}
        Y  {new eco2_read4}
    }
    spare_17_nor0 "swath start numbered 0 from the line copy and the swath mark" {
        A  {spare spare_17_flop1 QN}
        B  {reg u_measure.u_framing.beat_swath\$_DFF_P_ QN}
        Y  {new eco2_sel}
    }
    spare_17_nor1 "current_line load held off by a swath start" {
        A  {gate $load_line D B2}
        B  {new eco2_sel}
        Y  {new eco2_load}
    }
    spare_17_inv0 "current_line load low active" {
        A  {new eco2_load}
        Y  {new eco2_load_n}
    }
    spare_17_or0 "line_count bit 0 set and current_line bit 0 cleared" {
        A  {gate $first_line D B}
        B  {new eco2_sel}
        Y  {new eco2_count0}
    }
    spare_17_aoi0 "line_count kept unless rst_n or a swath start" {
        A1 {gate $hold_line D B1}
        A2 {new eco2_sel}
        B1 {gate $count4 D B}
        B2 {gate $count4 D B}
        Y  {new eco2_count_keep}
    }
    spare_17_inv1 "line_count cleared high active" {
        A  {new eco2_count_keep}
        Y  {new eco2_count_clear}
    }
    spare_17_and0 "line_count upper bits loaded unless reset or a swath start" {
        A  {new eco2_load}
        B  {gate $count1 D B}
        Y  {new eco2_upper_load}
    }
}]

# the pins of the design that move to a new net: register and pin, the path of input pins from the gate
# that drives it, the gate's pin, the net that the pin must leave and the new net
set moves {}
foreach bit {3 5 7 8 10 11 12 13 14 15} {
    lappend moves [list [format $current_line $bit] D {} A1 [list gate $load_line D A1] eco2_load]
}
foreach bit {1 2 4 6 9} {
    lappend moves [list [format $current_line $bit] D {} A1 [list gate $hold_line D A1] eco2_load_n]
}
lappend moves [list $first_line D {} B [list gate $first_line D B] eco2_count0]
lappend moves [list [format $line_count 0] D {} C [list gate $first_line D B] eco2_count0]
foreach {bit pin} {1 B 2 C 3 C 5 B 7 B 8 B 10 B 11 A1 11 B1} {
    lappend moves [list [format $line_count $bit] D {} $pin [list gate $count1 D B] eco2_count_keep]
}
foreach {bit path pin} {4 {} B 9 {} B 6 A B} {
    lappend moves [list [format $line_count $bit] D $path $pin [list gate $count4 D B] eco2_count_clear]
}
foreach {bit pin} {12 A3 13 A3 14 A3 15 A2} {
    lappend moves [list [format $line_count $bit] D {} $pin [list gate $count15 D A3] eco2_upper_load]
}
set read4 {u_register_port.read_hold[4]$_DFFE_PP_}
lappend moves [list $read4 D {} A2 [list gate $read4 D A2] eco2_read4]

# names of registers as the database holds them, brackets escaped
proc find_inst {name} {
    global block
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        set inst [$block findInst $name]
    }
    if {$inst eq "NULL"} {
        error "eco2: no cell $name"
    }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco2: [$inst getName] has no pin $pin"
    }
    return $iterm
}

# the gate that drives a register's pin, and from it along a path of input pins
proc gate_of {register pin path} {
    set inst [find_inst $register]
    foreach step [concat [list $pin] $path] {
        set net [[find_iterm $inst $step] getNet]
        if {$net eq "NULL"} {
            error "eco2: $register: pin $step on the way is open"
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "eco2: [$net getName] has no driver"
        }
        set inst [$driver getInst]
    }
    return $inst
}

proc net_of {reference} {
    global block
    switch [lindex $reference 0] {
        new {
            set net [$block findNet [lindex $reference 1]]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [lindex $reference 1]]
                $net setSigType SIGNAL
            }
            return $net
        }
        reg -
        spare {
            set net [[find_iterm [find_inst [lindex $reference 1]] [lindex $reference 2]] getNet]
        }
        gate {
            lassign $reference - register pin
            set path [lrange $reference 3 end]
            set inst [gate_of $register $pin [lrange $path 0 end-1]]
            set net [[find_iterm $inst [lindex $path end]] getNet]
        }
        default {
            error "eco2: unknown reference $reference"
        }
    }
    if {$net eq "NULL"} {
        error "eco2: $reference is open"
    }
    return $net
}

# nets as found before any change, so that one edit cannot shift the next one's query
set touched [dict create]
proc touch {kind net pin} {
    global touched
    dict lappend touched [list $kind [$net getName]] $pin
}
proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set spare_nets {}
foreach {spare use pins} $spare_map {
    foreach {pin reference} $pins {
        if {[lindex $reference 0] eq "new"} {
            lappend spare_nets [list $spare $pin $reference]
        } else {
            lappend spare_nets [list $spare $pin [net_of $reference]]
        }
    }
}
set move_nets {}
foreach move $moves {
    lassign $move register pin path gate_pin expected new_net
    set expected_net [net_of $expected]
    set iterm [find_iterm [gate_of $register $pin $path] $gate_pin]
    if {[$iterm getNet] ne $expected_net} {
        error "eco2: [pin_name $iterm] is on [[$iterm getNet] getName], not [$expected_net getName]"
    }
    lappend move_nets [list $iterm $new_net]
}

# spares: off their tie nets, onto the nets of the patch
set report [open $eco_dir/edit.rpt w]
set used [open $eco_dir/used_spares.csv w]
puts $used "# spare cells that ECO 2 uses, written by eco/eco2_edit.tcl"
puts $used "cell,master,cluster,use"
foreach {spare use pins} $spare_map {
    set inst [find_inst $spare]
    regexp {^spare_(\d+)_} $spare - cluster
    puts $used "$spare,[[$inst getMaster] getName],[scan $cluster %d],$use"
}
close $used
# spares and tie nets are dont_touch: lifted for the edit and set again after it
set held {}
foreach {spare use pins} $spare_map {
    set inst [find_inst $spare]
    foreach object [concat [list $inst] [lmap iterm [$inst getITerms] { $iterm getNet }]] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
}
foreach entry $spare_nets {
    lassign $entry spare pin net
    if {[lindex $net 0] eq "new"} {
        set net [net_of $net]
        set kind new
    } else {
        set kind gained
    }
    set iterm [find_iterm [find_inst $spare] $pin]
    set old [$iterm getNet]
    if {$old ne "NULL" && $old ne $net} {
        touch lost $old [pin_name $iterm]
        $iterm disconnect
    }
    if {[$iterm getNet] ne $net} {
        $iterm connect $net
        touch $kind $net [pin_name $iterm]
    }
    puts $report "spare [pin_name $iterm] [$net getName]"
}
foreach entry $move_nets {
    lassign $entry iterm new_net
    set net [net_of [list new $new_net]]
    set old [$iterm getNet]
    touch lost $old [pin_name $iterm]
    $iterm disconnect
    $iterm connect $net
    touch new $net [pin_name $iterm]
    puts $report "moved [pin_name $iterm] [$old getName] -> [$net getName]"
}

foreach object [lsort -unique $held] {
    $object setDoNotTouch 1
}

# a new net that also holds a spare's output is listed once, as new
set lines {}
dict for {key pins} $touched {
    lassign $key kind name
    lappend lines [concat [list $kind $name] [lsort -unique $pins]]
}
set out [open $eco_dir/touched_nets.txt w]
foreach line [lsort -index 1 [lsort -index 0 $lines]] {
    puts $out [join $line " "]
}
close $out
close $report

set counts [dict create]
foreach line $lines {
    dict incr counts [lindex $line 0]
}
puts "eco2 edit: [llength $spare_nets] spare pins, [llength $move_nets] pins moved, nets: $counts"
write_db $eco_dir/edit.odb
write_def $eco_dir/edit.def
write_verilog $eco_dir/edit.v
