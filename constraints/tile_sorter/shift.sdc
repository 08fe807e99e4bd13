# clocks
create_clock -name core_clk -period 50.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# mode
# scan shift: the clock mux puts the link domain on core_clk and the clock gates are held open
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# the tester holds both resets inactive while the chains shift
set_case_analysis 1 [get_ports {core_rst_n link_rst_n}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drive and load
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk link_clk}]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core_clk]

# link interface, on the test clock
set link_inputs [get_ports {link_valid link_data[*]}]
set_input_delay {*}$core_clock -max 5.3 $link_inputs
set_input_delay {*}$core_clock -min 0.0 $link_inputs
set_output_delay {*}$core_clock -max 5.3 [get_ports link_credit]
set_output_delay {*}$core_clock -min 0.0 [get_ports link_credit]

# row bus, configuration and counters
set core_inputs [get_ports {cfg_* row_ack row_skip row_credit}]
set core_outputs [get_ports {row_valid row_tag[*] row_index[*] row_words[*] row_data_valid row_data_addr[*] row_data[*] stat_*}]
set_input_delay {*}$core_clock -max 3.5 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max 3.5 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# scan chains
set_input_delay {*}$core_clock -max 15.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 15.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]
