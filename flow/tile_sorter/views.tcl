source [file join [file dirname [info script]] setup.tcl]

set view $::env(VIEW)
set views_dir $results_dir/views
file mkdir $views_dir

# Each corner has a session of its own, because with several corners loaded the model of
# one corner takes its clock-to-output times from another.
set corner [expr {$view eq "lef" ? "slow" : $view}]
read_views $corner $macros
read_db $results_dir/final.odb
if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    exit
}

# The top sets the drive of its own nets and derates the block's arcs as it does every cell's,
# so both are left out of the model. A driving cell on the clock port would also be counted
# into every arc of the model.
set input [open $sdc_file]
set output [open $views_dir/$view.sdc w]
foreach line [split [read $input] \n] {
    if {![regexp {^\s*(set_driving_cell|set_timing_derate)} $line]} {
        puts $output $line
    }
}
close $input
close $output
set ::clock_tree_built 1
read_constraints $views_dir/$view.sdc
set_propagated_clock [all_clocks]
read_parasitic_model
read_corner_parasitics $platform_dir/rcx_patterns.rules $views_dir/$view.spef [list $corner [dict get $corner_capacitance $corner]]
report_register_arrivals $views_dir/${design}_$view.arrivals
write_timing_model -library_name ${design}_$view -cell_name $design $views_dir/${design}_$view.lib
