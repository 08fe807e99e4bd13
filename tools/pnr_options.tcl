# the router balances the tree to this skew, and spends no more of it on data paths
set ::tool_options(clock_tree) {-max_skew 0.30}

# extraction for the timer
# The router hands its extraction to the timer at once, with no SPEF file between.
proc extract_for_timing {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}

# repair on extracted routes
# The router's own command repairs, routes and extracts in rounds, and undoes a round that
# makes timing worse.
proc repair_on_routes {setup_margin hold_margin rules design_args} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] -design_args $design_args
}

# opens, shorts and loose ends of the routed nets
proc count_wiring_faults {} {
    return [check_wiring]
}
