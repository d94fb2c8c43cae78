# the first and second stages of the reset synchronizers, found from the reset ports
proc reset_synchronizer_flops {} {
    set block [ord::get_db_block]
    set names {}
    foreach port $::reset_ports {
        set net [[$block findBTerm $port] getNet]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![[$inst getMaster] isSequential]} continue
            if {![regexp {^(.*)\.stage1} [$inst getName] -> prefix]} continue
            foreach flop [$block getInsts] {
                if {[string match "$prefix.stage*" [$flop getName]] && [[$flop getMaster] isSequential]} {
                    lappend names [$flop getName]
                }
            }
        }
    }
    return [lsort -unique $names]
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# the SRAM pairs of the settings, as instance names found by master and pattern
proc sram_pair_names {} {
    set srams [lmap inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::sram_master} continue
        $inst getName
    }]
    set pairs {}
    set matched {}
    foreach pair $::sram_pairs {
        set names {}
        foreach pattern $pair {
            set found [lsearch -all -inline -glob $srams $pattern]
            if {[llength $found] != 1} {
                error "SRAM pattern $pattern matches [llength $found] instances of $::sram_master"
            }
            lappend names [lindex $found 0]
            lappend matched [lindex $found 0]
        }
        lappend pairs $names
    }
    if {[llength [lsort -unique $matched]] != [llength $srams]} {
        error "SRAM pairs [concat {*}$pairs] do not cover the instances $srams"
    }
    return $pairs
}
