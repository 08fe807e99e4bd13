# A derivative's setup reads this file first and then changes what differs, so the stage
# scripts that it shares with the base must not read this file again.
if {[info exists derivative]} {
    return
}

source [file join [file dirname [info script]] .. lib common.tcl]
source [file join [file dirname [info script]] .. lib pins.tcl]
source [file join [file dirname [info script]] .. lib scan.tcl]
source [file join [file dirname [info script]] .. lib clock_balance.tcl]
source [file join [file dirname [info script]] .. lib ties.tcl]
source [file join [file dirname [info script]] .. lib spares.tcl]
source [file join [file dirname [info script]] .. lib fanout_trees.tcl]
source [file join [file dirname [info script]] .. lib anchors.tcl]

set design ers_top
set results_dir $::env(PNR_RESULTS)
set netlist $::env(PNR_NETLIST)
set sdc_file $::env(PNR_SDC)
set test_sdc_files [expr {[info exists ::env(PNR_TEST_SDC)] ? $::env(PNR_TEST_SDC) : {}}]
set partition_master tile_sorter
set partition_views $::env(PNR_PARTITION_VIEWS)
set output_buffer_master RM_IHPSG13_1P_256x64_c2_bm_bist
set macros [list $output_buffer_master]
proc partition_views {} {
    return [list $::partition_views/$::partition_master.lef $::partition_views/$::partition_master]
}

# floorplan
set aspect 1.6
set site CoreSite
set row_height 3.78
set site_width 0.48
set tiles 4
set channel 29.76
set side_margin 29.76
set south_margin 26.46
set core_margin {4.80 3.78}
set macro_halo 6.0
set north_pin_margin 24.0
set pin_keepout 12.0
set pin_keepout_density 40
set channel_density 10

# pins
set vertical_pin_layer Metal4
set horizontal_pin_layer Metal3
set vertical_pin_size {0.30 1.50}
set horizontal_pin_size {1.50 0.30}
set pin_pitch 4.80
set corner_pins {core_clk core_rst_n}
set axi_pins {
    s_axi_aclk s_axi_aresetn s_axi_awaddr s_axi_awvalid s_axi_awready s_axi_wdata s_axi_wstrb
    s_axi_wvalid s_axi_wready s_axi_bresp s_axi_bvalid s_axi_bready s_axi_araddr s_axi_arvalid
    s_axi_arready s_axi_rdata s_axi_rresp s_axi_rvalid s_axi_rready
}
set stream_pins {out_data out_valid out_last out_ready}
set west_pins {scan_en test_mode}
set side_pin_start 40.0
set side_pin_pitch [expr {10 * 0.42}]

# scan; chains 0 to 3 are the top's own, the others pass through the partitions
set scan_pairs {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_chains 20
set own_scan_chains 4
set chains_per_tile 4
set scan_clock core_clk
set scan_band 30.0

# power
set rail_width 0.44
set topmetal1_strap {-width 3.2 -spacing 3.2 -pitch 80.0 -offset 20.0}
set topmetal2_strap {-width 4.0 -spacing 4.0 -pitch 80.0 -offset 20.0}
set macro_strap {-width 2.0 -spacing 2.0 -pitch 20.0 -offset 5.0}

# placement
set min_routing_layer Metal2
set max_routing_layer TopMetal2
set tie_cells {sg13g2_tiehi sg13g2_tielo}
set tie_fanout 8
set tie_span 40.0
set place_density 0.60
set fanout_limit 8
set fanout_tree_min_loads 64
set fanout_tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set fanout_tree_max_slew 0.75
set fanout_tree_upper_slew 0.15
set worst_path_count 20
# clock gates at their registers and port buffers at their pins after the timing-driven placement
set anchor_clock_gates 1
set anchor_port_drivers 1
# The side margins are a keep-out that the legalizer treats as hard, so the buffers of the side
# scan pins are placed on the margin's own rows beside their pins and fixed before it runs.
set margin_port_drivers 1

# spare cells
# A cluster of the design's most used small cells, a scan register and a clock gate stands
# within spare_reach of every point of the rows, which makes about 2% of the placed cells.
set spare_mix {sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_o21ai_1 sg13g2_sdfrbpq_1 sg13g2_slgcp_1}
set spare_extra {sg13g2_and2_1 sg13g2_or2_1 sg13g2_a21oi_1 sg13g2_mux2_1 sg13g2_xor2_1}
set spare_pitch 140.0
set spare_reach 100.0
set spare_tie sg13g2_tielo
# The long wires between the partitions and the strip are buffered with sg13g2_buf_2 at
# least, because chains of the smallest buffer lose most of the period there.
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* sg13g2_buf_1}

# clock structure
set clock_layers Metal3-Metal5
set trunk_buffer sg13g2_buf_16
set tap_buffer sg13g2_buf_8
set delay_buffer sg13g2_buf_2
set trunk_y 7.56
set tap_y 15.12
set riser_pitch 240.0
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size 8
set clock_cluster_diameter 250
set clock_match 0.04
set hold_margin 0.10
# Hold repair inserts no delay that would leave a path under the release margin of setup slack
# with room for the sign-off extraction, since a port path of the row report lost 0.26 ns to a
# hold buffer that its hold slack did not need.
set hold_setup_margin 0.35

# routing
set routing_adjustments {Metal2 0.65 Metal3 0.50 Metal4-TopMetal2 0.15}
set antenna_cell sg13g2_antennanp
# The router's antenna ratios have come out below those of the stricter deck on the merged GDS,
# and routes differ between runs, so repair keeps the ratios 45% below the limits.
set antenna_margin 45
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set extraction_rules $platform_dir/rcx_patterns.rules
set routed_hold_margin 0.05
set design_margins {-slew_margin 10 -cap_margin 25 -max_wire_length 1000}
set setup_margin 0.50
# Flat timing across the boundary found the report paths from the partitions to the merge
# 0.4 to 0.6 ns slower than this level's timing over the partition's views, most of it in
# long wires into small gates, whose slow edges the views and the timing here read faster:
# this level's repairs keep every slew under this bound. The merge's decision now starts from
# the reports' words and rows as well, and a report path from the farthest partition came to
# 0.5 to 0.7 ns a stage on slews of 0.43 to 0.53 ns, so the bound is below those.
set repair_max_transition 0.40

# extraction
set corner_capacitance {slow 1.12 typ 1.0 fast 0.88}

# eco
# The stream and link ports' own paths cannot gain at this level, and the merge's paths from the
# partitions' reports must keep the release margin of the flat timing, so the routed design is
# repaired up to that margin, with room for the sign-off extraction.
set eco_hold_margin 0.08
set eco_setup_margin 0.35
# Cells with slack to spare are sized down on the routed design, down to this setup slack,
# which leaves room for the sign-off extraction and derates.
set recover_setup_margin 0.50
