###############################################################################
# Created by write_sdc
###############################################################################
current_design sinu_tsp
create_clock -name clk -period 7.5000 [get_ports {clk}]
set_clock_uncertainty -setup 0.2250 clk
set_propagated_clock [get_clocks {clk}]
set_max_delay -ignore_clock_latency\
    -from [list [get_cells {u_apb_bridge.u_apb_side.request_reg}]\
    -to [list [get_cells {u_apb_bridge.u_core_side.stage1_reg}]] 7.5000
set_max_delay -ignore_clock_latency\
    -from [list [get_ports {rst_n}]] 7.5000
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_channel.sample[0]_reg/CLK}] [get_ports {adc_data[0]}]
set_input_delay 2.6000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_channel.sample[0]_reg/CLK}] [get_ports {adc_data[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_channel.sample[0]_reg/CLK}] [get_ports {link_valid}]
set_output_delay 3.7500 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_channel.sample[0]_reg/CLK}] [get_ports {link_valid}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
set_load -pin_load 0.0200 [get_ports {link_valid}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adc_data[0]}]
