source [file join [file dirname [info script]] setup.tcl]

read_views {slow fast} $macros
read_db $results_dir/5_1_global_route.odb
set ::clock_tree_built 1
read_modes $sdc_file $test_sdc_files
read_parasitic_model
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

# fill
# Plain fill cells close the rows before the wires go in. The kit's decap cells break the
# Metal1 rule M1.b, so none are used.
filler_placement $fill_cells
global_connect
check_placement -verbose

# detailed route
detailed_route -output_drc $results_dir/5_2_route.drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer

# antennas
# The router cures antennas at the end of its route to the limits alone, and later sessions leave
# these wires as they are. They are judged again here with the global route's margin, and the
# bridges and diodes that this adds are routed.
remove_fillers
repair_antennas $antenna_cell -ratio_margin $antenna_margin
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc $results_dir/5_2_route.drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
set antenna_violations [check_antennas -report_file $results_dir/5_2_antennas.rpt]
set wiring_faults [count_wiring_faults]

estimate_parasitics -global_routing
report_scenes $results_dir/5_2_route.rpt
report_design_area
puts "route: $antenna_violations antenna violations, $wiring_faults wiring faults"
check_spare_cells $results_dir/spares.txt
save_stage 5_2_route
