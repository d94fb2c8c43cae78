source flow/setup.tcl
read_db $layout_dir/global_place.odb
read_sdc $sdc_func
source flow/rc.tcl
source flow/scan.tcl

set block [ord::get_db_block]
set failures {}

# constraints
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
puts $unconstrained
if {[regexp {There (is|are) \d+ unconstrained endpoint} $unconstrained]} {
    lappend failures "unconstrained endpoints"
}

# macros: inside the core, on the grid, apart, and facing their channels
set core [$block getCoreArea]
set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
set pitch [ord::microns_to_dbu $macro_grid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid || [$box xMin] % $pitch || [$box yMin] % $pitch} {
        lappend failures "$name is off the grid"
    }
    if {![$inst isFixed]} {
        lappend failures "$name is not fixed"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "$name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
foreach pair [sram_pair_names] {
    lassign $pair west east
    set west [$block findInst $west]
    set east [$block findInst $east]
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0" || [[$west getBBox] xMax] >= [[$east getBBox] xMin]} {
        lappend failures "[$west getName] and [$east getName] do not face a shared channel"
    }
}

# supplies
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            lappend failures "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
        }
    }
}
# cells off their rows touch no rail, so the grid is checked on a legalized copy that is not saved
detailed_placement
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "check_power_grid $net: $message"
    }
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "ci check failed: $failure"
    }
    exit 1
}
puts "ci checks passed"
