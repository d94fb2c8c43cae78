set shift_period 10000.0

# clocks
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name cfg_clk -period $shift_period [get_ports cfg_clk]
set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# shift mode holds the scan enable and the test mode high
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set clock_ports [get_ports {clk cfg_clk}]
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $clock_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $data_inputs
set_load 4 [all_outputs]
set_load 10 [get_ports fit_*]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM has a typical view only, so it gets twice the margin of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ports of the core clock, scan chains 0 to 7 among them
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set core_inputs [get_ports {trans_in_* refl_in_* fit_ready rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {trans_out_* refl_out_* fit_valid fit_data* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_reference -max 2000 $core_inputs
set_input_delay {*}$core_reference -min 0 $core_inputs
set_output_delay {*}$core_reference -max 2000 $core_outputs
set_output_delay {*}$core_reference -min 0 $core_outputs

# ports of the register port clock, scan chain 8 among them
set port_reference [at_mean_arrival cfg_clk]
set port_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata* cfg_rst_n scan_in[8]}]
set port_outputs [get_ports {cfg_ack cfg_rdata* scan_out[8]}]
set_input_delay {*}$port_reference -max 2000 $port_inputs
set_input_delay {*}$port_reference -min 0 $port_inputs
set_output_delay {*}$port_reference -max 2000 $port_outputs
set_output_delay {*}$port_reference -min 0 $port_outputs

# clock crossings
# no chain crosses between clk and cfg_clk, and the functional crossings pass synchronizers or qualified holds, so each is bounded to one period and has no hold check
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
