source [file join [file dirname [info script]] setup.tcl]

read_views {slow fast} $macros [partition_views]
read_db $results_dir/4_clock.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
read_parasitic_model
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

# scan enable
# The test enable is constant in every mode, and the repair leaves constant nets alone, so its
# buffer tree is repaired with the case lifted.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
detailed_placement
read_modes $sdc_file $test_sdc_files

# global route
# Metal2 and Metal3 keep most of their tracks for the ways into the cells' pins, which
# the detailed router needs and the global router does not see.
foreach {layers adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $results_dir/5_1_congestion.rpt
estimate_parasitics -global_routing
report_scenes $results_dir/5_1_unrepaired.rpt

# repair on the global routes
# The margins on slew and load cover extraction at the slow corner, which reads the wires
# 12% above the nominal rules, and long memory outputs more. Wires are cut only over 1 mm,
# because shorter cuts put buffers on nets that met their slew and load limits.
# Setup keeps a margin for the sign-off extraction and derates, and hold is repaired in every
# mode, with a margin that the memories' data and address inputs need.
global_route -start_incremental
repair_design {*}$design_margins
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
detailed_placement
check_placement -verbose
global_route -end_incremental

# antennas
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_antennas -report_file $results_dir/5_1_antennas.rpt

estimate_parasitics -global_routing
report_scenes $results_dir/5_1_global_route.rpt
report_register_arrivals $results_dir/5_1_global_route.arrivals.rpt
report_worst_paths $results_dir/5_1_global_route.paths.rpt $worst_path_count
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
check_spare_cells $results_dir/spares.txt
save_stage 5_1_global_route
