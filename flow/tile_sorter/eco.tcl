source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib eco.tcl]

read_views {slow fast} $macros
read_db $results_dir/5_2_route.odb
set ::clock_tree_built 1
read_modes $sdc_file $test_sdc_files
read_parasitic_model
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

# timing at the sign-off corners
read_corner_parasitics $platform_dir/rcx_patterns.rules $results_dir/5_3_eco.spef $corner_capacitance
report_scenes $results_dir/5_3_eco.before.rpt

# repair
# The routed design is timed on extracted wires. Cells with slack to spare are sized down first,
# and hold is padded to a margin at the fast corner in every mode. New and moved cells lose
# their nets' wires, which are routed again.
set before [layout_snapshot]
remove_fillers
global_route -start_incremental
repair_timing -recover_power 100 -setup_margin $recover_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $hold_setup_margin
repair_timing -setup -setup_margin $eco_setup_margin

# antenna diodes at memory inputs and at the gates of the input ports, on the nets that the
# repairs above left
lassign [place_pin_diodes $antenna_cell {} 1] partition_diodes memory_diodes driven_diodes port_diodes
puts "pin diodes: $memory_diodes memory inputs, $port_diodes gates driven by input ports"
detailed_placement
global_route -end_incremental
# the new and moved nets' routes are judged with the global route's antenna margin
repair_antennas $antenna_cell -ratio_margin $antenna_margin
set touched [touched_nets $before]
puts "eco: [llength $touched] touched nets to route again, [remove_wires $touched] of them with wires to remove"
filler_placement $fill_cells
global_connect
check_placement -verbose

detailed_route -output_drc $results_dir/5_3_eco.drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
# The router cures antennas at the end of its route to the limits alone, and its routes differ
# from the global route's, which the margin was kept on. The wires that this session laid are
# judged again with the margin; the bridges and diodes that this adds are routed.
remove_fillers
repair_antennas $antenna_cell -ratio_margin $antenna_margin
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc $results_dir/5_3_eco.drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
# diodes beside the gates that the repair left within the margin, routed to their nets
remove_fillers
set margin_diodes [place_margin_diodes $antenna_cell $antenna_margin]
puts "margin diodes: $margin_diodes"
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc $results_dir/5_3_eco.drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
set antenna_violations [check_antennas -report_file $results_dir/5_3_antennas.rpt]
set wiring_faults [count_wiring_faults]

# timing after the edits
read_corner_parasitics $platform_dir/rcx_patterns.rules $results_dir/5_3_eco.spef $corner_capacitance
report_scenes $results_dir/5_3_eco.rpt
report_design_area
puts "eco: $antenna_violations antenna violations, $wiring_faults wiring faults"
check_spare_cells $results_dir/spares.txt
save_stage 5_3_eco
