set corner $::env(CORNER)
set mode $::env(MODE)
set views_dir $::env(VIEWS_DIR)
set liberty_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# the hand-off netlist, parasitics and constraints alone, one mode and corner a session
suppress_msg 1212
foreach vt {LVT SLVT} {
    read_liberty $liberty_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
        read_liberty $liberty_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    read_liberty $::env(SEQ_LIBERTY_DIR)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $liberty_dir/fakeram_256x128.lib
read_verilog $views_dir/cuckoo_reg.v
link_design cuckoo_reg
read_spef $views_dir/cuckoo_reg.spef
puts "constraints begin"
read_sdc $views_dir/cuckoo_reg.$mode.sdc
puts "constraints end"
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set output [open $::env(OUTPUT) w]
# drivers of loaded nets without parasitics; unloaded outputs, such as a full adder's unused carry, need none
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "unparsed parasitic annotation report"
}
incr listed $partial
set unannotated 0
set found 0
foreach line [split $annotation \n] {
    if {[string match Found* $line] || [string trim $line] eq ""} continue
    set pin [get_pins -quiet [string trim $line]]
    if {[llength $pin] != 1} {
        error "unparsed driver in the parasitic annotation report: $line"
    }
    incr found
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 1 && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        incr unannotated
    }
}
if {$found != $listed} {
    error "the parasitic annotation report lists $found of its $listed drivers"
}
puts $output "unannotated\t$unannotated\t$listed"
puts $output "period\t[get_property [get_clocks clk] period]"

# worst slack of each side, and whether its path passes an SRAM, whose view is typical only
foreach side {max min} {
    sta::redirect_string_begin
    report_checks -path_delay $side -group_path_count 1 -sort_by_slack -digits 3
    set path [lindex [regexp -inline {^.*?slack \((MET|VIOLATED)\)} [sta::redirect_string_end]] 0]
    puts $output [join [list $side [expr {[sta::worst_slack_cmd $side] * 1e12}] \
        [regexp {\(fakeram_256x128\)} $path]] \t]
}
puts $output end
close $output
