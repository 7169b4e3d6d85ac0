set core_period 40.0
set apb_period 40.0
source constraints/clocks.tcl

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports adc_data*]
set_load 0.020 [get_ports link_*]
set_load 0.020 [get_ports apb_*]
set_load 0.020 [get_ports scan_out*]

source $signoff_sdc
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# test controls
# scan_en switches between shift and capture and test_mode stays high through the test; both come from
# the tester, which reaches registers of both clocks.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -max 2.0 $test_controls
set_input_delay {*}$core_clock -min 0.0 $test_controls
set_input_delay {*}$apb_clock -max 2.0 -add_delay $test_controls
set_input_delay {*}$apb_clock -min 0.0 -add_delay $test_controls

# scan chains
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

# functional ports
# During capture the tester drives and samples the functional ports with their functional budgets.
set_input_delay {*}$core_clock -max 2.6 [get_ports adc_data*]
set_input_delay {*}$core_clock -min 0.0 [get_ports adc_data*]
set_input_delay {*}$core_clock -max 3.75 [get_ports link_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports link_ready]
set_output_delay {*}$core_clock -max 3.75 [get_ports {link_data* link_valid}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {link_data* link_valid}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 8.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 8.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs
