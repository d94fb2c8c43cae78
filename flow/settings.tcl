set design cuckoo_reg
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set netlist [expr {[info exists ::env(LAYOUT_NETLIST)] ? $::env(LAYOUT_NETLIST) : "$build_dir/synth/cuckoo_reg.v"}]
set layout_dir $build_dir/layout
set sdc_func constraints/func.sdc
set sdc_shift constraints/shift.sdc

# libraries
set liberty_dir $platform_dir/lib/NLDM
foreach {corner process} {slow SS typical TT fast FF} {
    set ${corner}_liberty {}
    foreach vt {LVT SLVT} {
        lappend ${corner}_liberty $liberty_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
        foreach group {SIMPLE AO OA} {
            lappend ${corner}_liberty $liberty_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_211120.lib.gz
        }
        lappend ${corner}_liberty $liberty_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    # the SRAM has one typical view, read at both corners
    lappend ${corner}_liberty $liberty_dir/fakeram_256x128.lib
}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform_dir/lef/fakeram_256x128.lef]
set dont_use_cells {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DLL* DFFL*}

# floorplan
set target_utilization 0.54
set aspect_ratio 1.6
# the outline was fixed at RTL freeze (commit bef99f2) from a scan cell area of 8,232.0 um2 and the SRAMs'
# 8,426.9 um2; later netlists are placed in it, and the floorplan prints their utilization
set frozen_core {222.048 138.780}
# core edge on a multiple of both the row height (0.27) and the M4 pitch (0.048)
set core_margin 2.16
set site_name asap7sc7p5t
set sram_master fakeram_256x128
# pairs from west to east, each as the western and the eastern instance
set sram_pairs {
    {*u_trans_delay.u_even.u_macro *u_trans_delay.u_odd.u_macro}
    {*u_refl_buffer.u_pair_a_even.u_macro *u_refl_buffer.u_pair_a_odd.u_macro}
    {*u_refl_buffer.u_pair_b_even.u_macro *u_refl_buffer.u_pair_b_odd.u_macro}
}
set sram_channel 14.256
# macro x and y on multiples of the site width (0.054) and of the M4 and M5 pitch (0.048)
set macro_grid 0.432
set sram_halo_pin_side 0.54
set sram_halo 2.16
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# pins
set pin_groups {
    left   {trans_in_* refl_in_*}
    right  {trans_out_* refl_out_*}
    top    {cfg_* fit_* rst_n cfg_clk cfg_rst_n test_mode scan_en scan_in* scan_out*}
}
set pin_layer_horizontal M4
set pin_layer_vertical M5

# power grid
set rail_width 0.018
# at a 10.8 um M5 pitch the M1 and M2 rails dropped 2.2% of VDD at the tree's top buffers
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 1.5}
set m6_strap {width 0.288 spacing 0.096 pitch 10.8 offset 2.0}
set m7_strap {width 0.544 spacing 0.256 pitch 21.6 offset 4.0}
set m8_strap {width 1.6 spacing 1.0 pitch 21.6 offset 6.0}
set m9_strap {width 1.6 spacing 1.0 pitch 21.6 offset 6.0}
# pdngen's default via arrays break the V6 and V8 spacing rules
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# scan
set scan_flop_map {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
    DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
    DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
    DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}
set reset_ports {rst_n cfg_rst_n}
set scan_enable_port scan_en
set core_chain_count 8
set chain_clocks {clk cfg_clk}
set scan_enable_fanout 24
set scan_out_gate_cell AND2x2_ASAP7_75t_L

# placement
set routing_layers M2-M7
set clock_routing_layers M5-M7
set placement_density 0.62
set placement_padding 1
set scan_chain_file $layout_dir/scan_chains.txt
# spare cells after global placement (flow/spares.tcl): none unless a layout's settings give the grid
set spare_grid {}
set spare_table $layout_dir/spare_cells.csv

# clock tree
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# at 40 the earliest pixel port register came within 3 ps of its 270 ps floor at SS
set clock_max_skew 20
set sram_clock_buffer BUFx8_ASAP7_75t_L
# the sensor receiver and the comparator are built to the same latency, a mean of 310 ps at SS, and the tree
# alone comes to 230 to 260 ps, so a chain of buffers between the clk pin and the tree makes up the difference.
# The routed layout reads the mean about 15 ps below the placement estimate that sizes the chain, and the
# aim is 5 ps under 310, since the latest registers sit about 40 ps above the mean against a 350 ps cap.
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_delay_stages_max 6
set clock_mean_estimate_target 320
set clock_sink_cluster_size 16
set clock_sink_cluster_diameter 20
# the sign-off limit on clock pin slew is 60 ps at the typical corner
set clock_sink_slew 40
# skew limit of the routed tree's repair on extracted wires
set clock_routed_skew 10

# routing and repair
set routing_adjustment 0.3
set hold_margin 10
# after routing, hold is mended only where it fell under 5 ps, which is kept for flat timing at the chip level
set routed_hold_margin 5
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L DECAPx1_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx10_ASAP7_75t_SL}

# a derivative outline reads its own settings over these
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
    source $::env(LAYOUT_SETTINGS)
}
