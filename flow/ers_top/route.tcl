source [file join [file dirname [info script]] setup.tcl]

read_views {slow fast} $macros [partition_views]
read_db $results_dir/5_1_global_route.odb
set ::clock_tree_built 1
read_modes $sdc_file $test_sdc_files
read_parasitic_model
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

# detailed route
detailed_route -output_drc $results_dir/5_2_route.drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer

# clock balance on extracted wires
# The estimates put the riser's long wires slower than extraction finds them, so the branches
# are matched again once routed, and the pads are routed in a second pass.
set partitions [lmap name [instances_of $partition_master] {[block] findInst $name}]
set partition_arrivals [read_file $partition_views/${partition_master}_slow.arrivals]
regexp -line {^core_clk\s+\d+\s+\S+\s+(\S+)} $partition_arrivals -> partition_mean
set clock_pads [llength [lsearch -all [lmap inst [[block] getInsts] {$inst getName}] *_clock_pad_*]]
extract_for_timing $extraction_rules
global_route -start_incremental
set pads [balance_branches {}]
detailed_placement
global_route -end_incremental
if {$pads > 0} {
    detailed_route -output_drc $results_dir/5_2_route.drc.rpt \
        -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
}

# hold on extracted wires
repair_on_routes $setup_margin $routed_hold_margin $extraction_rules $design_margins

# antennas
# The router cures antennas at the end of its route to the limits alone, and later sessions leave
# these wires as they are. They are judged again here with the global route's margin, and the
# bridges and diodes that this adds are routed.
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_route -output_drc $results_dir/5_2_route.drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer

# fill
# Plain fill cells only: the kit's decap cells break the Metal1 rule M1.b.
filler_placement $fill_cells
global_connect
check_placement -verbose

detailed_route -check_only -output_drc $results_dir/5_2_route.drc.rpt
set antenna_violations [check_antennas -report_file $results_dir/5_2_antennas.rpt]
set wiring_faults [count_wiring_faults]
extract_for_timing $extraction_rules
report_scenes $results_dir/5_2_route.rpt
report_design_area
puts "route: $antenna_violations antenna violations, $wiring_faults wiring faults"
puts "clock branch means: [branch_means]"
check_spare_cells $results_dir/spares.txt
save_stage 5_2_route
