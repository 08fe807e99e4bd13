# clocks
# the layout is built for the 125 MHz grade, and CORE_PERIOD_NS of 8.70 times it for the 115 MHz part
set core_period 8.00
if {[info exists ::env(CORE_PERIOD_NS)]} {
    set core_period $::env(CORE_PERIOD_NS)
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name link_clk -period 10.0 [get_ports link_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# mode
# functional mode: the link domain runs on link_clk and the clock gates follow their enables
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# link interface
set link_inputs [get_ports {link_valid link_data[*]}]
set link_clock [at_mean_arrival link_clk]
set_input_delay {*}$link_clock -max 5.3 $link_inputs
set_input_delay {*}$link_clock -min 0.0 $link_inputs
set_output_delay {*}$link_clock -max 5.3 [get_ports link_credit]
set_output_delay {*}$link_clock -min 0.0 [get_ports link_credit]

# row bus, configuration, counters and scan
set core_inputs [get_ports {core_rst_n cfg_* row_ack row_skip row_credit scan_in[*]}]
set core_outputs [get_ports {row_data_valid row_data_addr[*] row_data[*] stat_* scan_out[*]}]
set core_clock [at_mean_arrival core_clk]
set_input_delay {*}$core_clock -max 3.5 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max 3.5 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# row report
# The report enters the enables of the top's job-bank clock gates, which compare the four tiles'
# reports, so the top takes up to 6.3 ns of the period behind these pins.
set report_outputs [get_ports {row_valid row_tag[*] row_index[*] row_words[*]}]
set_output_delay {*}$core_clock -max 6.5 $report_outputs
set_output_delay {*}$core_clock -min 0.0 $report_outputs

# link reset
# the zero input delays only give the reset paths a launching clock, so that no endpoint is left
# without one; the maximum delay below replaces their setup check
set_input_delay 0.0 -clock link_clk [get_ports link_rst_n]
set_input_delay 0.0 -clock core_clk -add_delay [get_ports link_rst_n]

# link_rst_n is asynchronous and enters two-flop synchronizers on both clocks: bound its wire, no hold.
# The bound is one core period of the faster grade, so that it also holds for the 115 MHz part.
set_max_delay 8.00 -ignore_clock_latency -from [get_ports link_rst_n]
set_false_path -hold -from [get_ports link_rst_n]

# link and core crossings
# the ingress FIFO crosses by Gray pointers and two-flop synchronizers, and its words are read only
# after their pointer has crossed: bound the skew between bits to one core period of the faster
# grade (8.00 ns, for both grades), no hold
set_max_delay 8.00 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk]
set_max_delay 8.00 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]
