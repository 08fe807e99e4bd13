# delay from a reset port to the AXI response valids through the clear of their synchronizer,
# on the routed top with its extracted wires at one corner
source [file join [file dirname [info script]] $::env(RESET_LEVEL) setup.tcl]

set corner $::env(RESET_CORNER)
read_views $corner $macros [expr {[info exists partition_master] ? [partition_views] : {}}]
read_db $::env(RESET_DB)
read_spef $::env(RESET_SPEF)
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]

# The timer follows no clear to an output unless told to, and the sign-off does not, so the
# path is measured here.
set sta_preset_clear_arcs_enabled 1

set results [open $::env(RESET_RESULTS) w]
puts $results [join {corner from to arrival_ns} \t]
foreach output $::env(RESET_OUTPUTS) {
    set paths [find_timing_paths -from [get_ports $::env(RESET_FROM)] -to [get_ports $output] \
        -path_delay max -unconstrained -group_path_count 1]
    if {[llength $paths] == 0} {
        puts $results [join [list $corner $::env(RESET_FROM) $output none] \t]
        continue
    }
    set path [lindex $paths 0]
    puts $results [join [list $corner $::env(RESET_FROM) $output [format %.3f [get_property $path arrival]]] \t]
    report_checks -from [get_ports $::env(RESET_FROM)] -to [get_ports $output] -path_delay max \
        -unconstrained -format full -digits 3
}
close $results
