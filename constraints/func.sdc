set core_period 6.666
set apb_period 20.0
source constraints/clocks.tcl

# test controls
# scan_en and test_mode are held low in functional operation: the clock gates follow their enables,
# the SRAM enables are live and the resets pass through their synchronizers.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
# A timing model of the block is written without the driving cell, which the chip top supplies.
if {![info exists ::timing_model_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [get_ports adc_data*]
set_load 0.020 [get_ports link_*]
set_load 0.020 [get_ports apb_*]
set_load 0.020 [get_ports scan_out*]

source $signoff_sdc
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# adc
set_input_delay {*}$core_clock -max 2.6 [get_ports adc_data*]
set_input_delay {*}$core_clock -min 0.0 [get_ports adc_data*]

# readout link
set_input_delay {*}$core_clock -max 3.75 [get_ports link_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports link_ready]
set_output_delay {*}$core_clock -max 3.75 [get_ports {link_data* link_valid}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {link_data* link_valid}]

# apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 8.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 8.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# scan chains
# The flops time their scan data pin whatever scan_en holds, so scan_in and scan_out stay constrained
# here with the shift budget of 2 ns against the clock of their chain.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 2.0 $core_scan_in
set_input_delay {*}$core_clock -min 0.0 $core_scan_in
set_output_delay {*}$core_clock -max 2.0 $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_input_delay {*}$apb_clock -max 2.0 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_clock -max 2.0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {scan_out[7]}]
