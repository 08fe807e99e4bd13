# clocks
# the layout is built for the 125 MHz grade, and CORE_PERIOD_NS of 8.70 times it for the 115 MHz part
set core_period 8.00
if {[info exists ::env(CORE_PERIOD_NS)]} {
    set core_period $::env(CORE_PERIOD_NS)
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
# s_axi_aclk is core_clk divided by two outside the block, so its rising edges fall on every second core edge
create_clock -name axi_clk -period [expr {2 * $core_period}] -waveform [list 0.0 $core_period] [get_ports s_axi_aclk]
foreach tile {0 1 2 3} {
    create_clock -name link${tile}_clk -period 10.0 [get_ports link${tile}_clk]
}
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# mode
# functional mode: the AXI and link domains run on their own clocks and the clock gates follow their enables
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drive and load
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk s_axi_aclk link*_clk}]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# tile links
foreach tile {0 1 2 3} {
    set link_inputs [get_ports "link${tile}_valid link${tile}_data\[*\]"]
    set link_clock [at_mean_arrival link${tile}_clk]
    set_input_delay {*}$link_clock -max 5.0 $link_inputs
    set_input_delay {*}$link_clock -min 0.0 $link_inputs
    set_output_delay {*}$link_clock -max 5.0 [get_ports link${tile}_credit]
    set_output_delay {*}$link_clock -min 0.0 [get_ports link${tile}_credit]
}

# output stream and scan
set core_clock [at_mean_arrival core_clk]
set stream_inputs [get_ports {out_ready scan_in[*]}]
set stream_outputs [get_ports {out_data[*] out_valid out_last}]
set_input_delay {*}$core_clock -max 3.5 $stream_inputs
set_input_delay {*}$core_clock -min 0.0 $stream_inputs
set_output_delay {*}$core_clock -max 3.5 $stream_outputs
# the stream's output registers are clocked up to 0.2 ns before the mean arrival over all
# registers, tiles included, from which the flat timing counts (0.195 ns at the fast corner):
# hold on the stream outputs is kept 0.25 ns wider
set_output_delay {*}$core_clock -min -0.25 $stream_outputs
set_output_delay {*}$core_clock -max 3.5 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]

# AXI4-Lite
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set axi_clock [at_mean_arrival axi_clk]
set_input_delay {*}$axi_clock -max 7.8 $axi_inputs
set_input_delay {*}$axi_clock -min 0.0 $axi_inputs
set_output_delay {*}$axi_clock -max 7.8 $axi_outputs
set_output_delay {*}$axi_clock -min 0.0 $axi_outputs

# resets
# the zero input delays only give the reset paths a launching clock, so that no endpoint is left
# without one; the maximum delay below replaces their setup check
set reset_ports [get_ports {core_rst_n s_axi_aresetn link*_rst_n}]
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0.0 -clock axi_clk [get_ports s_axi_aresetn]
foreach tile {0 1 2 3} {
    set_input_delay 0.0 -clock link${tile}_clk [get_ports link${tile}_rst_n]
    set_input_delay 0.0 -clock core_clk -add_delay [get_ports link${tile}_rst_n]
}

# every reset port is asynchronous and enters two-flop synchronizers, here or in the tiles: bound its wire,
# no hold. The bound is one core period of the faster grade, so that it also holds for the 115 MHz part.
# s_axi_aresetn also clears the synchronizer that holds s_axi_bvalid and s_axi_rvalid low. No timer
# here follows a clear to an output, so make reset-outputs measures that path.
set_max_delay 8.00 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
