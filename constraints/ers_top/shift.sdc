# clocks
create_clock -name core_clk -period 50.0 [get_ports core_clk]
# the tiles' timing views keep link_clk as a clock pin of its own, since their test clock mux is inside
# the view, so the link clock ports carry the test clock too
foreach tile {0 1 2 3} {
    create_clock -name link${tile}_clk -period 50.0 [get_ports link${tile}_clk]
}
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# mode
# scan shift: the clock muxes put the AXI and link domains on core_clk and the clock gates are held open
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# the tester holds every reset inactive while the chains shift
set_case_analysis 1 [get_ports {core_rst_n s_axi_aresetn link*_rst_n}]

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
set core_clock [at_mean_arrival core_clk]

# tile links, on each tile's link clock port, which the tile's view times its link pins against
# Against core_clk, the view's link_clk arcs would start at the ideal port while the budget counts
# from the core tree's mean arrival, and hold repair would pad the credit outputs for a path that
# the tiles do not have in this mode. The flat timing checks these ports against core_clk.
foreach tile {0 1 2 3} {
    set link_clock [at_mean_arrival link${tile}_clk]
    set link_inputs [get_ports "link${tile}_valid link${tile}_data[*]"]
    set_input_delay {*}$link_clock -max 5.0 $link_inputs
    set_input_delay {*}$link_clock -min 0.0 $link_inputs
    set_output_delay {*}$link_clock -max 5.0 [get_ports link${tile}_credit]
    set_output_delay {*}$link_clock -min 0.0 [get_ports link${tile}_credit]
}

# output stream
set_input_delay {*}$core_clock -max 3.5 [get_ports out_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports out_ready]
set_output_delay {*}$core_clock -max 3.5 [get_ports {out_data[*] out_valid out_last}]
# hold on the stream outputs kept 0.25 ns wider, as in the functional mode
set_output_delay {*}$core_clock -min -0.25 [get_ports {out_data[*] out_valid out_last}]

# AXI4-Lite, on the test clock
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$core_clock -max 7.8 $axi_inputs
set_input_delay {*}$core_clock -min 0.0 $axi_inputs
set_output_delay {*}$core_clock -max 7.8 $axi_outputs
set_output_delay {*}$core_clock -min 0.0 $axi_outputs

# scan chains
set_input_delay {*}$core_clock -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]
