# the core clock period in ps comes from one variable: 1,066.667 (937.5 MHz) for releases 1.0 and 1.1 by
# default, and 1000 for the 1.0 GHz grade, whose sign-off configuration, ECO stages, own checks and views
# set CORE_PERIOD_PS
if {[info exists ::env(CORE_PERIOD_PS)]} {
    set core_period $::env(CORE_PERIOD_PS)
} else {
    set core_period 1066.667
}
set port_period 5000.0

# clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name cfg_clk -period $port_period [get_ports cfg_clk]
set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# functional mode holds the scan enable and the test mode low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# pixel streams
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set stream_inputs [get_ports {trans_in_* refl_in_*}]
set stream_outputs [get_ports {trans_out_* refl_out_*}]
set_input_delay {*}$core_reference -max 430 $stream_inputs
set_input_delay {*}$core_reference -min 0 $stream_inputs
set_output_delay {*}$core_reference -max 480 $stream_outputs
set_output_delay {*}$core_reference -min 0 $stream_outputs

# fit record
set fit_inputs [get_ports fit_ready]
set fit_outputs [get_ports {fit_valid fit_data*}]
set_input_delay {*}$core_reference -max 590 $fit_inputs
set_input_delay {*}$core_reference -min 0 $fit_inputs
set_output_delay {*}$core_reference -max 590 $fit_outputs
set_output_delay {*}$core_reference -min 0 $fit_outputs

# register port
set port_reference [at_mean_arrival cfg_clk]
set register_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set register_outputs [get_ports {cfg_ack cfg_rdata*}]
set_input_delay {*}$port_reference -max 2500 $register_inputs
set_input_delay {*}$port_reference -min 0 $register_inputs
set_output_delay {*}$port_reference -max 2500 $register_outputs
set_output_delay {*}$port_reference -min 0 $register_outputs

# scan ports
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_reference 0 $core_scan_inputs
set_input_delay {*}$port_reference 0 [get_ports {scan_in[8]}]
# the chains carry no data in this mode, so the scan inputs are bounded like asynchronous ports to one core period and have no hold check
set_max_delay -ignore_clock_latency $core_period -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
# scan_out is held at 0 by its gate while scan_en is low, so it has no budget in this mode

# resets
set_input_delay {*}$core_reference 0 [get_ports rst_n]
set_input_delay {*}$port_reference 0 [get_ports cfg_rst_n]
# rst_n and cfg_rst_n are asynchronous and enter only their synchronizers in this mode, so each is bounded to one core period and has no hold check
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# clock crossings
# clk and cfg_clk are asynchronous, the request and acknowledge pass synchronizers and the held address, data and read data are qualified by them, so each crossing is bounded to one core period and has no hold check
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# path groups
# the lag accumulators and the solver state close on themselves in one cycle and are reported as a group of their own
set feedback_registers [get_cells {u_measure.u_correlator.g_lane*.u_lane.accumulator* u_solver.theta_offset* u_solver.theta_shear* u_solver.p00* u_solver.p01* u_solver.p11*}]
group_path -name feedback -to $feedback_registers
