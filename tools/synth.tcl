# gatesyn script, run from the repository root:
#   gatesyn tools/synth.tcl OUT_DIR THREADS SDC RTL_FILES...
lassign $argv out_dir threads sdc_file
set rtl_files [lrange $argv 3 end]
set libs $::env(PLATFORM_DIR)/lib/NLDM

set_thread_count $threads

# slow corner, LVT and SLVT, macros last
foreach vt {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty $libs/asap7sc7p5t_${group}_${vt}_SS_nldm_[expr {$group eq "INVBUF" ? "220122" : "211120"}].lib.gz
    }
    read_liberty $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $libs/fakeram_256x128.lib
read_lef -tech $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# DFFHQx4 has no scan twin, and the small xp cells crowd the pins
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DLL* DFFL*}

read_rtl -top cuckoo_reg {*}$rtl_files

# the reset bypass mux stays a cell of its own, so that test_mode held low cuts the reset pins off from the registers
set_keep_hierarchy reset_sync

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_sdc -read_dir /opt/signoff $sdc_file

synthesize -effort high -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat $out_dir/cuckoo_reg.v

# cells, area and SLVT share
set cells 0
set area 0.0
set slvt 0
set macros 0
set usage [open $out_dir/cell_usage.txt]
foreach line [split [read $usage] \n] {
    if {[scan $line "%d %f %s" count cell_area cell] != 3} continue
    if {[string match *ASAP7_75t_* $cell]} {
        incr cells $count
        set area [expr {$area + $cell_area}]
        if {[string match *_SL $cell]} {
            incr slvt $count
        }
    } elseif {$cell ne "cells"} {
        incr macros $count
    }
}
close $usage
set report [open $out_dir/cells.rpt w]
puts $report [format "standard cells %d, area %.1f um2, SLVT %d (%.1f%%), macros %d" \
    $cells $area $slvt [expr {100.0 * $slvt / $cells}] $macros]
close $report
