source [file join [file dirname [info script]] setup.tcl]

read_views {slow fast} $macros
read_db $results_dir/3_place.odb
read_constraints $sdc_file
read_parasitic_model
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

# trees of core_clk and link_clk, with at most eight sinks on a buffer as the library's fanout limit asks
# The tree builder picks the root cells itself. A fixed root buffer stood with a fanout of one at
# the start of every clock net (the port, the test mux and each clock gate) and only added latency.
clock_tree_synthesis -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    {*}[tool_options clock_tree]
protect_spare_cells 1
set_propagated_clock [all_clocks]
detailed_placement

# bucket bank clock offset
# The two-port read takes about 6.9 ns from the clock to its data at the slow corner with the
# late derate, so each bucket bank is clocked at least bank_clock_offset ahead of its read
# registers. Both ports share the macro's clock, so the writer's and the drain's inputs to the
# bank give up that time, which the repair below takes back.
estimate_parasitics -placement
foreach name [instances_of $bucket_bank_master] {
    set macro [[block] findInst $name]
    set wrapper [string range $name 0 [expr {[string last . $name] - 1}]]
    set captures {}
    foreach inst [[block] getInsts] {
        if {[string first "$wrapper.rd_word\[" [string map {\\ {}} [$inst getName]]] == 0} {
            lappend captures $inst
        }
    }
    puts "bucket bank $name: [llength $captures] read registers"
    offset_macro_clock $macro $captures $bank_clock_offset $bank_clock_buffer {
        detailed_placement
        estimate_parasitics -placement
    }
}

# The port budgets count from the registers' mean clock arrival, which the constraints
# take from the tree once it is built, so they are read again.
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]

# timing repair behind the tree, hold at the fast corner
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_register_arrivals $results_dir/4_clock.arrivals.rpt
report_worst_paths $results_dir/4_clock.paths.rpt $worst_path_count
report_design_area
check_spare_cells $results_dir/spares.txt
save_stage 4_clock
