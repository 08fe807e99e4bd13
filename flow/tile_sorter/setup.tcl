# A derivative's setup reads this file first and then changes what differs, so the stage
# scripts that it shares with the base must not read this file again.
if {[info exists derivative]} {
    return
}

source [file join [file dirname [info script]] .. lib common.tcl]
source [file join [file dirname [info script]] .. lib pins.tcl]
source [file join [file dirname [info script]] .. lib scan.tcl]
source [file join [file dirname [info script]] .. lib ties.tcl]
source [file join [file dirname [info script]] .. lib spares.tcl]
source [file join [file dirname [info script]] .. lib fanout_trees.tcl]
source [file join [file dirname [info script]] .. lib anchors.tcl]
source [file join [file dirname [info script]] .. lib clock_balance.tcl]

set design tile_sorter
set results_dir $::env(PNR_RESULTS)
set netlist $::env(PNR_NETLIST)
set sdc_file $::env(PNR_SDC)
set test_sdc_files [expr {[info exists ::env(PNR_TEST_SDC)] ? $::env(PNR_TEST_SDC) : {}}]
set bucket_bank_master RM_IHPSG13_2P_512x32_c2_bm_bist
set row_buffer_master RM_IHPSG13_2P_256x16_c2_bm_bist
set macros [list $bucket_bank_master $row_buffer_master]

# floorplan
set utilization 0.52
set site CoreSite
set row_height 3.78
set site_width 0.48
set die_size {826.08 1829.52}
set core_margin {4.80 3.78}
set macro_halo 6.0
set pin_keepout 12.0
set pin_keepout_density 40
set logic_shares {ingress 0.05 bucket 0.59 scatter 0.32 rowbus 0.04}

# pins
set vertical_pin_layer Metal4
set horizontal_pin_layer Metal3
set vertical_pin_size {0.30 1.50}
set horizontal_pin_size {1.50 0.30}
set pin_pitch 4.80
set link_pins [link_pin_order link_]
set link_pin_centre 0.25
set north_pins {
    core_rst_n cfg_enable cfg_frame_rows_m1
    row_valid row_tag row_index row_words row_ack row_skip
    row_credit row_data_valid row_data_addr row_data
    stat_stall stat_late stat_overflow
}
set west_pins {scan_en test_mode scan_in}
set east_pins {scan_out}
set side_pin_start 12.0

# scan
set scan_pairs {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_chains 4
set scan_clock core_clk
set scan_band 30.0

# power
set rail_width 0.44
set macro_strap {-width 2.0 -spacing 2.0 -pitch 20.0 -offset 5.0}
set topmetal1_strap {-width 3.2 -spacing 3.2 -pitch 80.0 -offset 20.0}

# placement
set min_routing_layer Metal2
set max_routing_layer TopMetal1
set tie_cells {sg13g2_tiehi sg13g2_tielo}
set tie_fanout 8
set tie_span 40.0
set place_density 0.60
# The nets between the bucket channel and the scatter channel pass beside bucket bank 1 and
# row buffer 0, where the global route overflowed, so the timing-driven placement also spreads
# cells from the places that its own route estimate finds crowded.
set place_options {-routability_driven}
set fanout_limit 8
set fanout_tree_min_loads 64
set fanout_tree_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# The scan enable and reset trees are sized for edges of 0.75 ns at the slow corner, the
# bound of the top's repairs, which keeps the reset's recovery paths short. Their upper
# levels are held to 0.15 ns, because the router found weaker drivers there open to
# coupled glitches.
set fanout_tree_max_slew 0.75
set fanout_tree_upper_slew 0.15
set worst_path_count 20
# clock gates at their registers and port buffers at their pins after the timing-driven placement
set anchor_clock_gates 1
set anchor_port_drivers 1

# spare cells
# A cluster of the design's most used small cells, a scan register and a clock gate stands
# within spare_reach of every point of the rows, which makes about 2% of the placed cells.
set spare_mix {sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_o21ai_1 sg13g2_sdfrbpq_1 sg13g2_slgcp_1}
set spare_extra {sg13g2_and2_1 sg13g2_or2_1 sg13g2_a21oi_1 sg13g2_mux2_1 sg13g2_xor2_1}
set spare_pitch 140.0
set spare_reach 100.0
set spare_tie sg13g2_tielo
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}

# clock tree
set clock_layers Metal3-Metal5
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size 8
set clock_cluster_diameter 250
set hold_margin 0.10
# Hold repair inserts no delay that would leave a path under the release margin of setup slack
# with room for the sign-off extraction, since a port path of the row report lost 0.26 ns to a
# hold buffer that its hold slack did not need.
set hold_setup_margin 0.35
set bank_clock_buffer sg13g2_buf_8
set bank_clock_offset 0.35

# routing
set routing_adjustments {Metal2 0.65 Metal3 0.50 Metal4-TopMetal1 0.15}
set antenna_cell sg13g2_antennanp
# The router's antenna ratios have come out below those of the stricter deck on the merged GDS,
# and routes differ between runs, so repair keeps the ratios 45% below the limits.
set antenna_margin 45
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set design_margins {-slew_margin 10 -cap_margin 25}
set setup_margin 0.40

# extraction
set corner_capacitance {slow 1.12 typ 1.0 fast 0.88}

# eco
set eco_hold_margin 0.05
# setup on the routed design is repaired up to the release margin of 0.3 ns, with room for the
# sign-off extraction
set eco_setup_margin 0.40
# Cells with slack to spare are sized down on the routed design, down to this setup slack,
# which leaves room for the sign-off extraction and derates.
set recover_setup_margin 0.60
