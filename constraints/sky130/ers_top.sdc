# clocks
create_clock -name core_clk -period 12.5 [get_ports core_clk]
# s_axi_aclk is core_clk divided by two outside the block, so its rising edges fall on every second core edge
create_clock -name axi_clk -period 25.0 -waveform {0.0 12.5} [get_ports s_axi_aclk]
foreach tile {0 1 2 3} {
    create_clock -name link${tile}_clk -period 10.0 [get_ports link${tile}_clk]
}
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# mode
# functional mode: the AXI and link domains run on their own clocks and the clock gates follow their enables
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs -no_clocks]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_8 -pin X [get_ports {core_clk s_axi_aclk link*_clk}]
set_load 0.020 [all_outputs]

# ports
foreach tile {0 1 2 3} {
    set_input_delay -clock link${tile}_clk 5.0 [get_ports "link${tile}_valid link${tile}_data\[*\]"]
    set_output_delay -clock link${tile}_clk 5.0 [get_ports link${tile}_credit]
}
set_input_delay -clock core_clk 3.5 [get_ports {out_ready scan_in[*]}]
set_output_delay -clock core_clk 3.5 [get_ports {out_data[*] out_valid out_last scan_out[*]}]
set_input_delay -clock axi_clk 7.8 [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set_output_delay -clock axi_clk 7.8 [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]

# resets
# every reset port is asynchronous and enters two-flop synchronizers: bound its wire, no hold
# s_axi_aresetn also clears the synchronizer that holds s_axi_bvalid and s_axi_rvalid low at once
set reset_ports [get_ports {core_rst_n s_axi_aresetn link*_rst_n}]
set_max_delay 10.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# link and core crossings
# each ingress FIFO crosses by Gray pointers and two-flop synchronizers: bound the skew between bits, no hold
foreach tile {0 1 2 3} {
    set_max_delay 10.0 -ignore_clock_latency -from [get_clocks link${tile}_clk] -to [get_clocks core_clk]
    set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link${tile}_clk]
    set_false_path -hold -from [get_clocks link${tile}_clk] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link${tile}_clk]
}
