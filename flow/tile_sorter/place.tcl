source [file join [file dirname [info script]] setup.tcl]

read_views slow $macros
read_db $results_dir/2_floorplan.odb
read_constraints $sdc_file
read_parasitic_model
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# first placement, for the order of the scan chains
global_placement -density $place_density
set lengths [stitch_scan_chains [expand_ports scan_in] [expand_ports scan_out] $scan_clock $scan_band]
puts "scan: chains of [join $lengths {, }] flops"

# spare cells, off the scan chains, their inputs on the tie cells that are shared out next
insert_spare_cells $spare_mix $spare_extra $spare_pitch $spare_reach $spare_tie
share_tie_cells $tie_cells $tie_fanout $tie_span
protect_spare_cells 0

# fanout trees of the scan enable and the synchronized resets
# The functional constraints hold scan_en at 0, and the repair leaves a constant net alone,
# so the case is lifted until the enable's tree is built and sized.
set fanout_tree_roots [fanout_tree_roots $fanout_tree_min_loads]
unset_case_analysis [get_ports scan_en]
foreach net $fanout_tree_roots {
    build_fanout_tree $net $fanout_limit $fanout_tree_buffers $fanout_tree_max_slew 1 $fanout_tree_upper_slew
}
buffer_ports -inputs -outputs

# timing-driven placement
global_placement -timing_driven {*}$place_options -density $place_density
if {$anchor_clock_gates} {
    place_clock_gates
}
if {$anchor_port_drivers} {
    place_port_drivers
}

# The placement moves the loads, so the trees are built again on the new places. Their nets
# stay whole from here on, because the repair splits every wide cluster once more, and their
# buffers may still be resized.
release_fanout_trees
foreach net $fanout_tree_roots {
    build_fanout_tree $net $fanout_limit $fanout_tree_buffers $fanout_tree_max_slew 0 $fanout_tree_upper_slew
}
estimate_parasitics -placement
repair_design
buffer_remaining_inputs sg13g2_buf_2
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_paths $results_dir/3_place.paths.rpt $worst_path_count
report_design_area
report_wns
report_tns
write_spare_list $results_dir/spares.txt
check_spare_cells $results_dir/spares.txt
save_stage 3_place
